// Frame control

module hdr_frame_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  // port stage
  input  logic        port_valid,
  input  logic        port_in_line,
  input  logic        frame_start,
  // line stage
  input  logic        pixel_first,
  input  logic        pixel_last,
  input  logic        pixel_sof,
  input  logic        pixel_eof,
  input  logic        pixel_line_error,
  input  logic        pixel_early_error,
  // configuration
  input  logic [10:0] frame_lines,
  input  logic        configured,
  input  logic        next_enable,
  output logic        apply,
  output logic [3:0]  event_pulse,
  // clock enables
  output logic        root_enable,
  output logic        weight_enable,
  output logic        first_pass_enable,
  output logic        coef_enable,
  output logic        second_pass_enable,
  output logic        expo_enable,
  output logic        blend_enable,
  // column steps
  output logic        step,
  output logic        step_first,
  output logic        step_pixel,
  // per-line selects
  output logic [2:0]  first_select [5],
  output logic        first_write,
  output logic [1:0]  first_write_buffer,
  output logic [1:0]  centre_buffer,
  output logic        centre_valid,
  output logic [1:0]  expo_write_slot,
  output logic [1:0]  expo_read_slot,
  output logic [2:0]  second_select [5],
  output logic [1:0]  second_write_buffer,
  output logic        row_valid,
  // output markers of the step
  output logic        mark_valid,
  output logic        mark_sof,
  output logic        mark_eol,
  output logic        mark_eof
);

  localparam int LAST_COLUMN = erft_pkg::LINE_PIXELS - 1;
  localparam int LAST_STEP = erft_pkg::LINE_PIXELS + 3;
  localparam int IDLE_CLOCKS = erft_pkg::IDLE_CLOCKS;

  // Close each unit gate this many clocks after the last flush slot. The
  // last use is 16 (first pass), 36 (coefficients), 43 (second pass and
  // exposure delay) and 52 (output register cleared) clocks after it.
  localparam int CLOSE_WEIGHT = 16;
  localparam int CLOSE_FIRST_PASS = 28;
  localparam int CLOSE_COEF = 48;
  localparam int CLOSE_SECOND_PASS = 56;
  localparam int CLOSE_EXPO = 56;
  localparam int CLOSE_BLEND = 60;

  typedef enum logic [1:0] {
    IDLE,
    FRAME,
    FLUSH,
    TAIL
  } state_t;

  state_t      state_q;
  logic        accept;
  logic        accept_q;
  logic        drop_q;
  logic        frame_line_begin;
  logic        ending_sof;
  logic        ending_last;
  logic        lines_reached;
  logic        flushing;
  logic [2:0]  flush_left;
  logic [2:0]  flush_left_q;
  logic        flush_begin;
  logic        line_begin;
  logic        in_frame_line_q;
  logic        line_error;
  logic [15:0] since_start_q;
  logic [15:0] period_q;
  logic [11:0] row_q;
  logic [11:0] height_q;
  logic        flush_line_q;
  logic [1:0]  row_mod3_q;
  logic [10:0] step_count_q;
  logic        step_q;
  logic        step_first_q;
  logic        step_pixel_q;
  logic [6:0]  tail_q;
  logic [6:0]  gate_count_q;
  logic        row_first;
  logic        row_last;
  logic        activity;
  logic        preopen;

  // Accept a frame at the port stage, so that the applied set reaches the
  // weight unit together with the first pixel
  assign accept = frame_start && configured && next_enable && (state_q == IDLE);
  assign apply  = accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
      drop_q   <= 1'b0;
    end else begin
      accept_q <= accept;
      drop_q   <= frame_start && !accept && (!configured || next_enable);
    end
  end

  // line stage events
  assign frame_line_begin = (state_q == FRAME) && pixel_first && !pixel_sof;
  assign ending_sof       = (state_q == FRAME) && pixel_first && pixel_sof;
  assign lines_reached    = (row_q[10:0] + 11'd1) == frame_lines;
  assign ending_last      = (state_q == FRAME) && in_frame_line_q && pixel_last
                            && (pixel_eof || lines_reached);

  // Start a flush line one measured period after the previous line start,
  // or at once when a frame start inside the frame arrives later than that
  assign flushing    = (state_q == FLUSH) || ending_sof;
  assign flush_left  = ending_sof ? 3'd4 : flush_left_q;
  assign flush_begin = flushing && (flush_left != 3'd0) && (since_start_q >= period_q);
  assign line_begin  = accept_q || frame_line_begin || flush_begin;

  assign line_error = (pixel_line_error && (accept_q || frame_line_begin || in_frame_line_q))
                      || (pixel_early_error && (state_q == FRAME));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pulse <= '0;
    end else begin
      event_pulse[erft_pkg::EVENT_LINE] <= line_error;
      event_pulse[erft_pkg::EVENT_SOF]  <= ending_sof;
      event_pulse[erft_pkg::EVENT_EOF]  <= ending_last && !pixel_eof;
      event_pulse[erft_pkg::EVENT_DROP] <= drop_q;
    end
  end

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q         <= IDLE;
      in_frame_line_q <= 1'b0;
      flush_left_q    <= '0;
      height_q        <= '0;
      tail_q          <= '0;
    end else begin
      if (accept_q || frame_line_begin) begin
        in_frame_line_q <= 1'b1;
      end else if (pixel_last) begin
        in_frame_line_q <= 1'b0;
      end

      if (flush_begin) begin
        flush_left_q <= flush_left - 3'd1;
      end else if (ending_sof) begin
        flush_left_q <= flush_left;
      end else if (ending_last) begin
        flush_left_q <= 3'd4;
      end

      if (ending_sof || ending_last) begin
        height_q <= row_q + 12'd1;
      end

      // the tail counts clocks since the last flush slot at the port stage
      if (state_q == TAIL) begin
        tail_q <= tail_q + 7'd1;
      end else begin
        tail_q <= 7'd3;
      end

      case (state_q)
        IDLE: begin
          if (accept_q) begin
            state_q <= FRAME;
          end
        end
        FRAME: begin
          if (ending_sof || ending_last) begin
            state_q <= FLUSH;
          end
        end
        FLUSH: begin
          if ((flush_left_q == 3'd0) && step_pixel_q && (step_count_q == 11'(LAST_COLUMN))) begin
            state_q <= TAIL;
          end
        end
        default: begin
          if (tail_q == 7'(IDLE_CLOCKS - 1)) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // line period and row count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start_q <= '0;
      period_q      <= 16'(erft_pkg::DEFAULT_LINE_PERIOD);
      row_q         <= '0;
      row_mod3_q    <= '0;
      flush_line_q  <= 1'b0;
    end else begin
      if (line_begin) begin
        since_start_q <= 16'd1;
      end else if (since_start_q != 16'hffff) begin
        since_start_q <= since_start_q + 16'd1;
      end

      if (accept_q) begin
        period_q <= 16'(erft_pkg::DEFAULT_LINE_PERIOD);
      end else if (frame_line_begin) begin
        period_q <= since_start_q;
      end

      if (accept_q) begin
        row_q      <= '0;
        row_mod3_q <= '0;
      end else if (line_begin) begin
        row_q      <= row_q + 12'd1;
        row_mod3_q <= (row_mod3_q == 2'd2) ? 2'd0 : row_mod3_q + 2'd1;
      end

      if (line_begin) begin
        flush_line_q <= flush_begin;
      end
    end
  end

  // column steps: 1,280 pixels and four more for the trailing windows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q       <= 1'b0;
      step_first_q <= 1'b0;
      step_pixel_q <= 1'b0;
      step_count_q <= '0;
    end else begin
      step_first_q <= line_begin;
      if (line_begin) begin
        step_q       <= 1'b1;
        step_pixel_q <= 1'b1;
        step_count_q <= '0;
      end else if (step_q) begin
        if (step_count_q == 11'(LAST_STEP)) begin
          step_q <= 1'b0;
        end
        step_pixel_q <= step_count_q < 11'(LAST_COLUMN);
        step_count_q <= step_count_q + 11'd1;
      end
    end
  end

  assign step       = step_q;
  assign step_first = step_first_q;
  assign step_pixel = step_pixel_q;

  // Derive the per-line selects one clock after the line start. Window
  // position j of the first pass takes row r-4+j and of the second pass
  // coefficient row r-6+j, both clamped to the frame; rows still in the
  // pipeline's input come from the new stream, the others from buffer
  // (row mod 4).
  logic signed [13:0] row_signed;
  logic signed [13:0] last_row;
  logic               centre_real;

  assign row_signed  = signed'({2'b00, row_q});
  assign last_row    = signed'({2'b00, height_q}) - 14'sd1;
  assign centre_real = (row_q >= 12'd2) && !(flush_line_q && (row_q > height_q + 12'd1));

  function automatic logic [2:0] window_select(input logic signed [13:0] target,
                                               input logic signed [13:0] newest,
                                               input logic newest_real,
                                               input logic bottom_known,
                                               input logic signed [13:0] bottom);
    logic signed [13:0] clamped;
    clamped = (target < 14'sd0) ? 14'sd0 : target;
    if (bottom_known && (clamped > bottom)) begin
      clamped = bottom;
    end
    if (newest_real && (clamped == newest)) begin
      window_select = 3'd4;
    end else begin
      window_select = {1'b0, clamped[1:0]};
    end
  endfunction

  always_ff @(posedge clk) begin
    if (step_first_q) begin
      for (int j = 0; j < 5; j++) begin
        first_select[j]  <= window_select(row_signed - 14'sd4 + 14'(j), row_signed,
                                          !flush_line_q, flush_line_q, last_row);
        second_select[j] <= window_select(row_signed - 14'sd6 + 14'(j), row_signed - 14'sd2,
                                          centre_real, flush_line_q, last_row);
      end
      first_write_buffer  <= row_q[1:0];
      centre_buffer       <= row_q[1:0] - 2'd2;
      second_write_buffer <= row_q[1:0] - 2'd2;
      expo_write_slot     <= (row_mod3_q == 2'd2) ? 2'd0 : row_mod3_q + 2'd1;
      expo_read_slot      <= (row_mod3_q == 2'd0) ? 2'd2 : ((row_mod3_q == 2'd1) ? 2'd0 : 2'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_write  <= 1'b0;
      centre_valid <= 1'b0;
      row_valid    <= 1'b0;
      row_first    <= 1'b0;
      row_last     <= 1'b0;
    end else if (step_first_q) begin
      first_write  <= !flush_line_q;
      centre_valid <= centre_real;
      row_valid    <= row_q >= 12'd4;
      row_first    <= row_q == 12'd4;
      row_last     <= flush_line_q && (row_q == height_q + 12'd3);
    end
  end

  // Mark output pixel (k-4, r-4) at step k of line r
  assign mark_valid = step_q && row_valid && (step_count_q >= 11'd4);
  assign mark_sof   = mark_valid && row_first && (step_count_q == 11'd4);
  assign mark_eol   = mark_valid && (step_count_q == 11'(LAST_STEP));
  assign mark_eof   = mark_eol && row_last;

  // Keep the root clock running until 64 clocks after the last slot. Open
  // it on a valid pixel held in the ungated port register, and a few clocks
  // ahead of every flush line.
  assign preopen  = (state_q == FLUSH) && (flush_left_q != 3'd0)
                    && ((since_start_q + 16'd8) >= period_q);

  // A column step trails its port slot by two clocks, so it restarts the
  // count at 2
  assign activity = port_valid || port_in_line || preopen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_count_q <= 7'(IDLE_CLOCKS);
    end else if (activity) begin
      gate_count_q <= '0;
    end else if (step_pixel_q && (gate_count_q > 7'd2)) begin
      gate_count_q <= 7'd2;
    end else if (gate_count_q != 7'(IDLE_CLOCKS)) begin
      gate_count_q <= gate_count_q + 7'd1;
    end
  end

  assign root_enable = port_valid || (gate_count_q != 7'(IDLE_CLOCKS));

  // unit windows
  logic busy;
  logic weight_enable_q;
  logic first_pass_enable_q;
  logic coef_enable_q;
  logic second_pass_enable_q;
  logic expo_enable_q;
  logic blend_enable_q;

  assign busy = accept || accept_q || (state_q != IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_enable_q      <= 1'b0;
      first_pass_enable_q  <= 1'b0;
      coef_enable_q        <= 1'b0;
      second_pass_enable_q <= 1'b0;
      expo_enable_q        <= 1'b0;
      blend_enable_q       <= 1'b0;
    end else begin
      weight_enable_q      <= busy && !((state_q == TAIL) && (tail_q >= 7'(CLOSE_WEIGHT)));
      first_pass_enable_q  <= busy && !((state_q == TAIL) && (tail_q >= 7'(CLOSE_FIRST_PASS)));
      coef_enable_q        <= busy && !((state_q == TAIL) && (tail_q >= 7'(CLOSE_COEF)));
      second_pass_enable_q <= busy && !((state_q == TAIL) && (tail_q >= 7'(CLOSE_SECOND_PASS)));
      expo_enable_q        <= busy && !((state_q == TAIL) && (tail_q >= 7'(CLOSE_EXPO)));
      blend_enable_q       <= busy && !((state_q == TAIL) && (tail_q >= 7'(CLOSE_BLEND)));
    end
  end

  // The first pixel of a frame enters the weight unit two clocks after the
  // port stage, so the early units also open on the acceptance itself.
  assign weight_enable      = weight_enable_q || accept;
  assign first_pass_enable  = first_pass_enable_q || accept;
  assign coef_enable        = coef_enable_q;
  assign second_pass_enable = second_pass_enable_q;
  assign expo_enable        = expo_enable_q;
  assign blend_enable       = blend_enable_q;

endmodule
