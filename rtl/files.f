rtl/erft_pkg.sv
rtl/hdr_sync2.sv
rtl/hdr_reset_sync.sv
rtl/hdr_clock_gate.sv
rtl/hdr_regs.sv
rtl/hdr_cfg_core.sv
rtl/hdr_event_tx.sv
rtl/hdr_delay.sv
rtl/hdr_sram_1024x64.sv
rtl/hdr_sram_1024x32.sv
rtl/hdr_running_sum.sv
rtl/hdr_pixel_in.sv
rtl/hdr_frame_ctrl.sv
rtl/hdr_guide.sv
rtl/hdr_weight.sv
rtl/hdr_first_pass.sv
rtl/hdr_srt_digit.sv
rtl/hdr_divider.sv
rtl/hdr_divide_25.sv
rtl/hdr_coef.sv
rtl/hdr_second_pass.sv
rtl/hdr_expo_delay.sv
rtl/hdr_blend.sv
rtl/erft_hdr.sv
