# Clock tree of the tile, then setup and hold repair at the slow and fast corners

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/8_detail_place.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
layout_settings

# The platform prices clock wires at 51 ohm/um, while the tree's trunks run on M5 at 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# clock tree
# LVT buffers only, as for the flops. The slew aim at the slow corner keeps the typical corner's
# clock pins well under the kit's 60 ps, and the skew bound keeps every register, the port registers
# among them, within the 37 ps of the mean that sign-off allows.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $tree_buffers \
    -max_slew 60 -max_skew 25
report_cts -out_file $::env(BUILD_DIR)/reports/cts.rpt

# Port budgets count from the mean clock arrival, which the constraints find only once the tree
# stands, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
corner_summary "after tree:"

# slew and load
# scan_en is held by case analysis in both modes, which hides its buffer tree from repair, while
# sign-off still holds it to the slew limit. The case analysis is lifted for this repair and the
# constraints are read again after it. The margins cover what extraction at sign-off adds to the
# estimates.
set_opt_config -keep_sizing_vt 0
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 10
read_sdc $::env(SDC)

# timing repair
# Hold gets 6 ps over the constraints' own margin, since hold inside a tile reads a few ps worse
# when the top is timed flat.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 6
if {[limit_slvt 0.26 40]} {
    estimate_parasitics -placement
    set_opt_config -keep_sizing_vt 1
    repair_timing -setup -setup_margin 10
    set_opt_config -keep_sizing_vt 0
}
corner_summary "after repair:"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
corner_summary "placed:"
report_clock_skew -digits 1
report_clock_latency -digits 1

save_stage 9_cts
