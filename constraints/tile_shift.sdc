# Baringo tile, scan shift mode (ps, fF)

set clk_period 5000.0

# clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shifting
# Every scan flop takes its scan input and the clock gates are open through their SE pins.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port at 1.5 ns, as at the top in shift mode
set inputs [get_ports {rst_n tile_id[*] scan_en scan_in[*] bus_valid bus_tile[*] bus_kind[*] bus_data[*] link_ack}]
set outputs [get_ports {scan_out[*] pair_credit disp_credit link_valid link_data[*]}]
set_input_delay {*}$outside -max 1500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 1500 $outputs
set_output_delay {*}$outside -min 0 $outputs

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
