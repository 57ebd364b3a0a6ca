// Long-exposure weight

module hdr_weight #(
  parameter int GUIDE_BITS = 8
) (
  input  logic             clk,
  input  logic [11:0]      long_in,
  input  logic [11:0]      short_in,
  input  logic [7:0]       ratio,
  input  logic [7:0]       sat_slope,
  input  logic [7:0]       motion_thresh,
  input  logic [7:0]       motion_gain,
  input  logic [11:0]      sat_knee,
  input  logic [15:0][7:0] noise,
  output logic [11:0]      long_out,
  output logic [11:0]      short_out,
  output logic [7:0]       weight_out
);

  localparam int STAGES = erft_pkg::WEIGHT_STAGES;

  // exposures beside the weight
  logic [11:0] long_delay [STAGES];
  logic [11:0] short_delay [STAGES];

  always_ff @(posedge clk) begin
    long_delay[0] <= long_in;
    short_delay[0] <= short_in;
    for (int i = 1; i < STAGES; i++) begin
      long_delay[i] <= long_delay[i-1];
      short_delay[i] <= short_delay[i-1];
    end
  end

  assign long_out = long_delay[STAGES-1];
  assign short_out = short_delay[STAGES-1];

  // stage 1: knee excess, short on the long scale, noise table
  logic [3:0]  segment;
  logic [7:0]  noise_low;
  logic [7:0]  noise_high;
  logic [12:0] knee_difference;

  assign segment = long_in[11:8];
  assign noise_low = noise[segment];
  assign noise_high = (segment == 4'd15) ? noise[15] : noise[segment + 4'd1];
  assign knee_difference = {1'b0, long_in} - {1'b0, sat_knee};

  logic [11:0]        knee_excess_1;
  logic [19:0]        short_product_1;
  logic [7:0]         noise_low_1;
  logic signed [8:0]  noise_step_1;
  logic [7:0]         fraction_1;

  always_ff @(posedge clk) begin
    knee_excess_1 <= knee_difference[12] ? 12'd0 : knee_difference[11:0];
    short_product_1 <= short_in * ratio;
    noise_low_1 <= noise_low;
    noise_step_1 <= $signed({1'b0, noise_high}) - $signed({1'b0, noise_low});
    fraction_1 <= long_in[7:0];
  end

  // stage 2: interpolation and saturation products, long minus short
  logic [11:0]        short_scaled;
  logic signed [17:0] interpolation_wide;

  assign short_scaled = (short_product_1[19:12] != 8'd0) ? 12'd4095 : short_product_1[11:0];
  assign interpolation_wide = noise_step_1 * $signed({1'b0, fraction_1});

  logic [19:0] sat_product;

  assign sat_product = knee_excess_1 * sat_slope;

  logic signed [8:0]  interpolation_step_2;
  logic [15:0]        noise_thresh_2;
  logic signed [12:0] long_minus_short_2;
  logic [15:0]        sat_ramp_2;

  always_ff @(posedge clk) begin
    interpolation_step_2 <= interpolation_wide[16:8];
    noise_thresh_2 <= noise_low_1 * motion_thresh;
    long_minus_short_2 <= $signed({1'b0, long_delay[0]}) - $signed({1'b0, short_scaled});
    sat_ramp_2 <= sat_product[19:4];
  end

  // stage 3: noise level times threshold, scaled difference, saturation term
  // n * MOTION_THRESH is summed as NOISE[k] * MOTION_THRESH plus the
  // interpolation step times MOTION_THRESH, so the multiply does not wait for n.
  logic signed [17:0] thresh_product_wide;
  logic signed [21:0] difference_gain_wide;

  assign thresh_product_wide = $signed({2'b0, noise_thresh_2}) + interpolation_step_2 * $signed({1'b0, motion_thresh});
  assign difference_gain_wide = long_minus_short_2 * $signed({1'b0, motion_gain});

  logic [13:0]        thresh_3;
  logic signed [20:0] difference_gain_3;
  logic [7:0]         sat_term_3;

  always_ff @(posedge clk) begin
    thresh_3 <= thresh_product_wide[15:2];
    difference_gain_3 <= difference_gain_wide[20:0];
    sat_term_3 <= (sat_ramp_2[15:8] != 8'd0) ? 8'd255 : sat_ramp_2[7:0];
  end

  // stage 4: threshold times the gain
  // (d - thr) * MOTION_GAIN is formed as d * MOTION_GAIN - thr * MOTION_GAIN,
  // which takes the subtraction out of the path ahead of the last multiply.
  logic [19:0] distance_gain_4;
  logic [21:0] thresh_gain_4;
  logic [7:0]  sat_term_4;
  logic [12:0] sat_limit_4;

  always_ff @(posedge clk) begin
    distance_gain_4 <= difference_gain_3[20] ? 20'(-difference_gain_3) : difference_gain_3[19:0];
    thresh_gain_4 <= thresh_3 * motion_gain;
    sat_term_4 <= sat_term_3;
    sat_limit_4 <= {1'b0, sat_term_3, 4'd0} + 13'd16;
  end

  // stage 5: the larger reduction decides the weight
  // The motion term wins when (d - thr) * gain reaches 16 * (sat_term + 1),
  // which is compared beside the subtraction to keep one add in the stage.
  logic signed [23:0] motion_excess;
  logic signed [23:0] motion_over_sat;
  logic [7:0]         motion_term;
  logic [7:0]         reduction;

  assign motion_excess = $signed({4'd0, distance_gain_4}) - $signed({2'd0, thresh_gain_4});
  assign motion_over_sat = $signed({4'd0, distance_gain_4}) - $signed({2'd0, thresh_gain_4}) - $signed({11'd0, sat_limit_4});
  assign motion_term = (motion_excess[22:12] != 11'd0) ? 8'd255 : motion_excess[11:4];
  assign reduction = motion_over_sat[23] ? sat_term_4 : motion_term;

  always_ff @(posedge clk) begin
    weight_out <= ~reduction;
  end

endmodule
