// Luma guide

module hdr_guide #(
  parameter int GUIDE_BITS = 8
) (
  input  logic [11:0]           long_in,
  input  logic [11:0]           short_in,
  output logic [GUIDE_BITS-1:0] guide
);

  logic [12:0] exposure_sum;

  // keep the top bits of the exposure sum
  assign exposure_sum = {1'b0, long_in} + {1'b0, short_in};
  assign guide = exposure_sum[12 -: GUIDE_BITS];

endmodule
