# Early block views of the placed tile for the top: abstract and timing model of one corner

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/8_detail_place.odb

# The model is written from the constraints without the input driver, which would count into
# every arc, and with the placement's wire estimates. The clock is ideal until the tree is built,
# so the model's clock latency is zero.
set ::env(SDC_NO_DRIVERS) 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name baringo_tile_$::env(VIEW_NAME) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
