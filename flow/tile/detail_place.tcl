# Port buffers, electrical repair, setup repair and detailed placement of the tile

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/7_scan_stitch.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
layout_settings
estimate_parasitics -placement

# port buffers
# The port buffer pass skips inputs under case analysis, so scan_en gets its buffer by hand.
set block [ord::get_db_block]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
insert_buffer -net [[[$block findBTerm scan_en] getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# slew, capacitance and fanout
# scan_en reaches every scan flop and clock gate, so its tree is built here too.
repair_design -case_ports

# setup before the tree
repair_timing -setup

# legalization
# The slice registers are fixed and stay where the slice stage put them.
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

save_stage 8_detail_place
