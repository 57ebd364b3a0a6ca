// Radix-2 SRT digit on a carry-save remainder

module hdr_srt_digit #(
  parameter int DIVISOR_BITS = 24,
  parameter int QUOTIENT_BITS = 6
) (
  input  logic [DIVISOR_BITS+2:0]  remainder_sum,
  input  logic [DIVISOR_BITS+2:0]  remainder_carry,
  input  logic [DIVISOR_BITS-1:0]  divisor,
  input  logic                     dividend_bit,
  input  logic [QUOTIENT_BITS-1:0] quotient,
  input  logic [QUOTIENT_BITS-1:0] quotient_minus,
  output logic [DIVISOR_BITS+2:0]  next_sum,
  output logic [DIVISOR_BITS+2:0]  next_carry,
  output logic [QUOTIENT_BITS-1:0] next_quotient,
  output logic [QUOTIENT_BITS-1:0] next_quotient_minus
);

  // The remainder has a sign, two integer and DIVISOR_BITS fraction bits, and
  // the divisor is normalized to [1/2, 1). Twice the remainder stays in
  // [-2, 2), so its estimate from the top four bits of each vector lies in
  // [-2.5, 1.5] and the 4-bit sum never overflows.
  localparam int WIDTH = DIVISOR_BITS + 3;

  logic [WIDTH-1:0] shifted_sum;
  logic [WIDTH-1:0] shifted_carry;
  logic [3:0]       estimate;
  logic             digit_plus;
  logic             digit_minus;
  logic [WIDTH-1:0] addend;
  logic [WIDTH-1:0] majority;

  // shift in the next dividend bit
  assign shifted_sum = {remainder_sum[WIDTH-2:0], dividend_bit};

  // select the digit from the estimate of twice the remainder
  assign estimate = remainder_sum[WIDTH-2 -: 4] + remainder_carry[WIDTH-2 -: 4];
  assign digit_plus = ~estimate[3];
  assign digit_minus = estimate[3] & (estimate != 4'b1111);

  // subtract the divisor as its complement plus one in the free carry bit
  assign shifted_carry = {remainder_carry[WIDTH-2:0], digit_plus};
  assign addend = digit_plus ? ~{3'b000, divisor} : (digit_minus ? {3'b000, divisor} : '0);

  // add in carry-save form
  assign majority = (shifted_sum & shifted_carry) | (shifted_sum & addend) | (shifted_carry & addend);
  assign next_sum = shifted_sum ^ shifted_carry ^ addend;
  assign next_carry = {majority[WIDTH-2:0], 1'b0};

  // convert the quotient on the fly
  always_comb begin
    if (digit_plus) begin
      next_quotient = {quotient[QUOTIENT_BITS-2:0], 1'b1};
      next_quotient_minus = {quotient[QUOTIENT_BITS-2:0], 1'b0};
    end else if (digit_minus) begin
      next_quotient = {quotient_minus[QUOTIENT_BITS-2:0], 1'b1};
      next_quotient_minus = {quotient_minus[QUOTIENT_BITS-2:0], 1'b0};
    end else begin
      next_quotient = {quotient[QUOTIENT_BITS-2:0], 1'b0};
      next_quotient_minus = {quotient_minus[QUOTIENT_BITS-2:0], 1'b1};
    end
  end

endmodule
