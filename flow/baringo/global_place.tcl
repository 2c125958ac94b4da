# Global placement of the top

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/4_scan_swap.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# The channels are kept free by their soft blockages, so the density is that of the band and
# the SRAM pin channel, with a margin for repair buffers.
global_placement -timing_driven -routability_driven -density 0.68 -pad_left 1 -pad_right 1

save_stage 5_global_place
