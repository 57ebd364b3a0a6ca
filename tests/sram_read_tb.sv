// SRAM wrapper read schedule bench

`timescale 1ns/1ps

module sram_read_tb;

  localparam real CLK_PERIOD = 8.0;
  localparam int  WORDS = 8;
  localparam int  TIMEOUT_CYCLES = 2000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        enable = 1'b0;
  logic        write = 1'b0;
  logic        read = 1'b0;
  logic [9:0]  address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] wide_data;
  logic [31:0] narrow_data;

  hdr_sram_1024x64 u_1024x64 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (enable),
    .write      (write),
    .read       (read),
    .address    (address),
    .write_data (write_data),
    .read_data  (wide_data)
  );

  hdr_sram_1024x32 u_1024x32 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (enable),
    .write      (write),
    .read       (read),
    .address    (address),
    .write_data (write_data[31:0]),
    .read_data  (narrow_data)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  // Keep a reference copy of every write
  logic [63:0] reference [1024];
  logic        pending [3];
  logic [9:0]  pending_address [3];
  logic [63:0] expected [3];

  always @(posedge clk) begin
    if (enable && write) reference[address] <= write_data;

    // Write-through returns the new word, as the macro does
    pending[0]         <= rst_n && enable && read;
    pending_address[0] <= address;
    expected[0]        <= write ? write_data : reference[address];
    for (int stage = 1; stage < 3; stage++) begin
      pending[stage]         <= pending[stage - 1];
      pending_address[stage] <= pending_address[stage - 1];
      expected[stage]        <= expected[stage - 1];
    end
  end

  // Compare the capture rows mid-cycle, two clocks after the read
  int reads;
  int checked;
  int mismatches;
  logic [63:0] last_wide = 'x;
  logic [31:0] last_narrow = 'x;

  always @(negedge clk) begin
    // The zero-delay macro model holds its output, so a row that loads a
    // clock early still reads the right word. Flag any change of the row
    // that no read two clocks before explains.
    if (pending[2] !== 1'b1 && (wide_data !== last_wide || narrow_data !== last_narrow)) begin
      mismatches++;
      $error("sram_read_tb: capture row changed with no read two clocks before");
    end
    last_wide   = wide_data;
    last_narrow = narrow_data;
  end

  always @(negedge clk) if (pending[2] === 1'b1) begin
    checked++;
    if (wide_data !== expected[2]) begin
      mismatches++;
      $error("sram_read_tb: 1024x64 word %0d reads %h, expected %h", pending_address[2], wide_data, expected[2]);
    end
    if (narrow_data !== expected[2][31:0]) begin
      mismatches++;
      $error("sram_read_tb: 1024x32 word %0d reads %h, expected %h", pending_address[2], narrow_data,
             expected[2][31:0]);
    end
  end

  // Drive one clock of both wrappers
  task automatic cycle(bit do_read, bit do_write, logic [9:0] where = '0, logic [63:0] data = '0);
    @(negedge clk);
    enable     = do_read || do_write;
    read       = do_read;
    write      = do_write;
    address    = where;
    write_data = data;
    if (do_read) reads++;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) cycle(1'b0, 1'b0);
  endtask

  logic [9:0]  word_address [2 * WORDS];
  logic [63:0] word_data [2 * WORDS];

  initial begin
    string schedule;

    if (!$value$plusargs("schedule=%s", schedule)) schedule = "good";
    $display("sram_read_tb: schedule %s", schedule);

    // Spread the words over rows and columns
    foreach (word_address[index]) begin
      word_address[index] = 10'(index * 67 + 3);
      word_data[index]    = {$urandom, $urandom};
    end

    repeat (4) @(negedge clk);

    // Check that reset leaves the read pipeline of both wrappers known
    if ($isunknown({u_1024x64.read_q, u_1024x64.capture_load_q, u_1024x32.read_q, u_1024x32.capture_load_q}))
      $error("sram_read_tb: read pipeline unknown after reset");
    rst_n = 1'b1;
    idle(2);

    // Fill the first words
    for (int index = 0; index < WORDS; index++) cycle(1'b0, 1'b1, word_address[index], word_data[index]);
    idle(1);

    case (schedule)
      "good": begin
        // Read every other clock, writing the second words in between
        for (int index = 0; index < WORDS; index++) begin
          cycle(1'b1, 1'b0, word_address[index]);
          cycle(1'b0, 1'b1, word_address[WORDS + index], word_data[WORDS + index]);
        end
        for (int index = 0; index < WORDS; index++) begin
          cycle(1'b1, 1'b0, word_address[WORDS + index]);
          idle(1);
        end
      end
      "back_to_back": begin
        cycle(1'b1, 1'b0, word_address[0]);
        cycle(1'b1, 1'b0, word_address[1]);
      end
      "write_through": begin
        cycle(1'b1, 1'b1, word_address[WORDS], word_data[WORDS]);
      end
      default: $fatal(1, "sram_read_tb: unknown schedule %s", schedule);
    endcase
    idle(4);

    $display("sram_read_tb: %0d reads issued, %0d captured words checked, %0d mismatches", reads, checked,
             mismatches);
    if (checked != reads) $error("sram_read_tb: %0d reads issued but %0d checked", reads, checked);
    $display("SRAM_READ_TB DONE");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $fatal(1, "sram_read_tb: no end after %0d clocks", TIMEOUT_CYCLES);
  end

endmodule
