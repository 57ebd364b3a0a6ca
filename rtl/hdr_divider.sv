// Pipelined SRT divider

module hdr_divider #(
  parameter int DIVIDEND_BITS = 29,
  parameter int DIVISOR_BITS = 24,
  parameter int QUOTIENT_BITS = 6
) (
  input  logic                     clk,
  input  logic [DIVIDEND_BITS-1:0] dividend,
  input  logic [DIVISOR_BITS-1:0]  divisor,
  output logic [QUOTIENT_BITS-1:0] quotient
);

  // The quotient is floor(dividend / divisor) for a non-zero divisor and a
  // dividend below 2^QUOTIENT_BITS times the divisor, QUOTIENT_BITS/2 + 3
  // clocks after the operands. Other operands give an undefined quotient.
  localparam int NORMAL_BITS = DIVISOR_BITS + QUOTIENT_BITS;
  localparam int REMAINDER_BITS = DIVISOR_BITS + 3;
  localparam int SHIFT_STEPS = $clog2(DIVISOR_BITS);
  localparam int COARSE_STEPS = SHIFT_STEPS / 2;
  localparam int DIGIT_STAGES = QUOTIENT_BITS / 2;

  // normalize, coarse shifts
  // Each step shifts both operands by its width when that many top bits of
  // the divisor are clear, so the divisor ends with its top bit set.
  logic [DIVISOR_BITS-1:0] coarse_divisor [COARSE_STEPS+1];
  logic [NORMAL_BITS-1:0]  coarse_dividend [COARSE_STEPS+1];

  assign coarse_divisor[0] = divisor;
  assign coarse_dividend[0] = NORMAL_BITS'(dividend);

  for (genvar i = 0; i < COARSE_STEPS; i++) begin : g_coarse
    localparam int SHIFT = 1 << (SHIFT_STEPS - 1 - i);

    logic top_clear;

    assign top_clear = (coarse_divisor[i] >> (DIVISOR_BITS - SHIFT)) == '0;
    assign coarse_divisor[i+1] = top_clear ? coarse_divisor[i] << SHIFT : coarse_divisor[i];
    assign coarse_dividend[i+1] = top_clear ? coarse_dividend[i] << SHIFT : coarse_dividend[i];
  end

  logic [DIVISOR_BITS-1:0] coarse_divisor_q;
  logic [NORMAL_BITS-1:0]  coarse_dividend_q;

  always_ff @(posedge clk) begin
    coarse_divisor_q <= coarse_divisor[COARSE_STEPS];
    coarse_dividend_q <= coarse_dividend[COARSE_STEPS];
  end

  // normalize, fine shifts
  logic [DIVISOR_BITS-1:0] fine_divisor [SHIFT_STEPS-COARSE_STEPS+1];
  logic [NORMAL_BITS-1:0]  fine_dividend [SHIFT_STEPS-COARSE_STEPS+1];

  assign fine_divisor[0] = coarse_divisor_q;
  assign fine_dividend[0] = coarse_dividend_q;

  for (genvar i = 0; i < SHIFT_STEPS - COARSE_STEPS; i++) begin : g_fine
    localparam int SHIFT = 1 << (SHIFT_STEPS - COARSE_STEPS - 1 - i);

    logic top_clear;

    assign top_clear = (fine_divisor[i] >> (DIVISOR_BITS - SHIFT)) == '0;
    assign fine_divisor[i+1] = top_clear ? fine_divisor[i] << SHIFT : fine_divisor[i];
    assign fine_dividend[i+1] = top_clear ? fine_dividend[i] << SHIFT : fine_dividend[i];
  end

  // The normalized dividend is below 2^QUOTIENT_BITS times the divisor, so its
  // upper part starts the remainder inside [0, 1) of the divisor and the low
  // QUOTIENT_BITS bits enter one a digit.
  logic [REMAINDER_BITS-1:0] stage_sum [DIGIT_STAGES+1];
  logic [REMAINDER_BITS-1:0] stage_carry [DIGIT_STAGES+1];
  logic [DIVISOR_BITS-1:0]   stage_divisor [DIGIT_STAGES];
  logic [QUOTIENT_BITS-1:0]  stage_dividend_low [DIGIT_STAGES];
  logic [QUOTIENT_BITS-1:0]  stage_quotient [DIGIT_STAGES+1];
  logic [QUOTIENT_BITS-1:0]  stage_quotient_minus [DIGIT_STAGES+1];

  always_ff @(posedge clk) begin
    stage_sum[0] <= {3'b000, fine_dividend[SHIFT_STEPS-COARSE_STEPS][NORMAL_BITS-1:QUOTIENT_BITS]};
    stage_divisor[0] <= fine_divisor[SHIFT_STEPS-COARSE_STEPS];
    stage_dividend_low[0] <= fine_dividend[SHIFT_STEPS-COARSE_STEPS][QUOTIENT_BITS-1:0];
  end

  assign stage_carry[0] = '0;
  assign stage_quotient[0] = '0;
  assign stage_quotient_minus[0] = '0;

  // recurrence, two digits a stage
  for (genvar s = 0; s < DIGIT_STAGES; s++) begin : g_stage
    logic [REMAINDER_BITS-1:0] middle_sum;
    logic [REMAINDER_BITS-1:0] middle_carry;
    logic [QUOTIENT_BITS-1:0]  middle_quotient;
    logic [QUOTIENT_BITS-1:0]  middle_quotient_minus;
    logic [REMAINDER_BITS-1:0] last_sum;
    logic [REMAINDER_BITS-1:0] last_carry;
    logic [QUOTIENT_BITS-1:0]  last_quotient;
    logic [QUOTIENT_BITS-1:0]  last_quotient_minus;

    hdr_srt_digit #(
      .DIVISOR_BITS (DIVISOR_BITS),
      .QUOTIENT_BITS(QUOTIENT_BITS)
    ) u_first_digit (
      .remainder_sum      (stage_sum[s]),
      .remainder_carry    (stage_carry[s]),
      .divisor            (stage_divisor[s]),
      .dividend_bit       (stage_dividend_low[s][QUOTIENT_BITS-1-2*s]),
      .quotient           (stage_quotient[s]),
      .quotient_minus     (stage_quotient_minus[s]),
      .next_sum           (middle_sum),
      .next_carry         (middle_carry),
      .next_quotient      (middle_quotient),
      .next_quotient_minus(middle_quotient_minus)
    );

    hdr_srt_digit #(
      .DIVISOR_BITS (DIVISOR_BITS),
      .QUOTIENT_BITS(QUOTIENT_BITS)
    ) u_second_digit (
      .remainder_sum      (middle_sum),
      .remainder_carry    (middle_carry),
      .divisor            (stage_divisor[s]),
      .dividend_bit       (stage_dividend_low[s][QUOTIENT_BITS-2-2*s]),
      .quotient           (middle_quotient),
      .quotient_minus     (middle_quotient_minus),
      .next_sum           (last_sum),
      .next_carry         (last_carry),
      .next_quotient      (last_quotient),
      .next_quotient_minus(last_quotient_minus)
    );

    always_ff @(posedge clk) begin
      stage_sum[s+1] <= last_sum;
      stage_carry[s+1] <= last_carry;
      stage_quotient[s+1] <= last_quotient;
      stage_quotient_minus[s+1] <= last_quotient_minus;
    end

    // the last stage needs neither the divisor nor dividend bits
    if (s < DIGIT_STAGES - 1) begin : g_forward
      always_ff @(posedge clk) begin
        stage_divisor[s+1] <= stage_divisor[s];
        stage_dividend_low[s+1] <= stage_dividend_low[s];
      end
    end
  end

  // correct the last digit by the sign of the final remainder
  logic [REMAINDER_BITS-1:0] final_remainder;

  assign final_remainder = stage_sum[DIGIT_STAGES] + stage_carry[DIGIT_STAGES];

  always_ff @(posedge clk) begin
    quotient <= final_remainder[REMAINDER_BITS-1] ? stage_quotient_minus[DIGIT_STAGES] : stage_quotient[DIGIT_STAGES];
  end

endmodule
