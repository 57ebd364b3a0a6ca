// Second pass: 5x5 box sums of slope and offset

module hdr_second_pass (
  input  logic               clk,
  input  logic               rst_n,
  // column steps and line selects
  input  logic               step,
  input  logic               step_first,
  input  logic               step_pixel,
  input  logic [2:0]         row_select [5],
  input  logic               write_row,
  input  logic [1:0]         write_buffer,
  input  logic               row_valid,
  // coefficient stream
  input  logic signed [5:0]  slope,
  input  logic signed [9:0]  offset,
  // box sums
  output logic               valid_out,
  output logic signed [10:0] slope_sum,
  output logic signed [14:0] offset_sum
);

  localparam int LAST_WINDOW = erft_pkg::LINE_PIXELS + 1;

  // The coefficient of column x leaves the coefficient unit at edge t+34 of
  // that column's step, so the step control is delayed to t+30 first.
  logic [2:0] delayed_step;

  hdr_delay #(
    .WIDTH (3),
    .DEPTH (28)
  ) u_step_delay (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({step, step_first, step_pixel}),
    .data_out (delayed_step)
  );

  typedef struct packed {
    logic step;
    logic first;
    logic pixel;
    logic odd;
    logic window;
  } control_t;

  control_t    control_q [31:39];
  control_t    control_in;
  logic [10:0] column_q;
  logic [10:0] column_next;

  assign column_next = delayed_step[1] ? 11'd0 : column_q + 11'd1;

  always_comb begin
    control_in.step   = delayed_step[2];
    control_in.first  = delayed_step[1];
    control_in.pixel  = delayed_step[0];
    control_in.odd    = column_next[0];
    control_in.window = delayed_step[2] && (column_next >= 11'd2)
                        && (column_next <= 11'(LAST_WINDOW));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_q <= '0;
      for (int e = 31; e <= 39; e++) begin
        control_q[e] <= '0;
      end
    end else begin
      if (delayed_step[2]) begin
        column_q <= column_next;
      end
      control_q[31] <= control_in;
      for (int e = 32; e <= 39; e++) begin
        control_q[e] <= control_q[e-1];
      end
    end
  end

  // Capture the line selects for this unit's own view of the line
  logic [2:0] select_q [5];
  logic       write_row_q;
  logic [1:0] write_buffer_q;
  logic       row_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row_q <= 1'b0;
      row_valid_q <= 1'b0;
    end else if (control_q[31].first) begin
      write_row_q <= write_row;
      row_valid_q <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (control_q[31].first) begin
      select_q       <= row_select;
      write_buffer_q <= write_buffer;
    end
  end

  // Read all four buffers at every even column
  logic       read_q;
  logic [9:0] read_address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= delayed_step[0] && !column_next[0];
    end
  end

  always_ff @(posedge clk) begin
    if (delayed_step[0] && !column_next[0]) begin
      read_address_q <= column_next[10:1];
    end
  end

  // Write the new coefficient row two words at a time, five clocks after
  // the read of the same address
  logic [15:0] even_word_q;
  logic [31:0] write_data_q;
  logic [9:0]  write_address_q;
  logic [9:0]  write_word_q;
  logic [3:0]  write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        write_q[b] <= write_row_q && control_q[34].pixel && control_q[34].odd
                      && (write_buffer_q == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (control_q[34].pixel) begin
      if (control_q[34].odd) begin
        write_data_q    <= {slope, offset, even_word_q};
        write_address_q <= write_word_q;
        write_word_q    <= write_word_q + 10'd1;
      end else begin
        even_word_q <= {slope, offset};
        if (control_q[34].first) begin
          write_word_q <= '0;
        end
      end
    end
  end

  // line buffers
  logic [31:0] read_data [4];
  logic [31:0] capture_q [4];
  logic [15:0] aligned_q [4];

  for (genvar b = 0; b < 4; b++) begin : g_buffer
    logic [9:0] address;

    assign address = write_q[b] ? write_address_q : read_address_q;

    if (b == 0) begin : g_0
      hdr_sram_1024x32 u_line_buf_0 (
        .clk        (clk),
        .enable     (read_q || write_q[b]),
        .write      (write_q[b]),
        .read       (read_q),
        .address    (address),
        .write_data (write_data_q),
        .read_data  (read_data[b])
      );
    end else if (b == 1) begin : g_1
      hdr_sram_1024x32 u_line_buf_1 (
        .clk        (clk),
        .enable     (read_q || write_q[b]),
        .write      (write_q[b]),
        .read       (read_q),
        .address    (address),
        .write_data (write_data_q),
        .read_data  (read_data[b])
      );
    end else if (b == 2) begin : g_2
      hdr_sram_1024x32 u_line_buf_2 (
        .clk        (clk),
        .enable     (read_q || write_q[b]),
        .write      (write_q[b]),
        .read       (read_q),
        .address    (address),
        .write_data (write_data_q),
        .read_data  (read_data[b])
      );
    end else begin : g_3
      hdr_sram_1024x32 u_line_buf_3 (
        .clk        (clk),
        .enable     (read_q || write_q[b]),
        .write      (write_q[b]),
        .read       (read_q),
        .address    (address),
        .write_data (write_data_q),
        .read_data  (read_data[b])
      );
    end

    // Capture the macro output directly; it holds between reads
    always_ff @(posedge clk) begin
      capture_q[b] <= read_data[b];
    end

    always_ff @(posedge clk) begin
      aligned_q[b] <= control_q[33].odd ? capture_q[b][31:16] : capture_q[b][15:0];
    end
  end

  // Select the window rows; hold over the two repeated last columns
  logic [15:0]       row_word [5];
  logic signed [5:0] slope_q [5];
  logic signed [9:0] offset_q [5];

  for (genvar j = 0; j < 5; j++) begin : g_row
    always_comb begin
      case (select_q[j])
        3'd0:    row_word[j] = aligned_q[0];
        3'd1:    row_word[j] = aligned_q[1];
        3'd2:    row_word[j] = aligned_q[2];
        3'd3:    row_word[j] = aligned_q[3];
        default: row_word[j] = {slope, offset};
      endcase
    end

    always_ff @(posedge clk) begin
      if (control_q[34].pixel) begin
        slope_q[j]  <= signed'(row_word[j][15:10]);
        offset_q[j] <= signed'(row_word[j][9:0]);
      end
    end
  end

  // vertical sums over two clocks
  logic signed [6:0]  pair_slope_q [3];
  logic signed [10:0] pair_offset_q [3];
  logic signed [8:0]  column_slope_q;
  logic signed [12:0] column_offset_q;

  always_ff @(posedge clk) begin
    pair_slope_q[0]  <= 7'(slope_q[0]) + 7'(slope_q[1]);
    pair_slope_q[1]  <= 7'(slope_q[2]) + 7'(slope_q[3]);
    pair_slope_q[2]  <= 7'(slope_q[4]);
    pair_offset_q[0] <= 11'(offset_q[0]) + 11'(offset_q[1]);
    pair_offset_q[1] <= 11'(offset_q[2]) + 11'(offset_q[3]);
    pair_offset_q[2] <= 11'(offset_q[4]);
  end

  always_ff @(posedge clk) begin
    column_slope_q  <= 9'(pair_slope_q[0]) + 9'(pair_slope_q[1]) + 9'(pair_slope_q[2]);
    column_offset_q <= 13'(pair_offset_q[0]) + 13'(pair_offset_q[1]) + 13'(pair_offset_q[2]);
  end

  // horizontal running sums, one bit above the box sum
  logic [11:0] running_slope;
  logic [15:0] running_offset;

  hdr_running_sum #(
    .WIDTH (12)
  ) u_sum_slope (
    .clk    (clk),
    .step   (control_q[37].step),
    .first  (control_q[37].first),
    .column (12'(column_slope_q)),
    .sum    (running_slope)
  );

  hdr_running_sum #(
    .WIDTH (16)
  ) u_sum_offset (
    .clk    (clk),
    .step   (control_q[37].step),
    .first  (control_q[37].first),
    .column (16'(column_offset_q)),
    .sum    (running_offset)
  );

  // Pad to the stage budget; the last register feeds the blend unit
  logic [25:0] pad_q [2];

  always_ff @(posedge clk) begin
    pad_q[0] <= {running_slope[10:0], running_offset[14:0]};
    pad_q[1] <= pad_q[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= row_valid_q && control_q[39].window;
    end
  end

  assign slope_sum  = signed'(pad_q[1][25:15]);
  assign offset_sum = signed'(pad_q[1][14:0]);

endmodule
