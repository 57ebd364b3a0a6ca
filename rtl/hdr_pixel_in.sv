// Pixel input and line framing

module hdr_pixel_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic        in_eof,
  input  logic [11:0] in_long,
  input  logic [11:0] in_short,
  // port stage
  output logic        port_valid,
  output logic        port_in_line,
  output logic        frame_start,
  // line stage
  output logic        pixel_first,
  output logic        pixel_last,
  output logic        pixel_sof,
  output logic        pixel_eof,
  output logic        pixel_line_error,
  output logic        pixel_early_error,
  output logic [11:0] pixel_long,
  output logic [11:0] pixel_short
);

  localparam int LAST_COLUMN = erft_pkg::LINE_PIXELS - 1;
  localparam int READY_COUNT = erft_pkg::MIN_BLANK + 1;

  logic        valid_q;
  logic        sof_q;
  logic        eol_q;
  logic        eof_q;
  logic [11:0] long_q;
  logic [11:0] short_q;
  logic        active_q;
  logic [10:0] column_q;
  logic [4:0]  blank_q;
  logic        column_last;
  logic        early;
  logic        slot;
  logic        line_error;
  logic        line_start;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      sof_q   <= 1'b0;
      eol_q   <= 1'b0;
      eof_q   <= 1'b0;
    end else begin
      valid_q <= in_valid;
      sof_q   <= in_sof;
      eol_q   <= in_eol;
      eof_q   <= in_eof;
    end
  end

  always_ff @(posedge clk) begin
    long_q  <= in_long;
    short_q <= in_short;
  end

  // Decide the slot of the pixel in the port register. A line runs for
  // 1,280 clocks from its first pixel; blank_q counts the clocks since the
  // last column of the previous line and saturates once a new line may start.
  assign column_last = active_q && (column_q == 11'(LAST_COLUMN));
  assign early       = !active_q && (blank_q < 5'(READY_COUNT));
  assign line_start  = !active_q && !early && valid_q;
  assign slot        = active_q || line_start;
  assign frame_start = line_start && sof_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      column_q <= '0;
      blank_q  <= 5'(READY_COUNT);
    end else begin
      if (column_last) begin
        active_q <= 1'b0;
        blank_q  <= 5'd1;
      end else if (active_q) begin
        column_q <= column_q + 11'd1;
      end else if (line_start) begin
        active_q <= 1'b1;
        column_q <= 11'd1;
      end else if (early) begin
        blank_q <= blank_q + 5'd1;
      end
    end
  end

  // Flag marker and gap errors of the slot
  always_comb begin
    line_error = 1'b0;
    if (active_q) begin
      if (!valid_q) begin
        line_error = 1'b1;
      end else if (sof_q || (eol_q != column_last) || (eof_q && !column_last)) begin
        line_error = 1'b1;
      end
    end else if (line_start) begin
      line_error = eol_q || eof_q;
    end
  end

  // line stage registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_first       <= 1'b0;
      pixel_last        <= 1'b0;
      pixel_sof         <= 1'b0;
      pixel_eof         <= 1'b0;
      pixel_line_error  <= 1'b0;
      pixel_early_error <= 1'b0;
    end else begin
      pixel_first       <= line_start;
      pixel_last        <= column_last;
      pixel_sof         <= frame_start;
      pixel_eof         <= column_last && valid_q && eof_q;
      pixel_line_error  <= line_error;
      pixel_early_error <= early && valid_q;
    end
  end

  // Repeat the previous pixel over a gap
  always_ff @(posedge clk) begin
    if (slot && valid_q) begin
      pixel_long  <= long_q;
      pixel_short <= short_q;
    end
  end

  assign port_valid   = valid_q;
  assign port_in_line = active_q;

endmodule
