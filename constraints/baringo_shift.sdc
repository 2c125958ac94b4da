# Baringo top, scan shift mode (ps, fF)

set clk_period 5000.0
set hclk_period 5000.0

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 75 [get_clocks hclk]

# test ports held for shifting
# Every scan flop takes its scan input, the clock gates are open through their SE pins and the
# reset synchronizer is bypassed, so the shift paths and the reset from the tester are timed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# compute side ports
# In test mode rst_n bypasses its synchronizer and is driven by the tester like any other input.
set clk_inputs [get_ports {rst_n req_valid req_data[*] fill_valid fill_slot[*] fill_beat[*] fill_data[*] res_ready scan_en test_mode}]
set clk_outputs [get_ports {req_ready fill_ready res_valid res_data[*]}]
set_input_delay {*}$clk_outside -max 1500 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 1500 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {hresetn hsel htrans[*] hwrite hsize[*] haddr[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$hclk_outside -max 1500 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1500 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# scan chains
# Chains 0 to 62 shift on clk and chain 63 on hclk.
set clk_scan_in {}
set clk_scan_out {}
for {set i 0} {$i < 63} {incr i} {
    lappend clk_scan_in [get_ports "scan_in\[$i\]"]
    lappend clk_scan_out [get_ports "scan_out\[$i\]"]
}
set_input_delay {*}$clk_outside -max 1500 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 1500 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$hclk_outside -max 1500 [get_ports {scan_in[63]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[63]}]
set_output_delay {*}$hclk_outside -max 1500 [get_ports {scan_out[63]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[63]}]

# clock domain crossings
# Each chain stays in one domain, so only the CTRL and status handshakes cross. Their words are held
# while the toggles pass the two-flop synchronizers, so every path is bounded to one clk period and
# hold is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]
