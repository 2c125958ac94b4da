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

# Vt mix
# Setup repair turns cells to SLVT freely. Those with the most slack go back to their LVT twin
# until SLVT holds 26% of the cells, two points under the limit, and a second repair that keeps
# every cell's Vt mends what the swap cost.
set slvt_share 0.26
set least_slack 40
set db [ord::get_db]
set cells 0
set slvt {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match TAPCELL* $master]} continue
    incr cells
    if {![string match *_ASAP7_75t_SL $master]} continue
    set worst 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    lappend slvt [list $worst [get_full_name $cell] $master]
}
set excess [expr {[llength $slvt] - int($slvt_share * $cells)}]
set swapped 0
foreach item [lsort -real -decreasing -index 0 $slvt] {
    lassign $item slack name master
    if {$swapped >= $excess || $slack < $least_slack} break
    set twin [$db findMaster [regsub {_SL$} $master _L]]
    if {$twin eq "NULL"} continue
    [$block findInst $name] swapMaster $twin
    incr swapped
}
puts "vt mix: $swapped of [llength $slvt] SLVT cells back to LVT, of $cells cells"
estimate_parasitics -placement
set_opt_config -keep_sizing_vt 1
repair_timing -setup

# legalization
# The slice registers are fixed and stay where the slice stage put them.
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

save_stage 8_detail_place
