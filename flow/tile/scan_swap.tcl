# Scan flop swap

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/3_pins.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Every flop becomes the SDFH of its drive and Vt, which has the same D, CLK and QN pins, with SE on
# scan_en. SI stays open until the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFF} $name] && ![regexp {^DFFHQNx\d_ASAP7_75t_} $name]} {
        error "[$inst getName] is a $name, which has no scan twin"
    }
    if {[regexp {^DFFHQNx\d_ASAP7_75t_} $name]} { lappend flops $inst }
}

foreach inst $flops {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$master eq "NULL"} { error "no scan twin for [[$inst getMaster] getName]" }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
}
global_connect
puts "scan swap: [llength $flops] flops"

save_stage 4_scan_swap
