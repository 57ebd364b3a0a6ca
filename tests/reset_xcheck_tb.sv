// Erft-HDR reset X check bench

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD  = 9.433;
  localparam real HCLK_PERIOD = 15.151;
  localparam int  RESET_CYCLES = 8;
  localparam int  RUN_CYCLES = 400;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n;
  logic        hresetn;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout, ahb_hresp;
  logic        out_valid, out_sof, out_eol, out_eof;
  logic [19:0] out_pixel;
  logic [15:0] scan_out;

  erft_hdr dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .in_valid(1'b0), .in_sof(1'b0), .in_eol(1'b0), .in_eof(1'b0),
    .in_long(12'd0), .in_short(12'd0),
    .out_valid(out_valid), .out_sof(out_sof), .out_eol(out_eol), .out_eof(out_eof), .out_pixel(out_pixel),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hready(1'b1), .ahb_hwdata(32'd0),
    .ahb_hrdata(ahb_hrdata), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  logic [11:0] read_addresses [10] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C,
                                       12'h040, 12'h0FC};

  bit clk_checking;
  bit hclk_checking;
  bit read_phase;
  int errors;
  int clk_checks;
  int hclk_checks;
  int reads;

  function automatic void report(string what, logic [31:0] value);
    if (errors < 10) $error("xcheck: %s is %b at %0.1f ns", what, value, $realtime);
    errors++;
  endfunction

  // Check the core outputs in the middle of every clk cycle
  always @(negedge clk) if (clk_checking) begin
    clk_checks++;
    if ($isunknown({out_valid, out_sof, out_eol, out_eof})) report("out_valid/sof/eol/eof", {out_valid, out_sof, out_eol, out_eof});
    if ($isunknown(scan_out[13:0])) report("scan_out[13:0]", scan_out[13:0]);
    if (out_valid === 1'b1 && $isunknown(out_pixel)) report("out_pixel with out_valid", out_pixel);
    // The interface holds out_pixel at 0 while out_valid is 0, so it must be known then too
    if (out_valid === 1'b0 && $isunknown(out_pixel)) report("out_pixel without out_valid", out_pixel);
  end

  // Check the bus outputs in the middle of every hclk cycle
  always @(negedge hclk) if (hclk_checking) begin
    hclk_checks++;
    if ($isunknown({ahb_hreadyout, ahb_hresp})) report("ahb_hreadyout/hresp", {ahb_hreadyout, ahb_hresp});
    if ($isunknown(scan_out[15:14])) report("scan_out[15:14]", scan_out[15:14]);
    if (read_phase) reads++;
    if (read_phase && $isunknown(ahb_hrdata)) report("ahb_hrdata in a read data phase", ahb_hrdata);
    // ahb_hrdata is 0 outside a read data phase
    if (!read_phase && $isunknown(ahb_hrdata)) report("ahb_hrdata outside a read data phase", ahb_hrdata);
  end

  // Read one register: address phase, then the data phase
  task automatic ahb_read(logic [11:0] address);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    @(posedge hclk);
    #1 read_phase = address < 12'h080;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge hclk);
    #1 read_phase = 1'b0;
  endtask

  initial begin
    // Assert both resets from an unknown level, ahead of the first clock edge
    #1 rst_n = 1'b0;
    hresetn = 1'b0;
    $display("xcheck: both resets low from %0.1f ns, inputs idle", $realtime);

    // Start checking once both resets have acted for a few cycles
    fork
      begin repeat (4) @(posedge clk); clk_checking = 1'b1; end
      begin repeat (4) @(posedge hclk); hclk_checking = 1'b1; end
    join
    $display("xcheck: checking outputs from %0.1f ns", $realtime);

    // Release each reset on a falling edge of its clock
    fork
      begin repeat (RESET_CYCLES) @(negedge clk); rst_n = 1'b1; end
      begin repeat (RESET_CYCLES) @(negedge hclk); hresetn = 1'b1; end
    join
    $display("xcheck: resets released at %0.1f ns", $realtime);

    // Read back registers, an unmapped word among them
    repeat (20) @(posedge hclk);
    foreach (read_addresses[index]) ahb_read(read_addresses[index]);

    repeat (RUN_CYCLES) @(posedge clk);
    $display("xcheck: %0d clk and %0d hclk cycles checked, %0d read data phases, %0d unknown outputs",
             clk_checks, hclk_checks, reads, errors);
    if (errors == 0 && reads == 9) $display("XCHECK PASS");
    else $error("XCHECK FAIL");
    $finish;
  end

endmodule
