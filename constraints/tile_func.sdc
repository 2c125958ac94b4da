# Baringo tile, functional mode (ps, fF)

set clk_period 740.7

# clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan held off
# Shift is off, so the scan flops take their functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# Timing views are written from a copy of this file without the driver, which would count into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port budgets come from the top's floorplan. Every bus input is launched by a column register at its
# column's foot, and every output is captured by one. The farthest tile sits two row pitches
# (2 x 142 um) above its column foot, so a path crosses about 290 um of M7 trunk with a buffer in each
# channel on the way.
#   input:  clock to Q 60 + wire 140 = 200 ps, 210 ps derated; budget 300 ps (40% of the period) leaves
#           90 ps for the skew between the column registers and the tile's own, and the tile keeps
#           418 ps for the bus decode and the write enables of its pair and buffer registers.
#   output: wire 140 + setup of the column register 30 = 170 ps, 180 ps derated; the tile's outputs
#           leave registers, so they need only clock to Q and a port buffer, and budget 300 ps keeps the
#           same margin for the top.
set bus_inputs [get_ports {bus_valid bus_tile[*] bus_kind[*] bus_data[*] link_ack}]
set bus_outputs [get_ports {pair_credit disp_credit link_valid link_data[*]}]
set_input_delay {*}$outside -max 300 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max 300 $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# compute reset
# rst_n comes from the top's one reset pipeline register, west of the tiles, along the band to each
# column (up to 430 um on M6) and up its trunk (up to 290 um on M7): clock to Q 60 + wire 370 = 430 ps,
# 450 ps derated, which leaves the tile 268 ps for its own reset tree.
set_input_delay {*}$outside -max 450 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# tile number
# tile_id is tied at the top, a different value in every copy, so case analysis would time one copy
# only and a false path would leave the compare with bus_tile unbounded. It gets the bus budget: a tie
# never switches, so the bound holds in every copy without an exception.
set_input_delay {*}$outside -max 300 [get_ports {tile_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tile_id[*]}]

# test ports
# scan_en is held to 40% of the clock. A chain port stands on the top's west edge, up to 500 um of M6
# from the farthest tile, and the top holds it to 40% of the clock too: 296 ps outside + 280 ps of
# wire leave the tile 142 ps for its own chain end, so the chain pins get the rest of the period.
set_input_delay {*}$outside -max [expr {0.4 * $clk_period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set chain_budget 577
set_input_delay {*}$outside -max $chain_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $chain_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
