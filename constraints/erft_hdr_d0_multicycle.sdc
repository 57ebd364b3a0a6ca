# Erft-HDR revision D0 functional mode: SRAM read captures

# Each SRAM is read a clock early and its capture row loads only in the second
# clock after the read, so the macro's clock-to-output of about 7.7 ns gets two
# clocks. The SRAM wrappers assert that no read follows a read in the next
# clock, so the output holds until the capture. The hold check stays at the
# launching edge.
set sram_macros [get_cells * -filter "ref_name =~ RM_IHPSG13_1P_*"]
set capture_rows [get_cells *.capture_row_q*]
set_multicycle_path -setup 2 -from $sram_macros -to $capture_rows
set_multicycle_path -hold 1 -from $sram_macros -to $capture_rows
