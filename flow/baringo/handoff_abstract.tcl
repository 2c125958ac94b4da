# Hand-off abstract of the routed top

read_db $::env(BUILD_DIR)/final.odb

# Every layer in use is blocked over the die, M8 and M9 with the supply straps among them, so that
# nothing is routed over the top and its pins stay the only way in.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/baringo.lef
