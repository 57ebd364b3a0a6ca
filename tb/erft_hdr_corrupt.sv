// Erft-HDR corrupting wrapper
module erft_hdr #(parameter int GUIDE_BITS = 8) (
  input  logic        clk, rst_n, hclk, hresetn,
  input  logic        in_valid, in_sof, in_eol, in_eof,
  input  logic [11:0] in_long, in_short,
  output logic        out_valid, out_sof, out_eol, out_eof,
  output logic [19:0] out_pixel,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout, ahb_hresp,
  input  logic        test_mode, scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);
  int corrupt = 0;
  initial void'($value$plusargs("corrupt=%d", corrupt));

  logic r_valid, r_sof, r_eol, r_eof;
  logic [19:0] r_pixel;
  logic [31:0] r_hrdata;
  logic r_hresp;
  logic c_valid, c_sof, c_wr_ratio, c_rd_status;
  logic [31:0] c_hwdata;
  int outs = 0, sofs = 0, quiet = 0, ins = 0;
  logic d_valid, d_sof, d_eol, d_eof; logic [19:0] d_pixel;
  logic [31:0] last_rdata; logic rd_phase;

  always_ff @(posedge clk) begin
    if (r_valid) outs <= outs + 1;
    quiet <= r_valid ? 0 : quiet + 1;
    if (in_valid && in_sof) sofs <= sofs + 1;
    if (in_valid) ins <= ins + 1;
    {d_valid, d_sof, d_eol, d_eof, d_pixel} <= {r_valid, r_sof, r_eol, r_eof, r_pixel};
  end
  assign c_sof = in_sof && !(corrupt == 7 && in_valid && sofs == 1);
  assign c_valid = in_valid && !(corrupt == 11 && ins == 30000);

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      c_wr_ratio <= ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_haddr == 12'h008;
      c_rd_status <= ahb_hsel && ahb_htrans[1] && !ahb_hwrite && ahb_haddr == 12'h004;
      rd_phase <= ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
    end
    last_rdata <= r_hrdata;
  end
  assign c_hwdata = ahb_hwdata ^ {31'd0, corrupt == 8 && c_wr_ratio};

  erft_hdr_real #(.GUIDE_BITS(GUIDE_BITS)) real_dut (
    .clk, .rst_n, .hclk, .hresetn,
    .in_valid(c_valid), .in_sof(c_sof), .in_eol, .in_eof, .in_long, .in_short,
    .out_valid(r_valid), .out_sof(r_sof), .out_eol(r_eol), .out_eof(r_eof), .out_pixel(r_pixel),
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hready, .ahb_hwdata(c_hwdata),
    .ahb_hrdata(r_hrdata), .ahb_hreadyout, .ahb_hresp(r_hresp),
    .test_mode, .scan_en, .scan_in, .scan_out
  );

  always_comb begin
    {out_valid, out_sof, out_eol, out_eof, out_pixel} = {r_valid, r_sof, r_eol, r_eof, r_pixel};
    ahb_hrdata = r_hrdata;
    ahb_hresp = r_hresp;
    case (corrupt)
      1: if (r_valid && outs == 5000) out_pixel = r_pixel ^ 20'd1;
      2: {out_valid, out_sof, out_eol, out_eof, out_pixel} = {d_valid, d_sof, d_eol, d_eof, d_pixel};
      3: out_eof = 0;
      4: if (!r_valid && quiet == 3000) begin out_valid = 1; out_pixel = 20'd5; end
      5: ahb_hresp = 0;
      6: if (!rd_phase) ahb_hrdata = last_rdata;
      9: if (c_rd_status) ahb_hrdata = r_hrdata & ~32'h4;
      10: out_eol = r_valid && (r_eol || outs % 1280 == 1278);
      12: if (c_rd_status) ahb_hrdata = r_hrdata | 32'h2;
      default: ;
    endcase
  end
endmodule
