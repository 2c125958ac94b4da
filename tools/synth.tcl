# Synthesis of one level, set by SYNTH_* variables (tools/tools.mk)

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
proc required {name} {
    set value [setting $name]
    if {$value eq ""} { error "synthesis needs $name" }
    return $value
}

set top [required SYNTH_TOP]
set out [required SYNTH_OUT]
set sdc [required SYNTH_SDC]
file mkdir $out

# sources
# A .f list holds one file a line, relative to the project root; # and // begin comments.
set sources {}
foreach item [required SYNTH_SOURCES] {
    if {[file extension $item] ne ".f"} {
        lappend sources $item
        continue
    }
    set list [open $item]
    foreach line [split [read $list] "\n"] {
        set line [string trim [regsub {(#|//).*$} $line ""]]
        if {$line ne ""} { lappend sources $line }
    }
    close $list
}
foreach source $sources {
    if {![file exists $source]} { error "source $source is missing" }
}

# libraries
# Kit libraries first, since the first gives the units; macro views last.
foreach lib [concat [required SYNTH_LIBS] [setting SYNTH_MACRO_LIBS]] {
    read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE]
foreach lef [setting SYNTH_LEFS] {
    read_lef $lef
}
set platform [setting PLATFORM_DIR]
if {$platform ne "" && [file exists $platform/setRC.tcl]} {
    flow_source $platform/setRC.tcl
}
set_thread_count [setting SYNTH_THREADS 8]

# Figures of the layout estimate, such as the price of the leakiest Vt (leak_price), which holds
# the share of SLVT cells down.
set figures [setting SYNTH_FIGURES]
if {[llength $figures]} { set_layout_estimate -figures $figures }

# registers
# Registers keep their names and polarity, and none is dropped or joined for being constant or
# equal from reset, so that equivalence, the slice placement and scan see the RTL's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# hierarchy
set blackboxes [setting SYNTH_BLACKBOXES]
set keep [setting SYNTH_KEEP_HIERARCHY]
if {[llength $keep]} { set_keep_hierarchy $keep }

# design
set rtl_options [list -top $top]
foreach box $blackboxes { lappend rtl_options -blackbox $box }
read_rtl {*}$rtl_options $sources
link_design $top

# Instantiated clock gates stay even where their enable turns out constant.
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $cell ref_name]]} { lappend gates $cell }
}
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] $sdc

# build
set options [list -effort [setting SYNTH_EFFORT medium]]
set stages [setting SYNTH_STAGES]
if {$stages ne ""} { lappend options -stages $stages }
synthesize {*}$options {*}[setting SYNTH_ARGS]

# results
write_netlist $out/synth.v
write_register_record $out/synth_registers.tsv

# Macro views let the count read the black boxes.
set count_options {}
foreach lib [setting SYNTH_MACRO_LIBS] { lappend count_options -macro_lib $lib }
write_cell_counts -netlist $out/synth.v -top $top {*}$count_options $out/synth_cells.txt

# reports go to the log
report_results
report_cell_usage -flat
report_checks -path_count 20 -digits 1
report_estimate -path_count 4
