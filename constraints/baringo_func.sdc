# Baringo top, functional mode (ps, fF)

set clk_period 740.7
set hclk_period 2500.0

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 75 [get_clocks hclk]

# test ports held in functional mode
# Scan shift is off and the reset synchronizer is in circuit, so only the capture paths are timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# Each tile gates its chain outputs with scan_en inside, as the top gates its own, so they stay low
# while scan_en is. The tile's timing view keeps the chain's clock-to-output arc for shift mode, which
# would otherwise time the tile chain ports here as functional paths.
set_case_analysis 0 [get_pins {u_tile_*/scan_out[*]}]
set chain_scan_in {}
for {set i 0} {$i < 64} {incr i} {
    lappend chain_scan_in [get_ports "scan_in\[$i\]"]
}
# Every chain input, the tile chain ports scan_in[0] to scan_in[47] and the top's own chains
# scan_in[48] to scan_in[63], reaches only the SI pin of its chain's first scan flop, which the flop
# ignores while scan_en is low: the equivalence proofs of the tile and of the top against their RTL,
# which reads no chain input, hold scan_en at 0. The tile's timing view still checks its chain inputs
# against clk, and the shift-mode constraints time every chain input; here they are no functional
# paths.
set_false_path -from $chain_scan_in

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# pair request
set_input_delay {*}$clk_outside -max 300 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$clk_outside -max 300 [get_ports req_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports req_ready]

# subtriangle fill
set fill_inputs [get_ports {fill_valid fill_slot[*] fill_beat[*] fill_data[*]}]
set_input_delay {*}$clk_outside -max 370 $fill_inputs
set_input_delay {*}$clk_outside -min 0 $fill_inputs
set_output_delay {*}$clk_outside -max 370 [get_ports fill_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports fill_ready]

# hit result
set_input_delay {*}$clk_outside -max 330 [get_ports res_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports res_ready]
set_output_delay {*}$clk_outside -max 330 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {res_valid res_data[*]}]

# AHB-Lite slave, hresetn included
set ahb_inputs [get_ports {hresetn hsel htrans[*] hwrite hsize[*] haddr[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$hclk_outside -max 1250 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1250 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# test ports at 40% of their clock
# Chains 0 to 62 shift on clk and chain 63 on hclk.
set clk_scan_in {}
set clk_scan_out {}
for {set i 0} {$i < 63} {incr i} {
    lappend clk_scan_in [get_ports "scan_in\[$i\]"]
    lappend clk_scan_out [get_ports "scan_out\[$i\]"]
}
set clk_test_inputs [concat [get_ports {scan_en test_mode}] $clk_scan_in]
set_input_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $clk_test_inputs
set_input_delay {*}$clk_outside -min 0 $clk_test_inputs
set_output_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$hclk_outside -max [expr {0.4 * $hclk_period}] [get_ports {scan_in[63]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[63]}]
set_output_delay {*}$hclk_outside -max [expr {0.4 * $hclk_period}] [get_ports {scan_out[63]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[63]}]

# compute reset
# rst_n is asserted asynchronously and released through the two-flop reset synchronizer, so only its
# wire to the synchronizer is bounded, to one compute period, and removal is not checked.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
# CTRL crosses to clk as one word beside a toggle that passes a two-flop synchronizer. The word is held
# from before the toggle moves until it is taken, so every path is bounded to one compute period and
# hold is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The status copy crosses to hclk the same way, with its own toggle and synchronizer, and the same bound
# keeps the word's skew well inside the two hclk cycles of synchronization.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]
