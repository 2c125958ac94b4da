# Scan flop swap

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/3_power.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Every plain flop of the top becomes its scan twin of the same drive and Vt, which has the
# same D, CLK and QN pins. The reset synchronizer's cells have no twin and stay as they are.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFF[HL]Qx\d_ASAP7} $name]} { error "[$inst getName] is a $name, which has no scan twin" }
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name]} { lappend flops $inst }
}

set swapped 0
foreach inst $flops {
    regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt
    set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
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
    incr swapped
}
global_connect
puts "scan swap: $swapped flops"

save_stage 4_scan_swap
