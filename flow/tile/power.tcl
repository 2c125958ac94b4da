# Taps and power grid of the tile

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/1_floorplan.odb

# taps
# A tap at both ends of every row and one every 25 um between keeps each cell well inside the
# kit's 30 um.
set tap_master TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard-cell grid
# Rails on M1 and M2 rise by stacked vias to M5 straps and M6 straps, which are the tile's supply
# pins; the top joins them from its M7 straps. At 5.4 um no rail point lies more than 2.7 um from
# an M5 strap, which keeps the static drop well inside the tile's 0.4% share.
define_pdn_grid -name tile -voltage_domains Core -pins {M6}
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

save_stage 2_power
