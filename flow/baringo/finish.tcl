# Fill, final database and netlist of the routed top, and its extracted parasitics

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/10_detail_route.odb

# fill
# Plain fillers of every Vt close the row gaps. Decap cells are left out, since their metal could
# break spacing to the wires already routed.
filler_placement [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
save_stage final
set build $::env(BUILD_DIR)
write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v

# parasitics for the per-corner timing sessions
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
