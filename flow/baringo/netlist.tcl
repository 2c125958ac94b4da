# Netlist of the top's last layout stage

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/$::env(STAGE).odb

# Tap cells have no logic and stay in the layout views only.
write_verilog -remove_cells {TAPCELL*} $::env(BUILD_DIR)/$::env(STAGE).v
