// Erft-HDR ports for the activity replay

#pragma once

// Clocks come first: the replay applies them ahead of the other inputs.
#define POWER_CLOCKS 2
#define POWER_INPUTS(X) \
    X(clk) X(hclk) X(rst_n) X(hresetn) \
    X(in_valid) X(in_sof) X(in_eol) X(in_eof) X(in_long) X(in_short) \
    X(ahb_hsel) X(ahb_haddr) X(ahb_htrans) X(ahb_hwrite) X(ahb_hsize) X(ahb_hready) X(ahb_hwdata) \
    X(test_mode) X(scan_en) X(scan_in)

// scan_out is left out, because the RTL ties it low and the netlist carries the chains on it.
#define POWER_OUTPUTS(X) \
    X(out_valid) X(out_sof) X(out_eol) X(out_eof) X(out_pixel) \
    X(ahb_hrdata) X(ahb_hreadyout) X(ahb_hresp)
