# Port buffers, electrical repair and detailed placement of the top

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/6_scan_stitch.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
estimate_parasitics -placement

# port buffers
# The port buffer pass skips inputs under case analysis, so scan_en and test_mode get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
    insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# slew, capacitance and fanout
# scan_en reaches every scan register and clock gate, so this builds its buffer tree.
repair_design

# Legalization does not see soft blockages, so the channels turn hard while cells are legalized,
# and soft again for the buffers of later repairs.
set channels {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}
set hard [lmap box $channels { odb::dbBlockage_create $block {*}$box }]

detailed_placement
optimize_mirroring
detailed_placement

foreach blockage $hard { odb::dbBlockage_destroy $blockage }
foreach box $channels { [odb::dbBlockage_create $block {*}$box] setSoft }
check_placement -verbose

save_stage 7_detail_place
