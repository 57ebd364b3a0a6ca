// Smoothed weight and exposure merge

module hdr_blend #(
  parameter int GUIDE_BITS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               valid_in,
  input  logic signed [10:0] slope_sum,
  input  logic signed [14:0] offset_sum,
  input  logic [11:0]        long_in,
  input  logic [11:0]        short_in,
  input  logic [7:0]         ratio,
  output logic               valid_out,
  output logic [19:0]        pixel_out
);

  localparam int G = GUIDE_BITS;
  localparam int STAGES = erft_pkg::BLEND_STAGES;

  // stage valid bits
  logic [STAGES-1:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], valid_in};
    end
  end

  assign valid_out = stage_valid[STAGES-1];

  // stage 1: centre guide, short on the long scale
  logic [G-1:0] guide;

  hdr_guide #(
    .GUIDE_BITS(GUIDE_BITS)
  ) u_guide (
    .long_in (long_in),
    .short_in(short_in),
    .guide   (guide)
  );

  logic signed [G-1:0]  guide_centred_1;
  logic [19:0]          short_scaled_1;
  logic signed [10:0]   slope_sum_1;
  logic signed [14:0]   offset_sum_1;
  logic [11:0]          long_1;

  // I - M only inverts the top bit
  always_ff @(posedge clk) begin
    guide_centred_1 <= {~guide[G-1], guide[G-2:0]};
    short_scaled_1 <= short_in * ratio;
    slope_sum_1 <= slope_sum;
    offset_sum_1 <= offset_sum;
    long_1 <= long_in;
  end

  // stage 2: slope term, long minus short
  logic signed [G+10:0] slope_term_2;
  logic signed [20:0]   exposure_difference_2;
  logic signed [14:0]   offset_sum_2;
  logic [19:0]          short_scaled_2;

  always_ff @(posedge clk) begin
    slope_term_2 <= slope_sum_1 * guide_centred_1;
    exposure_difference_2 <= $signed({9'd0, long_1}) - $signed({1'b0, short_scaled_1});
    offset_sum_2 <= offset_sum_1;
    short_scaled_2 <= short_scaled_1;
  end

  // stage 3: weight numerator
  logic signed [G+11:0] numerator_3;
  logic signed [20:0]   exposure_difference_3;
  logic [19:0]          short_scaled_3;

  always_ff @(posedge clk) begin
    numerator_3 <= slope_term_2 + (G + 12)'(offset_sum_2 <<< (G - 4));
    exposure_difference_3 <= exposure_difference_2;
    short_scaled_3 <= short_scaled_2;
  end

  // stage 4: add half of 2D and divide by 2^(G-3), leaving the division by 25
  logic signed [G+12:0] numerator_biased;

  assign numerator_biased = {numerator_3, 1'b0} + (G + 13)'(25 << (G - 4));

  logic signed [15:0] rounded_4;
  logic signed [20:0] exposure_difference_4;
  logic [19:0]        short_scaled_4;

  always_ff @(posedge clk) begin
    rounded_4 <= 16'(numerator_biased >>> (G - 3));
    exposure_difference_4 <= exposure_difference_3;
    short_scaled_4 <= short_scaled_3;
  end

  // stage 5: divide by 25, find the clamps
  logic [10:0] weight_quotient;

  hdr_divide_25 u_divide_25 (
    .dividend(rounded_4[14:0]),
    .quotient(weight_quotient)
  );

  logic [7:0]         weight_quotient_5;
  logic               weight_negative_5;
  logic               weight_saturated_5;
  logic signed [20:0] exposure_difference_5;
  logic [19:0]        short_scaled_5;

  always_ff @(posedge clk) begin
    weight_quotient_5 <= weight_quotient[7:0];
    weight_negative_5 <= rounded_4[15];
    weight_saturated_5 <= rounded_4 >= 16'sd6400;
    exposure_difference_5 <= exposure_difference_4;
    short_scaled_5 <= short_scaled_4;
  end

  // stage 6: clamp the weight
  logic [7:0]         weight_6;
  logic signed [20:0] exposure_difference_6;
  logic [19:0]        short_scaled_6;

  always_ff @(posedge clk) begin
    if (weight_negative_5) begin
      weight_6 <= 8'd0;
    end else if (weight_saturated_5) begin
      weight_6 <= 8'd255;
    end else begin
      weight_6 <= weight_quotient_5;
    end
    exposure_difference_6 <= exposure_difference_5;
    short_scaled_6 <= short_scaled_5;
  end

  // stage 7: weighted difference
  // The merge is formed as S * RATIO + ((q * (L - S * RATIO) + 128) >> 8),
  // which is exact because 256 * S * RATIO is a multiple of 256.
  logic signed [29:0] blend_product_7;
  logic [19:0]        short_scaled_7;

  always_ff @(posedge clk) begin
    blend_product_7 <= $signed({1'b0, weight_6}) * exposure_difference_6;
    short_scaled_7 <= short_scaled_6;
  end

  // stage 8: round
  logic signed [29:0] blend_rounded_8;
  logic [19:0]        short_scaled_8;

  always_ff @(posedge clk) begin
    blend_rounded_8 <= blend_product_7 + 30'sd128;
    short_scaled_8 <= short_scaled_7;
  end

  // stage 9: merged pixel, held at 0 between valid pixels
  logic [21:0] merged;

  assign merged = 22'(short_scaled_8) + 22'(blend_rounded_8 >>> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_out <= '0;
    end else begin
      pixel_out <= stage_valid[STAGES-2] ? merged[19:0] : 20'd0;
    end
  end

endmodule
