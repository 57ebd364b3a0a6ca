// First pass: 5x5 box sums of guide and weight

module hdr_first_pass #(
  parameter int GUIDE_BITS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  // column steps and line selects
  input  logic                          step,
  input  logic                          step_first,
  input  logic                          step_pixel,
  input  logic [2:0]                    row_select [5],
  input  logic                          write_row,
  input  logic [1:0]                    write_buffer,
  input  logic [1:0]                    centre_buffer,
  input  logic                          centre_valid,
  // weight unit output
  input  logic [11:0]                   long_in,
  input  logic [11:0]                   short_in,
  input  logic [7:0]                    weight_in,
  // box sums
  output logic                          valid_out,
  output logic [GUIDE_BITS+4:0]         sum_guide,
  output logic [12:0]                   sum_weight,
  output logic [2*GUIDE_BITS+4:0]       sum_guide_sq,
  output logic [GUIDE_BITS+12:0]        sum_guide_weight,
  // centre row towards the exposure delay
  output logic                          centre_write,
  output logic                          centre_first,
  output logic [47:0]                   centre_word
);

  localparam int G = GUIDE_BITS;
  localparam int LAST_WINDOW = erft_pkg::LINE_PIXELS + 1;

  // Step control travels beside the data. control_q[e] is loaded at edge
  // t+e of the column step sampled at the port in clock t.
  typedef struct packed {
    logic step;
    logic first;
    logic pixel;
    logic odd;
    logic window;
  } control_t;

  control_t    control_q [3:14];
  control_t    control_in;
  logic [10:0] column_q;
  logic [10:0] column_next;

  assign column_next = step_first ? 11'd0 : column_q + 11'd1;

  always_comb begin
    control_in.step   = step;
    control_in.first  = step_first;
    control_in.pixel  = step_pixel;
    control_in.odd    = column_next[0];
    control_in.window = step && (column_next >= 11'd2) && (column_next <= 11'(LAST_WINDOW));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_q <= '0;
      for (int e = 3; e <= 14; e++) begin
        control_q[e] <= '0;
      end
    end else begin
      if (step) begin
        column_q <= column_next;
      end
      control_q[3] <= control_in;
      for (int e = 4; e <= 14; e++) begin
        control_q[e] <= control_q[e-1];
      end
    end
  end

  // Capture the line selects once the new line has started
  logic [2:0] select_q [5];
  logic       write_row_q;
  logic [1:0] write_buffer_q;
  logic [1:0] centre_buffer_q;
  logic       centre_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row_q    <= 1'b0;
      centre_valid_q <= 1'b0;
    end else if (control_q[3].first) begin
      write_row_q    <= write_row;
      centre_valid_q <= centre_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (control_q[3].first) begin
      select_q        <= row_select;
      write_buffer_q  <= write_buffer;
      centre_buffer_q <= centre_buffer;
    end
  end

  // Read all four buffers at every even column, four clocks ahead of the
  // weight unit's output for that column
  logic       read_q;
  logic [9:0] read_address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= step_pixel && !column_next[0];
    end
  end

  always_ff @(posedge clk) begin
    if (step_pixel && !column_next[0]) begin
      read_address_q <= column_next[10:1];
    end
  end

  // Write the new row two pixels a word, five clocks after the read of the
  // same word, so the old row is read before it is overwritten
  logic [31:0] even_pixel_q;
  logic [63:0] write_data_q;
  logic [9:0]  write_address_q;
  logic [9:0]  write_word_q;
  logic [3:0]  write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        write_q[b] <= write_row_q && control_q[6].pixel && control_q[6].odd
                      && (write_buffer_q == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (control_q[6].pixel) begin
      if (control_q[6].odd) begin
        write_data_q    <= {long_in, short_in, weight_in, even_pixel_q};
        write_address_q <= write_word_q;
        write_word_q    <= write_word_q + 10'd1;
      end else begin
        even_pixel_q <= {long_in, short_in, weight_in};
        if (control_q[6].first) begin
          write_word_q <= '0;
        end
      end
    end
  end

  // line buffers
  logic [63:0] read_data [4];
  logic [63:0] capture_q [4];
  logic [31:0] aligned_q [4];

  for (genvar b = 0; b < 4; b++) begin : g_buffer
    logic [9:0] address;

    assign address = write_q[b] ? write_address_q : read_address_q;

    if (b == 0) begin : g_0
      hdr_sram_1024x64 u_line_buf_0 (
        .clk        (clk),
        .enable     (read_q || write_q[b]),
        .write      (write_q[b]),
        .read       (read_q),
        .address    (address),
        .write_data (write_data_q),
        .read_data  (read_data[b])
      );
    end else if (b == 1) begin : g_1
      hdr_sram_1024x64 u_line_buf_1 (
        .clk        (clk),
        .enable     (read_q || write_q[b]),
        .write      (write_q[b]),
        .read       (read_q),
        .address    (address),
        .write_data (write_data_q),
        .read_data  (read_data[b])
      );
    end else if (b == 2) begin : g_2
      hdr_sram_1024x64 u_line_buf_2 (
        .clk        (clk),
        .enable     (read_q || write_q[b]),
        .write      (write_q[b]),
        .read       (read_q),
        .address    (address),
        .write_data (write_data_q),
        .read_data  (read_data[b])
      );
    end else begin : g_3
      hdr_sram_1024x64 u_line_buf_3 (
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

    // pick the pixel of the column
    always_ff @(posedge clk) begin
      aligned_q[b] <= control_q[5].odd ? capture_q[b][63:32] : capture_q[b][31:0];
    end
  end

  // Hand the centre row to the exposure delay as it leaves the buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_write <= 1'b0;
      centre_first <= 1'b0;
    end else begin
      centre_write <= centre_valid_q && control_q[5].pixel && !control_q[5].odd;
      centre_first <= centre_valid_q && control_q[5].first;
    end
  end

  always_ff @(posedge clk) begin
    if (control_q[5].pixel && !control_q[5].odd) begin
      centre_word <= {capture_q[centre_buffer_q][63:40], capture_q[centre_buffer_q][31:8]};
    end
  end

  // Select the window rows and form their guides. The registers hold over
  // the two steps after the last column, which repeats that column.
  logic [31:0]  row_pixel [5];
  logic [G-1:0] row_guide [5];
  logic [G-1:0] guide_q [5];
  logic [7:0]   weight_q [5];

  for (genvar j = 0; j < 5; j++) begin : g_row
    always_comb begin
      case (select_q[j])
        3'd0:    row_pixel[j] = aligned_q[0];
        3'd1:    row_pixel[j] = aligned_q[1];
        3'd2:    row_pixel[j] = aligned_q[2];
        3'd3:    row_pixel[j] = aligned_q[3];
        default: row_pixel[j] = {long_in, short_in, weight_in};
      endcase
    end

    hdr_guide #(
      .GUIDE_BITS (G)
    ) u_guide (
      .long_in  (row_pixel[j][31:20]),
      .short_in (row_pixel[j][19:8]),
      .guide    (row_guide[j])
    );

    always_ff @(posedge clk) begin
      if (control_q[6].pixel) begin
        guide_q[j]  <= row_guide[j];
        weight_q[j] <= row_pixel[j][7:0];
      end
    end
  end

  // products
  logic [G-1:0]   product_guide_q [5];
  logic [7:0]     product_weight_q [5];
  logic [2*G-1:0] guide_sq_q [5];
  logic [G+7:0]   guide_weight_q [5];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 5; j++) begin
      product_guide_q[j]  <= guide_q[j];
      product_weight_q[j] <= weight_q[j];
      guide_sq_q[j]       <= guide_q[j] * guide_q[j];
      guide_weight_q[j]   <= guide_q[j] * weight_q[j];
    end
  end

  // vertical sums over two clocks: pairs, then the three partial sums
  logic [G:0]      pair_guide_q [3];
  logic [8:0]      pair_weight_q [3];
  logic [2*G:0]    pair_guide_sq_q [3];
  logic [G+8:0]    pair_guide_weight_q [3];
  logic [G+2:0]    column_guide_q;
  logic [10:0]     column_weight_q;
  logic [2*G+2:0]  column_guide_sq_q;
  logic [G+10:0]   column_guide_weight_q;

  always_ff @(posedge clk) begin
    pair_guide_q[0]        <= (G+1)'(product_guide_q[0]) + (G+1)'(product_guide_q[1]);
    pair_guide_q[1]        <= (G+1)'(product_guide_q[2]) + (G+1)'(product_guide_q[3]);
    pair_guide_q[2]        <= (G+1)'(product_guide_q[4]);
    pair_weight_q[0]       <= 9'(product_weight_q[0]) + 9'(product_weight_q[1]);
    pair_weight_q[1]       <= 9'(product_weight_q[2]) + 9'(product_weight_q[3]);
    pair_weight_q[2]       <= 9'(product_weight_q[4]);
    pair_guide_sq_q[0]     <= (2*G+1)'(guide_sq_q[0]) + (2*G+1)'(guide_sq_q[1]);
    pair_guide_sq_q[1]     <= (2*G+1)'(guide_sq_q[2]) + (2*G+1)'(guide_sq_q[3]);
    pair_guide_sq_q[2]     <= (2*G+1)'(guide_sq_q[4]);
    pair_guide_weight_q[0] <= (G+9)'(guide_weight_q[0]) + (G+9)'(guide_weight_q[1]);
    pair_guide_weight_q[1] <= (G+9)'(guide_weight_q[2]) + (G+9)'(guide_weight_q[3]);
    pair_guide_weight_q[2] <= (G+9)'(guide_weight_q[4]);
  end

  always_ff @(posedge clk) begin
    column_guide_q        <= (G+3)'(pair_guide_q[0]) + (G+3)'(pair_guide_q[1])
                             + (G+3)'(pair_guide_q[2]);
    column_weight_q       <= 11'(pair_weight_q[0]) + 11'(pair_weight_q[1])
                             + 11'(pair_weight_q[2]);
    column_guide_sq_q     <= (2*G+3)'(pair_guide_sq_q[0]) + (2*G+3)'(pair_guide_sq_q[1])
                             + (2*G+3)'(pair_guide_sq_q[2]);
    column_guide_weight_q <= (G+11)'(pair_guide_weight_q[0]) + (G+11)'(pair_guide_weight_q[1])
                             + (G+11)'(pair_guide_weight_q[2]);
  end

  // horizontal running sums, one sign bit above the box sum
  localparam int WIDTH_GUIDE = G + 6;
  localparam int WIDTH_WEIGHT = 14;
  localparam int WIDTH_GUIDE_SQ = 2*G + 6;
  localparam int WIDTH_GUIDE_WEIGHT = G + 14;

  logic [WIDTH_GUIDE-1:0]        running_guide;
  logic [WIDTH_WEIGHT-1:0]       running_weight;
  logic [WIDTH_GUIDE_SQ-1:0]     running_guide_sq;
  logic [WIDTH_GUIDE_WEIGHT-1:0] running_guide_weight;

  hdr_running_sum #(
    .WIDTH (WIDTH_GUIDE)
  ) u_sum_guide (
    .clk    (clk),
    .step   (control_q[10].step),
    .first  (control_q[10].first),
    .column (WIDTH_GUIDE'(column_guide_q)),
    .sum    (running_guide)
  );

  hdr_running_sum #(
    .WIDTH (WIDTH_WEIGHT)
  ) u_sum_weight (
    .clk    (clk),
    .step   (control_q[10].step),
    .first  (control_q[10].first),
    .column (WIDTH_WEIGHT'(column_weight_q)),
    .sum    (running_weight)
  );

  hdr_running_sum #(
    .WIDTH (WIDTH_GUIDE_SQ)
  ) u_sum_guide_sq (
    .clk    (clk),
    .step   (control_q[10].step),
    .first  (control_q[10].first),
    .column (WIDTH_GUIDE_SQ'(column_guide_sq_q)),
    .sum    (running_guide_sq)
  );

  hdr_running_sum #(
    .WIDTH (WIDTH_GUIDE_WEIGHT)
  ) u_sum_guide_weight (
    .clk    (clk),
    .step   (control_q[10].step),
    .first  (control_q[10].first),
    .column (WIDTH_GUIDE_WEIGHT'(column_guide_weight_q)),
    .sum    (running_guide_weight)
  );

  // Pad to the stage budget; the last register feeds the coefficient unit
  typedef struct packed {
    logic [G+4:0]   guide;
    logic [12:0]    weight;
    logic [2*G+4:0] guide_sq;
    logic [G+12:0]  guide_weight;
  } sums_t;

  sums_t pad_q [3];

  always_ff @(posedge clk) begin
    pad_q[0] <= {running_guide[G+4:0], running_weight[12:0], running_guide_sq[2*G+4:0],
                 running_guide_weight[G+12:0]};
    pad_q[1] <= pad_q[0];
    pad_q[2] <= pad_q[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= centre_valid_q && control_q[13].window;
    end
  end

  assign sum_guide        = pad_q[2].guide;
  assign sum_weight       = pad_q[2].weight;
  assign sum_guide_sq     = pad_q[2].guide_sq;
  assign sum_guide_weight = pad_q[2].guide_weight;

endmodule
