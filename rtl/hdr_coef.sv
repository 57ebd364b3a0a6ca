// Guided-filter coefficients

module hdr_coef #(
  parameter int GUIDE_BITS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      valid_in,
  input  logic [GUIDE_BITS+4:0]     sum_guide,
  input  logic [12:0]               sum_weight,
  input  logic [2*GUIDE_BITS+4:0]   sum_guide_sq,
  input  logic [GUIDE_BITS+12:0]    sum_guide_weight,
  input  logic [15:0]               eps,
  output logic                      valid_out,
  output logic signed [5:0]         slope,
  output logic signed [9:0]         offset,
  output logic                      clamp_out
);

  localparam int G = GUIDE_BITS;
  localparam int STAGES = erft_pkg::COEF_STAGES;

  // Box sums of 25 pixels bound var below 156.25 * 2^(2G) and |cov| below
  // 39,844 * 2^G, and the EPS term below 16 * 2^(2G), so den fits 2G+8 bits
  // and |cov| G+16. The differences are formed modulo these widths.
  localparam int GUIDE_SUM_BITS = G + 5;
  localparam int DEN_BITS = 2 * G + 8;
  localparam int COV_BITS = G + 17;
  localparam int MAGNITUDE_BITS = G + 16;
  localparam int DIVIDEND_BITS = MAGNITUDE_BITS + G - 3;
  localparam int CENTRED_BITS = G + 6;

  // Only the quotients up to 63 are developed. t >= 64 is found beside the
  // divider by comparing 2^(G-3) * |cov| with 64 * den, and t >= 65 with
  // 65 * den, because a negative slope of magnitude 32 (t = 63 or 64) is still
  // in range while 33 clamps. Below 64 the six digits give t exactly.
  localparam int QUOTIENT_BITS = 6;
  localparam int DIVIDER_STAGES = QUOTIENT_BITS / 2 + 3;

  // register stages, counted from 1 at the input
  localparam int SLOPE_STAGE = 3 + DIVIDER_STAGES + 1;
  localparam int OFFSET_STAGE = SLOPE_STAGE + 4;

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

  // stage 1: scaled sums and half products
  // Each product is split by its second operand into two narrower products,
  // which stage 2 adds to the scaled sum in one three-input add.
  localparam int GUIDE_LOW_BITS = GUIDE_SUM_BITS / 2;
  localparam int WEIGHT_LOW_BITS = 7;

  logic [2*G+9:0]                           sum_guide_sq_25_1;
  logic [G+17:0]                            sum_guide_weight_25_1;
  logic [2*GUIDE_SUM_BITS-GUIDE_LOW_BITS-1:0] guide_square_high_1;
  logic [GUIDE_SUM_BITS+GUIDE_LOW_BITS-1:0]   guide_square_low_1;
  logic [GUIDE_SUM_BITS+12-WEIGHT_LOW_BITS:0] guide_weight_high_1;
  logic [GUIDE_SUM_BITS+WEIGHT_LOW_BITS-1:0]  guide_weight_low_1;
  logic [DEN_BITS-1:0]                      eps_scaled_1;
  logic signed [CENTRED_BITS-1:0]           guide_centred_1;
  logic [12:0]                              sum_weight_1;

  always_ff @(posedge clk) begin
    sum_guide_sq_25_1 <= {sum_guide_sq, 4'd0} + {1'b0, sum_guide_sq, 3'd0} + {5'd0, sum_guide_sq};
    sum_guide_weight_25_1 <= {sum_guide_weight, 4'd0} + {1'b0, sum_guide_weight, 3'd0} + {5'd0, sum_guide_weight};
    guide_square_high_1 <= sum_guide * sum_guide[GUIDE_SUM_BITS-1:GUIDE_LOW_BITS];
    guide_square_low_1 <= sum_guide * sum_guide[GUIDE_LOW_BITS-1:0];
    guide_weight_high_1 <= sum_guide * sum_weight[12:WEIGHT_LOW_BITS];
    guide_weight_low_1 <= sum_guide * sum_weight[WEIGHT_LOW_BITS-1:0];
    eps_scaled_1 <= DEN_BITS'({eps, (2*G-12)'(0)});
    guide_centred_1 <= $signed({1'b0, sum_guide}) - $signed(CENTRED_BITS'(25 << (G - 1)));
    sum_weight_1 <= sum_weight;
  end

  // stage 2: variance and covariance
  logic [DEN_BITS-1:0]        variance_2;
  logic signed [COV_BITS-1:0] covariance_2;
  logic [DEN_BITS-1:0]        eps_scaled_2;

  always_ff @(posedge clk) begin
    variance_2 <= DEN_BITS'(sum_guide_sq_25_1 - {guide_square_high_1, GUIDE_LOW_BITS'(0)} - guide_square_low_1);
    covariance_2 <= COV_BITS'(sum_guide_weight_25_1 - {guide_weight_high_1, WEIGHT_LOW_BITS'(0)} - guide_weight_low_1);
    eps_scaled_2 <= eps_scaled_1;
  end

  // stage 3: denominator and covariance magnitude
  logic [DEN_BITS-1:0]       den_3;
  logic [MAGNITUDE_BITS-1:0] magnitude_3;
  logic                      negative_3;

  always_ff @(posedge clk) begin
    den_3 <= variance_2 + eps_scaled_2;
    magnitude_3 <= covariance_2[COV_BITS-1] ? MAGNITUDE_BITS'(-covariance_2) : covariance_2[MAGNITUDE_BITS-1:0];
    negative_3 <= covariance_2[COV_BITS-1];
  end

  // stage 4: range of t, in parallel with the divider's first stage
  logic [DIVIDEND_BITS-1:0] dividend;
  logic [DEN_BITS+6:0]      den_64;
  logic [DEN_BITS+6:0]      den_65;

  assign dividend = {magnitude_3, (G - 3)'(0)};
  assign den_64 = {1'b0, den_3, 6'd0};
  assign den_65 = {1'b0, den_3, 6'd0} + (DEN_BITS + 7)'(den_3);

  logic at_least_64_4;
  logic at_least_65_4;
  logic den_zero_4;
  logic negative_4;

  always_ff @(posedge clk) begin
    at_least_64_4 <= (DEN_BITS + 7)'(dividend) >= den_64;
    at_least_65_4 <= (DEN_BITS + 7)'(dividend) >= den_65;
    den_zero_4 <= den_3 == '0;
    negative_4 <= negative_3;
  end

  // divider, stages 4 to SLOPE_STAGE - 1
  logic [QUOTIENT_BITS-1:0] quotient;

  hdr_divider #(
    .DIVIDEND_BITS(DIVIDEND_BITS),
    .DIVISOR_BITS (DEN_BITS),
    .QUOTIENT_BITS(QUOTIENT_BITS)
  ) u_divider (
    .clk     (clk),
    .dividend(dividend),
    .divisor (den_3),
    .quotient(quotient)
  );

  // carry the flags and the offset operands past the divider
  localparam int FLAG_DELAY = SLOPE_STAGE - 5;
  localparam int OPERAND_DELAY = SLOPE_STAGE - 1;

  logic [FLAG_DELAY-1:0]          at_least_64_delay;
  logic [FLAG_DELAY-1:0]          at_least_65_delay;
  logic [FLAG_DELAY-1:0]          den_zero_delay;
  logic [FLAG_DELAY-1:0]          negative_delay;
  logic signed [CENTRED_BITS-1:0] guide_centred_delay [OPERAND_DELAY];
  logic [12:0]                    sum_weight_delay [OPERAND_DELAY];

  always_ff @(posedge clk) begin
    at_least_64_delay <= {at_least_64_delay[FLAG_DELAY-2:0], at_least_64_4};
    at_least_65_delay <= {at_least_65_delay[FLAG_DELAY-2:0], at_least_65_4};
    den_zero_delay <= {den_zero_delay[FLAG_DELAY-2:0], den_zero_4};
    negative_delay <= {negative_delay[FLAG_DELAY-2:0], negative_4};
    guide_centred_delay[0] <= guide_centred_1;
    sum_weight_delay[0] <= sum_weight_1;
    for (int i = 1; i < OPERAND_DELAY; i++) begin
      guide_centred_delay[i] <= guide_centred_delay[i-1];
      sum_weight_delay[i] <= sum_weight_delay[i-1];
    end
  end

  // slope: round the magnitude, apply the sign, clamp
  logic       at_least_64;
  logic       at_least_65;
  logic       den_zero;
  logic       negative;
  logic [6:0] quotient_next;
  logic [5:0] rounded_magnitude;
  logic [5:0] slope_magnitude;
  logic [5:0] slope_unclamped;
  logic [5:0] slope_limit;

  assign at_least_64 = at_least_64_delay[FLAG_DELAY-1];
  assign at_least_65 = at_least_65_delay[FLAG_DELAY-1];
  assign den_zero = den_zero_delay[FLAG_DELAY-1];
  assign negative = negative_delay[FLAG_DELAY-1];

  assign quotient_next = {1'b0, quotient} + 7'd1;
  assign rounded_magnitude = quotient_next[6:1];
  assign slope_magnitude = den_zero ? 6'd0 : (at_least_64 ? 6'd32 : rounded_magnitude);
  assign slope_unclamped = negative ? -slope_magnitude : slope_magnitude;
  assign slope_limit = negative ? 6'b100000 : 6'b011111;

  (* keep *) logic slope_clamp_sel;

  assign slope_clamp_sel = !den_zero && (negative ? at_least_65 : (at_least_64 || rounded_magnitude == 6'd32));

  logic signed [5:0] slope_stage [SLOPE_STAGE:STAGES];
  logic              clamp_stage [SLOPE_STAGE:STAGES];

  always_ff @(posedge clk) begin
    slope_stage[SLOPE_STAGE] <= slope_clamp_sel ? slope_limit : slope_unclamped;
    for (int i = SLOPE_STAGE + 1; i <= STAGES; i++) begin
      slope_stage[i] <= slope_stage[i-1];
    end
  end

  // The clamp is an event, so it is qualified by the valid bit and reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = SLOPE_STAGE; i <= STAGES; i++) begin
        clamp_stage[i] <= 1'b0;
      end
    end else begin
      clamp_stage[SLOPE_STAGE] <= slope_clamp_sel && stage_valid[SLOPE_STAGE-2];
      for (int i = SLOPE_STAGE + 1; i <= STAGES; i++) begin
        clamp_stage[i] <= clamp_stage[i-1];
      end
    end
  end

  // offset numerator around the guide mid-scale
  localparam int NUMERATOR_BITS = G + 13;

  logic signed [NUMERATOR_BITS-1:0] weight_scaled;
  logic signed [NUMERATOR_BITS-1:0] numerator_q;

  assign weight_scaled = $signed(NUMERATOR_BITS'({sum_weight_delay[OPERAND_DELAY-1], (G-4)'(0)}));

  always_ff @(posedge clk) begin
    numerator_q <= weight_scaled - slope_stage[SLOPE_STAGE] * guide_centred_delay[OPERAND_DELAY-1];
  end

  // add half of 2D and divide by 2^(G-3), leaving the division by 25
  // Over the whole port range |y| stays below 18,200, inside the exact
  // range of the division by 25.
  localparam int ROUNDED_BITS = NUMERATOR_BITS - G + 4;

  logic signed [NUMERATOR_BITS:0]  numerator_biased;
  logic signed [ROUNDED_BITS-1:0]  rounded;

  assign numerator_biased = {numerator_q, 1'b0} + (NUMERATOR_BITS + 1)'(25 << (G - 4));
  assign rounded = ROUNDED_BITS'(numerator_biased >>> (G - 3));

  // A negative value is divided as its complement, because
  // floor(y / 25) = ~floor(~y / 25) for y < 0.
  logic [ROUNDED_BITS-1:0] rounded_magnitude_q;
  logic                    rounded_negative_q;

  always_ff @(posedge clk) begin
    rounded_magnitude_q <= rounded[ROUNDED_BITS-1] ? ~rounded : rounded;
    rounded_negative_q <= rounded[ROUNDED_BITS-1];
  end

  // divide by 25, find the offset clamp
  logic [10:0] offset_quotient;

  hdr_divide_25 u_divide_25 (
    .dividend(rounded_magnitude_q[14:0]),
    .quotient(offset_quotient)
  );

  logic [8:0] offset_quotient_q;
  logic       offset_saturated_q;
  logic       offset_negative_q;

  always_ff @(posedge clk) begin
    offset_quotient_q <= offset_quotient[8:0];
    offset_saturated_q <= rounded_magnitude_q >= ROUNDED_BITS'(512 * 25);
    offset_negative_q <= rounded_negative_q;
  end

  // offset with its sign and clamp
  logic [8:0]        offset_magnitude;
  logic signed [9:0] offset_stage [OFFSET_STAGE:STAGES];

  assign offset_magnitude = offset_saturated_q ? 9'd511 : offset_quotient_q;

  always_ff @(posedge clk) begin
    offset_stage[OFFSET_STAGE] <= offset_negative_q ? ~{1'b0, offset_magnitude} : {1'b0, offset_magnitude};
    for (int i = OFFSET_STAGE + 1; i <= STAGES; i++) begin
      offset_stage[i] <= offset_stage[i-1];
    end
  end

  assign slope = slope_stage[STAGES];
  assign offset = offset_stage[STAGES];
  assign clamp_out = clamp_stage[STAGES];

endmodule
