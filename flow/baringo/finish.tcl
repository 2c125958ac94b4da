# Fill, final database and netlist of the routed top, and its extracted parasitics

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/12_routed_slew.odb

# dangling constants
# Synthesis drives the top's own scan outputs low through a tie cell and a buffer each, and the
# stitching stage takes the ports from those buffers. The buffers then drive nets of no load that
# still carry the ports' names, which sign-off reads as a second driver of each port. Such chains,
# buffers and ties whose outputs reach nothing, go with their nets and wires.
set block [ord::get_db_block]
proc has_load {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}
set removed 0
foreach start [lmap net [$block getNets] { $net getName }] {
    set chain [list $start]
    while {[llength $chain]} {
        set chain [lassign $chain name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [has_load $net]} continue
        set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
        if {[llength $drivers] != 1 || ![regexp {^(BUF|TIE)} [[[lindex $drivers 0] getMaster] getName]]} continue
        set inst [lindex $drivers 0]
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : [continue]} }]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        lappend chain {*}$inputs
    }
}
puts "finish: $removed buffers and ties without loads removed"

# fill
# Plain fillers of every Vt close the row gaps. Decap cells are left out, since their metal could
# break spacing to the wires already routed.
filler_placement [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose

save_stage final
set build $::env(BUILD_DIR)
write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v

# parasitics for the per-corner timing sessions, from the open extractor as in the last ECO stage
source $::env(FLOW_DIR)/open_extraction.tcl
run_open_extractor $build/final.def $build/final.spef
