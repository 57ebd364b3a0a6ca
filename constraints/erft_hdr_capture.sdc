# Erft-HDR scan capture mode (stuck-at)
#
# The tester loads the chains in shift mode, drops scan_en and gives one
# capture pulse, then shifts the result out. Both clock pins run at the
# tester's 25 MHz, test_mode stays 1, so the core reset comes straight from
# its pin through the synchronizer's bypass.

# both clock pins at the tester's rate
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

# uncertainty and on-chip variation
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# capture mode: functional data paths, core reset bypassed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# tester side
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {in_* rst_n hresetn scan_in* scan_en test_mode}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]
set_load 0.020 [all_outputs]

# port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_ports [at_mean_arrival clk]
set hclk_ports [at_mean_arrival hclk]

# scan ports: the tester applies and strobes them at the shift budget
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$clk_ports -max 10.0 $clk_scan_in
set_input_delay {*}$clk_ports -min 0.0 $clk_scan_in
set_output_delay {*}$clk_ports -max 10.0 $clk_scan_out
set_output_delay {*}$clk_ports -min 0.0 $clk_scan_out
set hclk_scan_in [get_ports {scan_in[14] scan_in[15]}]
set hclk_scan_out [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$hclk_ports -max 10.0 $hclk_scan_in
set_input_delay {*}$hclk_ports -min 0.0 $hclk_scan_in
set_output_delay {*}$hclk_ports -max 10.0 $hclk_scan_out
set_output_delay {*}$hclk_ports -min 0.0 $hclk_scan_out

# functional ports: the tester applies the inputs and strobes the outputs
# at the same budget as in shift
set pixel_inputs [get_ports {in_valid in_sof in_eol in_eof in_long* in_short*}]
set_input_delay {*}$clk_ports -max 10.0 $pixel_inputs
set_input_delay {*}$clk_ports -min 0.0 $pixel_inputs
set pixel_outputs [get_ports {out_valid out_sof out_eol out_eof out_pixel*}]
set_output_delay {*}$clk_ports -max 10.0 $pixel_outputs
set_output_delay {*}$clk_ports -min 0.0 $pixel_outputs
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata* hresetn}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$hclk_ports -max 10.0 $ahb_inputs
set_input_delay {*}$hclk_ports -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_ports -max 10.0 $ahb_outputs
set_output_delay {*}$hclk_ports -min 0.0 $ahb_outputs

# core reset: a tester input on clk in this mode
# The bypass takes rst_n to the reset pin of every core flip-flop, and the
# tester may change it between capture pulses to test the reset lines. It
# changes at a fixed strobe after the clk edge, like any other input, so
# recovery and removal are timed at every core flip-flop (removal is the
# hold check of the bypass), not bounded as an asynchronous input.
set_input_delay {*}$clk_ports -max 10.0 [get_ports rst_n]
set_input_delay {*}$clk_ports -min 0.0 [get_ports rst_n]

# clk and hclk capture one at a time
# The two trees are built apart and not balanced against each other, so the
# tester pulses clk and hclk in separate capture cycles, and pattern
# generation treats the other domain's flip-flops as unclocked in each. A
# value launched by one clock therefore reaches a flip-flop of the other no
# sooner than a whole tester cycle later; hold across the domains has no
# meaning, and the crossing keeps the same bound as in func and shift.
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
