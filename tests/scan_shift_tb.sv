// Erft-HDR scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int  ZERO_RUN = 8;
  localparam real PERIOD = 40.0;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [31:0] ahb_hrdata;
  logic [19:0] out_pixel;
  logic        out_valid, out_sof, out_eol, out_eof, ahb_hreadyout, ahb_hresp;

  erft_hdr dut (
    .clk(clk), .rst_n(1'b1), .hclk(hclk), .hresetn(1'b1),
    .in_valid(1'b0), .in_sof(1'b0), .in_eol(1'b0), .in_eof(1'b0),
    .in_long(12'd0), .in_short(12'd0),
    .out_valid(out_valid), .out_sof(out_sof), .out_eol(out_eol), .out_eof(out_eof), .out_pixel(out_pixel),
    .ahb_hsel(1'b0), .ahb_haddr(12'd0), .ahb_htrans(2'd0), .ahb_hwrite(1'b0), .ahb_hsize(3'd0),
    .ahb_hready(1'b1), .ahb_hwdata(32'd0),
    .ahb_hrdata(ahb_hrdata), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp),
    .test_mode(test_mode), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;
  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) hclk = ~hclk;
  end

  int shifts [16];
  int errors [16];
  int zero_cycle;
  bit stream [16][$];

  // Fill every chain's stream with random bits
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if ($test$plusargs("functional_reset")) test_mode = 1'b0;
    for (int chain = 0; chain < 16; chain++)
      for (int cycle = 0; cycle < 2 * CHAIN_LENGTH[chain] + 64; cycle++)
        stream[chain].push_back(1'($urandom));

    // Hold both reset synchronizer stages at 0 together while the chains are full
    // After clock edge e, flop j of a chain holds stream bit e - j - 1.
    zero_cycle = CHAIN_LENGTH[RESET_SYNC_Q_CHAIN] * 3 / 2;
    for (int edge_count = zero_cycle - ZERO_RUN; edge_count <= zero_cycle; edge_count++) begin
      stream[RESET_META_Q_CHAIN][edge_count - RESET_META_Q_POSITION - 1] = 1'b0;
      stream[RESET_SYNC_Q_CHAIN][edge_count - RESET_SYNC_Q_POSITION - 1] = 1'b0;
    end
    $display("scan_shift: reset synchronizer stages %0d and %0d of chain %0d hold 0 from shift %0d to %0d",
             RESET_META_Q_POSITION, RESET_SYNC_Q_POSITION, RESET_SYNC_Q_CHAIN,
             zero_cycle - ZERO_RUN, zero_cycle);
  end

  // Shift one chain on its clock, comparing from the chain's length on
  task automatic shift_chain(int chain);
    int length = CHAIN_LENGTH[chain];
    for (int cycle = 0; cycle < 2 * length + 64; cycle++) begin
      if (chain < 14) @(negedge clk);
      else @(negedge hclk);
      if (cycle >= length && scan_out[chain] !== (stream[chain][cycle - length] ^ CHAIN_INVERT[chain])) begin
        if (errors[chain] < 3)
          $display("scan_shift: chain %0d shift %0d: scan_out %b, expected %b", chain, cycle,
                   scan_out[chain], stream[chain][cycle - length] ^ CHAIN_INVERT[chain]);
        errors[chain]++;
      end
      scan_in[chain] = stream[chain][cycle];
      shifts[chain]++;
    end
  endtask

  initial begin
    int failed = 0;
    for (int chain = 0; chain < 16; chain++) begin
      automatic int index = chain;
      fork shift_chain(index); join_none
    end
    wait fork;
    for (int chain = 0; chain < 16; chain++) begin
      $display("scan_shift: chain %2d on %-4s length %3d, %3d bits compared, %0d wrong",
               chain, chain < 14 ? "clk" : "hclk", CHAIN_LENGTH[chain], shifts[chain] - CHAIN_LENGTH[chain],
               errors[chain]);
      if (errors[chain] != 0) failed++;
    end
    if (failed == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL: %0d chains wrong", failed);
    $finish;
  end

  initial begin
    #(PERIOD * 4000);
    $display("SCAN SHIFT FAIL: watchdog");
    $finish;
  end

endmodule
