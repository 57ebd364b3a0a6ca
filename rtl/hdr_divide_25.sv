// Division by 25

module hdr_divide_25 (
  input  logic [14:0] dividend,
  output logic [10:0] quotient
);

  logic [28:0] product;

  // Multiply by ceil(2^18 / 25) = 10486. The reciprocal is 6 / 2^18 too large
  // per unit, which stays below one step of the quotient for every dividend
  // under 43,690, so the result equals floor(dividend / 25) on all 15-bit inputs.
  assign product = 29'(dividend) * 29'd10486;
  assign quotient = product[28:18];

endmodule
