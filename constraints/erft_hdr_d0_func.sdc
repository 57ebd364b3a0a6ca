# Erft-HDR revision D0 functional mode, 125 MHz: clocks, ports and crossings
# The multicycle exceptions of the SRAM read captures stand in erft_hdr_d0_multicycle.sdc.

# core clock
create_clock -name clk -period 8.0 [get_ports clk]

# AHB-Lite fabric clock
create_clock -name hclk -period 15.151 [get_ports hclk]

# uncertainty and on-chip variation
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode: scan and the reset bypass off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# board side
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {in_* rst_n hresetn scan_in* scan_en test_mode}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]
set_load 0.020 [all_outputs]

# port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_ports [at_mean_arrival clk]
set hclk_ports [at_mean_arrival hclk]

# pixel input, west edge
set pixel_inputs [get_ports {in_valid in_sof in_eol in_eof in_long* in_short*}]
set_input_delay {*}$clk_ports -max 4.2 $pixel_inputs
set_input_delay {*}$clk_ports -min 0.0 $pixel_inputs

# merged output, east edge
set pixel_outputs [get_ports {out_valid out_sof out_eol out_eof out_pixel*}]
set_output_delay {*}$clk_ports -max 3.8 $pixel_outputs
set_output_delay {*}$clk_ports -min 0.0 $pixel_outputs

# AHB-Lite, north edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$hclk_ports -max 7.6 $ahb_inputs
set_input_delay {*}$hclk_ports -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_ports -max 7.6 $ahb_outputs
set_output_delay {*}$hclk_ports -min 0.0 $ahb_outputs

# register-bank reset, released by the fabric on hclk
set_input_delay {*}$hclk_ports -max 7.6 [get_ports hresetn]
set_input_delay {*}$hclk_ports -min 0.0 [get_ports hresetn]

# core reset: asynchronous assertion, released through its synchronizer
# The bound keeps the raw reset's wire to the synchronizer short; hold has no meaning for an asynchronous input.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan ports, idle in this mode
# Chains 0 to 13 shift on clk and 14 and 15 on hclk; a short budget keeps the chain heads and tails timed.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set hclk_scan_in [get_ports {scan_in[14] scan_in[15]}]
set hclk_scan_out [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$clk_ports -max 2.0 $clk_scan_in
set_input_delay {*}$clk_ports -min 0.0 $clk_scan_in
set_output_delay {*}$clk_ports -max 2.0 $clk_scan_out
set_output_delay {*}$clk_ports -min 0.0 $clk_scan_out
set_input_delay {*}$hclk_ports -max 2.0 $hclk_scan_in
set_input_delay {*}$hclk_ports -min 0.0 $hclk_scan_in
set_output_delay {*}$hclk_ports -max 2.0 $hclk_scan_out
set_output_delay {*}$hclk_ports -min 0.0 $hclk_scan_out

# clk to hclk crossings: event requests, configuration acknowledge and wanted
# Every crossing ends on a two-stage synchronizer, so only its wire length matters; a bound under one clk period keeps the settling time.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# hclk to clk crossings: configuration request and held data, event acknowledges
# The held data are stable two clk cycles before the synchronized request samples them, so the same bound leaves a clock of margin.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
