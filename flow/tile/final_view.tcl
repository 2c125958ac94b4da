# Timing model of the routed tile at one corner, for the top

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/final.odb
read_spef $::env(BUILD_DIR)/final.spef

# The model is written from the constraints without the input driver, which would count into every
# arc, in a session of its own corner, so that no corner's clock to output leaks into another's.
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The functional constraints hold scan_en low, which would leave the chain outputs without an arc (the
# tile gates them with scan_en) and the chain inputs without a check. The view serves the top in both
# modes, so scan_en is left free in it: it carries the functional arcs and the chains' too, and the
# top's case analysis on its scan_en port then holds the tile's pin in each mode.
unset_case_analysis [get_ports scan_en]
write_timing_model -library_name baringo_tile_$::env(VIEW_NAME) $::env(VIEW_LIB)
