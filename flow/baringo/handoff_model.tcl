# Hand-off timing model of the routed top, one mode and corner a session

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/final.odb
read_spef $::env(BUILD_DIR)/final.spef
set ::clock_tree_built 1

set mode $::env(MODE)
set view [dict get $view_names $::env(CORNER)]
set sdc [dict get [list func $::env(SDC) shift $::env(SHIFT_SDC)] $mode]

# constraints without the input drivers
# A driver on the inputs would count into every arc of the model, and the clock port's into every
# clock arrival, so the model is written from a copy of the constraints without those lines.
set in [open $sdc]
set kept {}
foreach line [split [read $in] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        lappend kept $line
    } elseif {[string index [string trimright $line] end] eq "\\"} {
        error "handoff: $sdc continues a set_driving_cell line"
    }
}
close $in
set work $::env(BUILD_DIR)/handoff_work
file mkdir $work
set copy $work/baringo_${mode}_${view}_no_drivers.sdc
set out [open $copy w]
puts $out [join $kept "\n"]
close $out
read_sdc $copy

write_timing_model -library_name baringo_${mode}_$view -cell_name baringo $::env(HANDOFF_DIR)/baringo_${mode}_$view.lib
