# Global placement of the tile around its slices

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/5_slices.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
layout_settings

# The target density sits a little over the floorplan's utilization, so that repair keeps room
# near the late paths.
global_placement -timing_driven -routability_driven -density 0.72

save_stage 6_global_place
