// Erft-HDR top level

module erft_hdr #(
  parameter int GUIDE_BITS = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic        in_eof,
  input  logic [11:0] in_long,
  input  logic [11:0] in_short,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_eol,
  output logic        out_eof,
  output logic [19:0] out_pixel,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int G = GUIDE_BITS;

  // core reset
  logic core_rst_n;

  hdr_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // register bank and configuration hand-over
  logic              cfg_req;
  logic              cfg_ack;
  logic              cfg_wanted;
  erft_pkg::config_t cfg_data;
  erft_pkg::config_t active;
  logic              configured;
  logic              next_enable;
  logic              apply;
  logic [3:0]        event_pulse;
  logic [3:0]        event_req;
  logic [3:0]        event_ack;

  hdr_regs #(
    .GUIDE_BITS (G)
  ) u_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .cfg_req       (cfg_req),
    .cfg_data      (cfg_data),
    .cfg_ack       (cfg_ack),
    .cfg_wanted    (cfg_wanted),
    .event_req     (event_req),
    .event_ack     (event_ack)
  );

  hdr_cfg_core u_cfg_core (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cfg_req     (cfg_req),
    .cfg_data    (cfg_data),
    .apply       (apply),
    .cfg_ack     (cfg_ack),
    .cfg_wanted  (cfg_wanted),
    .active      (active),
    .configured  (configured),
    .next_enable (next_enable)
  );

  hdr_event_tx u_event_tx (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .event_pulse (event_pulse),
    .event_ack   (event_ack),
    .event_req   (event_req)
  );

  // pixel input and frame control on the free-running clock
  logic        port_valid;
  logic        port_in_line;
  logic        frame_start;
  logic        pixel_first;
  logic        pixel_last;
  logic        pixel_sof;
  logic        pixel_eof;
  logic        pixel_line_error;
  logic        pixel_early_error;
  logic [11:0] pixel_long;
  logic [11:0] pixel_short;

  hdr_pixel_in u_pixel_in (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .in_valid          (in_valid),
    .in_sof            (in_sof),
    .in_eol            (in_eol),
    .in_eof            (in_eof),
    .in_long           (in_long),
    .in_short          (in_short),
    .port_valid        (port_valid),
    .port_in_line      (port_in_line),
    .frame_start       (frame_start),
    .pixel_first       (pixel_first),
    .pixel_last        (pixel_last),
    .pixel_sof         (pixel_sof),
    .pixel_eof         (pixel_eof),
    .pixel_line_error  (pixel_line_error),
    .pixel_early_error (pixel_early_error),
    .pixel_long        (pixel_long),
    .pixel_short       (pixel_short)
  );

  logic       root_enable;
  logic       weight_enable;
  logic       first_pass_enable;
  logic       coef_clock_enable;
  logic       second_pass_clock_enable;
  logic       expo_enable;
  logic       blend_enable;
  logic       step;
  logic       step_first;
  logic       step_pixel;
  logic [2:0] first_select [5];
  logic       first_write;
  logic [1:0] first_write_buffer;
  logic [1:0] centre_buffer;
  logic       centre_valid;
  logic [1:0] expo_write_slot;
  logic [1:0] expo_read_slot;
  logic [2:0] second_select [5];
  logic [1:0] second_write_buffer;
  logic       row_valid;
  logic       mark_valid;
  logic       mark_sof;
  logic       mark_eol;
  logic       mark_eof;

  hdr_frame_ctrl u_frame_ctrl (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .port_valid          (port_valid),
    .port_in_line        (port_in_line),
    .frame_start         (frame_start),
    .pixel_first         (pixel_first),
    .pixel_last          (pixel_last),
    .pixel_sof           (pixel_sof),
    .pixel_eof           (pixel_eof),
    .pixel_line_error    (pixel_line_error),
    .pixel_early_error   (pixel_early_error),
    .frame_lines         (active.frame_lines),
    .configured          (configured),
    .next_enable         (next_enable),
    .apply               (apply),
    .event_pulse         (event_pulse),
    .root_enable         (root_enable),
    .weight_enable       (weight_enable),
    .first_pass_enable   (first_pass_enable),
    .coef_enable         (coef_clock_enable),
    .second_pass_enable  (second_pass_clock_enable),
    .expo_enable         (expo_enable),
    .blend_enable        (blend_enable),
    .step                (step),
    .step_first          (step_first),
    .step_pixel          (step_pixel),
    .first_select        (first_select),
    .first_write         (first_write),
    .first_write_buffer  (first_write_buffer),
    .centre_buffer       (centre_buffer),
    .centre_valid        (centre_valid),
    .expo_write_slot     (expo_write_slot),
    .expo_read_slot      (expo_read_slot),
    .second_select       (second_select),
    .second_write_buffer (second_write_buffer),
    .row_valid           (row_valid),
    .mark_valid          (mark_valid),
    .mark_sof            (mark_sof),
    .mark_eol            (mark_eol),
    .mark_eof            (mark_eof)
  );

  // clock gates
  logic root_clock;
  logic weight_clock;
  logic first_pass_clock;
  logic coef_clock;
  logic second_pass_clock;
  logic expo_clock;
  logic blend_clock;

  hdr_clock_gate u_root_gate (
    .clk     (clk),
    .enable  (root_enable),
    .scan_en (scan_en),
    .gclk    (root_clock)
  );

  hdr_clock_gate u_gate_weight (
    .clk     (root_clock),
    .enable  (weight_enable),
    .scan_en (scan_en),
    .gclk    (weight_clock)
  );

  hdr_clock_gate u_gate_first_pass (
    .clk     (root_clock),
    .enable  (first_pass_enable),
    .scan_en (scan_en),
    .gclk    (first_pass_clock)
  );

  hdr_clock_gate u_gate_coef (
    .clk     (root_clock),
    .enable  (coef_clock_enable),
    .scan_en (scan_en),
    .gclk    (coef_clock)
  );

  hdr_clock_gate u_gate_second_pass (
    .clk     (root_clock),
    .enable  (second_pass_clock_enable),
    .scan_en (scan_en),
    .gclk    (second_pass_clock)
  );

  hdr_clock_gate u_gate_expo_delay (
    .clk     (root_clock),
    .enable  (expo_enable),
    .scan_en (scan_en),
    .gclk    (expo_clock)
  );

  hdr_clock_gate u_gate_blend (
    .clk     (root_clock),
    .enable  (blend_enable),
    .scan_en (scan_en),
    .gclk    (blend_clock)
  );

  // weight unit
  logic [11:0] weight_long;
  logic [11:0] weight_short;
  logic [7:0]  weight;

  hdr_weight #(
    .GUIDE_BITS (G)
  ) u_weight (
    .clk           (weight_clock),
    .long_in       (pixel_long),
    .short_in      (pixel_short),
    .ratio         (active.ratio),
    .sat_slope     (active.sat_slope),
    .motion_thresh (active.motion_thresh),
    .motion_gain   (active.motion_gain),
    .sat_knee      (active.sat_knee),
    .noise         (active.noise),
    .long_out      (weight_long),
    .short_out     (weight_short),
    .weight_out    (weight)
  );

  // first pass
  logic               sums_valid;
  logic [G+4:0]       sum_guide;
  logic [12:0]        sum_weight;
  logic [2*G+4:0]     sum_guide_sq;
  logic [G+12:0]      sum_guide_weight;
  logic               centre_write;
  logic               centre_first;
  logic [47:0]        centre_word;

  hdr_first_pass #(
    .GUIDE_BITS (G)
  ) u_first_pass (
    .clk              (first_pass_clock),
    .rst_n            (core_rst_n),
    .step             (step),
    .step_first       (step_first),
    .step_pixel       (step_pixel),
    .row_select       (first_select),
    .write_row        (first_write),
    .write_buffer     (first_write_buffer),
    .centre_buffer    (centre_buffer),
    .centre_valid     (centre_valid),
    .long_in          (weight_long),
    .short_in         (weight_short),
    .weight_in        (weight),
    .valid_out        (sums_valid),
    .sum_guide        (sum_guide),
    .sum_weight       (sum_weight),
    .sum_guide_sq     (sum_guide_sq),
    .sum_guide_weight (sum_guide_weight),
    .centre_write     (centre_write),
    .centre_first     (centre_first),
    .centre_word      (centre_word)
  );

  // coefficient unit
  logic              coef_valid;
  logic signed [5:0] slope;
  logic signed [9:0] offset;
  logic              slope_clamp;

  hdr_coef #(
    .GUIDE_BITS (G)
  ) u_coef (
    .clk              (coef_clock),
    .rst_n            (core_rst_n),
    .valid_in         (sums_valid),
    .sum_guide        (sum_guide),
    .sum_weight       (sum_weight),
    .sum_guide_sq     (sum_guide_sq),
    .sum_guide_weight (sum_guide_weight),
    .eps              (active.eps),
    .valid_out        (coef_valid),
    .slope            (slope),
    .offset           (offset),
    .clamp_out        (slope_clamp)
  );

  // second pass
  logic               box_valid;
  logic signed [10:0] slope_sum;
  logic signed [14:0] offset_sum;

  hdr_second_pass u_second_pass (
    .clk          (second_pass_clock),
    .rst_n        (core_rst_n),
    .step         (step),
    .step_first   (step_first),
    .step_pixel   (step_pixel),
    .row_select   (second_select),
    .write_row    (centre_valid),
    .write_buffer (second_write_buffer),
    .row_valid    (row_valid),
    .slope        (slope),
    .offset       (offset),
    .valid_out    (box_valid),
    .slope_sum    (slope_sum),
    .offset_sum   (offset_sum)
  );

  // exposure delay
  logic [11:0] centre_long;
  logic [11:0] centre_short;

  hdr_expo_delay u_expo_delay (
    .clk          (expo_clock),
    .rst_n        (core_rst_n),
    .step_first   (step_first),
    .step_pixel   (step_pixel),
    .write_slot   (expo_write_slot),
    .read_slot    (expo_read_slot),
    .row_valid    (row_valid),
    .centre_write (centre_write),
    .centre_first (centre_first),
    .centre_word  (centre_word),
    .long_out     (centre_long),
    .short_out    (centre_short)
  );

  // blend unit; its last register drives out_pixel
  logic blend_valid;

  hdr_blend #(
    .GUIDE_BITS (G)
  ) u_blend (
    .clk         (blend_clock),
    .rst_n       (core_rst_n),
    .valid_in    (box_valid),
    .slope_sum   (slope_sum),
    .offset_sum  (offset_sum),
    .long_in     (centre_long),
    .short_in    (centre_short),
    .ratio       (active.ratio),
    .valid_out   (blend_valid),
    .pixel_out   (out_pixel)
  );

  // Delay the output markers from the column step to the output ports;
  // the last stage is the port register
  localparam int MARK_DEPTH = erft_pkg::PIPE_STAGES - erft_pkg::PIXEL_IN_STAGES - 1;

  hdr_delay #(
    .WIDTH (4),
    .DEPTH (MARK_DEPTH)
  ) u_mark_delay (
    .clk      (blend_clock),
    .rst_n    (core_rst_n),
    .data_in  ({mark_valid, mark_sof, mark_eol, mark_eof}),
    .data_out ({out_valid, out_sof, out_eol, out_eof})
  );

  assign scan_out = '0;

endmodule
