// Horizontal five-column running sum

module hdr_running_sum #(
  parameter int WIDTH = 22
) (
  input  logic             clk,
  input  logic             step,
  input  logic             first,
  input  logic [WIDTH-1:0] column,
  output logic [WIDTH-1:0] sum
);

  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] history_q [5];
  logic [WIDTH-1:0] operand_a;
  logic [WIDTH-1:0] operand_b;
  logic [WIDTH-1:0] operand_c;
  logic             carry_in;
  logic [WIDTH-1:0] save_sum;
  logic [WIDTH-1:0] save_carry;

  // Load five copies of the first column at a line start, which is the
  // window two columns left of the edge. Otherwise add the entering column
  // and subtract the one five steps back (two's complement, carry in 1).
  always_comb begin
    if (first) begin
      operand_a = {column[WIDTH-3:0], 2'b00};
      operand_b = column;
      operand_c = '0;
      carry_in  = 1'b0;
    end else begin
      operand_a = sum_q;
      operand_b = column;
      operand_c = ~history_q[4];
      carry_in  = 1'b1;
    end
  end

  // carry-save stage
  assign save_sum   = operand_a ^ operand_b ^ operand_c;
  assign save_carry = {(operand_a[WIDTH-2:0] & operand_b[WIDTH-2:0])
                       | (operand_a[WIDTH-2:0] & operand_c[WIDTH-2:0])
                       | (operand_b[WIDTH-2:0] & operand_c[WIDTH-2:0]), carry_in};

  // carry-propagate add and column history
  always_ff @(posedge clk) begin
    if (step) begin
      sum_q <= save_sum + save_carry;
      history_q[0] <= column;
      for (int i = 1; i < 5; i++) begin
        history_q[i] <= first ? column : history_q[i-1];
      end
    end
  end

  assign sum = sum_q;

endmodule
