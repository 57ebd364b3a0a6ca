// Exposure delay for the centre pixel

module hdr_expo_delay (
  input  logic        clk,
  input  logic        rst_n,
  // column steps and line selects
  input  logic        step_first,
  input  logic        step_pixel,
  input  logic [1:0]  write_slot,
  input  logic [1:0]  read_slot,
  input  logic        row_valid,
  // centre row from the first pass
  input  logic        centre_write,
  input  logic        centre_first,
  input  logic [47:0] centre_word,
  // centre pixel towards the blend unit
  output logic [11:0] long_out,
  output logic [11:0] short_out
);

  // The store holds three rows of 640 words, slot s at words 640*s to
  // 640*s+639 of one 2,048-word space. u_store_0 holds words 0 to 1023 and
  // u_store_1 words 1024 to 2047, so slot 0 sits in store 0, slot 2 in
  // store 1 (words 256 to 895) and slot 1 straddles both at word 384.
  // Row r-2 is written during line r and read during line r+2, when row r
  // goes to slot (r mod 3), so a slot is rewritten only after it was read.
  function automatic logic [10:0] slot_base(input logic [1:0] slot);
    case (slot)
      2'd0:    slot_base = 11'd0;
      2'd1:    slot_base = 11'd640;
      default: slot_base = 11'd1280;
    endcase
  endfunction

  // Write stream: word w of the centre row arrives at edge t+6 of column
  // 2w. Within a line the writes fall on odd and the reads on even clocks
  // of the step count. The reads of the previous line run up to 40 clocks
  // into the next line, where the two streams may share a clock on one
  // macro; the write then waits one clock in the holding register.
  logic [10:0] write_next_q;
  logic [10:0] request_address;
  logic        hold_valid_q;
  logic [10:0] hold_address_q;
  logic [47:0] hold_data_q;
  logic        candidate_valid;
  logic [10:0] candidate_address;
  logic [47:0] candidate_data;
  logic        collide;
  logic        write_grant;

  assign request_address = centre_first ? slot_base(write_slot) : write_next_q;

  assign candidate_valid   = hold_valid_q || centre_write;
  assign candidate_address = hold_valid_q ? hold_address_q : request_address;
  assign candidate_data    = hold_valid_q ? hold_data_q : centre_word;

  // read stream registers, declared ahead of the collision check
  logic        read_q;
  logic [10:0] read_address_q;

  assign collide     = candidate_valid && read_q && (read_address_q[10] == candidate_address[10]);
  assign write_grant = candidate_valid && !collide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
      write_next_q <= '0;
    end else begin
      hold_valid_q <= collide;
      if (centre_write) begin
        write_next_q <= request_address + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (collide) begin
      hold_address_q <= candidate_address;
      hold_data_q    <= candidate_data;
    end
  end

  // Read stream: word w of row r-4 is read at edge t+40 of column 2w, so
  // its pixels leave the aligning register at t+42 and t+43, beside the
  // second pass sums of the same centre
  logic [1:0] delayed_step;

  hdr_delay #(
    .WIDTH (2),
    .DEPTH (36)
  ) u_step_delay (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({step_first, step_pixel}),
    .data_out (delayed_step)
  );

  logic       first_q;
  logic       odd_q;
  logic       column_odd;
  logic       read_row_q;
  logic       read_now;
  logic [1:0] read_slot_q;
  logic [2:0] odd_delay_q;

  // Take the read slot one clock into the line, once the selects are current
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q    <= 1'b0;
      read_row_q <= 1'b0;
    end else begin
      first_q <= step_first;
      if (first_q) begin
        read_row_q <= row_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_q) begin
      read_slot_q <= read_slot;
    end
  end

  // read every even column
  assign column_odd = !delayed_step[1] && !odd_q;
  assign read_now   = delayed_step[0] && !column_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_q       <= 1'b0;
      read_q      <= 1'b0;
      odd_delay_q <= '0;
    end else begin
      if (delayed_step[0]) begin
        odd_q <= column_odd;
      end
      read_q      <= read_now && read_row_q;
      odd_delay_q <= {odd_delay_q[1:0], column_odd};
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_address_q <= delayed_step[1] ? slot_base(read_slot_q) : read_address_q + 11'd1;
    end
  end

  // two store macros
  logic [1:0]  store_read;
  logic [1:0]  store_write;
  logic [63:0] read_data [2];
  logic [47:0] capture_q [2];

  for (genvar m = 0; m < 2; m++) begin : g_store
    logic [9:0] address;

    assign store_read[m]  = read_q && (read_address_q[10] == 1'(m));
    assign store_write[m] = write_grant && (candidate_address[10] == 1'(m));
    assign address        = store_read[m] ? read_address_q[9:0] : candidate_address[9:0];

    if (m == 0) begin : g_0
      hdr_sram_1024x64 u_store_0 (
        .clk        (clk),
        .enable     (store_read[m] || store_write[m]),
        .write      (store_write[m]),
        .read       (store_read[m]),
        .address    (address),
        .write_data ({16'd0, candidate_data}),
        .read_data  (read_data[m])
      );
    end else begin : g_1
      hdr_sram_1024x64 u_store_1 (
        .clk        (clk),
        .enable     (store_read[m] || store_write[m]),
        .write      (store_write[m]),
        .read       (store_read[m]),
        .address    (address),
        .write_data ({16'd0, candidate_data}),
        .read_data  (read_data[m])
      );
    end

    // Check that a macro never sees a read and a write together
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(store_read[m] && store_write[m]))
          else $error("exposure store %0d: read and write in one clock", m);
      end
    end

    // Capture the used bits of the macro output directly
    always_ff @(posedge clk) begin
      capture_q[m] <= read_data[m][47:0];
    end
  end

  // A write request may never meet a pending one
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(hold_valid_q && centre_write))
        else $error("exposure store: write request while one is held");
    end
  end

  // Align the word to its two columns
  logic capture_macro_q;
  logic read_macro_q;

  always_ff @(posedge clk) begin
    read_macro_q    <= read_address_q[10];
    capture_macro_q <= read_macro_q;
  end

  logic [23:0] capture_word;

  assign capture_word = odd_delay_q[2] ? capture_q[capture_macro_q][47:24]
                                       : capture_q[capture_macro_q][23:0];

  always_ff @(posedge clk) begin
    long_out  <= capture_word[23:12];
    short_out <= capture_word[11:0];
  end

endmodule
