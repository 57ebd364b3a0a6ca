// Erft-HDR package

package erft_pkg;

  // line geometry
  localparam int LINE_PIXELS = 1280;
  localparam int LINE_WORDS = 640;
  localparam int MIN_BLANK = 16;
  localparam int FLUSH_LINES = 4;
  localparam int DEFAULT_LINE_PERIOD = 1296;
  localparam int IDLE_CLOCKS = 64;

  // pipeline depth of each unit, in clocks
  localparam int PIXEL_IN_STAGES = 2;
  localparam int WEIGHT_STAGES = 5;
  localparam int FIRST_PASS_STAGES = 8;
  localparam int COEF_STAGES = 18;
  localparam int SECOND_PASS_STAGES = 6;
  localparam int BLEND_STAGES = 9;
  localparam int PIPE_STAGES = 48;
  localparam int LATENCY_CLOCKS = 52;

  // core events, one status bit each
  localparam int EVENTS = 4;
  localparam int EVENT_LINE = 0;
  localparam int EVENT_SOF = 1;
  localparam int EVENT_EOF = 2;
  localparam int EVENT_DROP = 3;

  // configuration carried from the register bank to the core
  typedef struct packed {
    logic            enable;
    logic [7:0]      ratio;
    logic [11:0]     sat_knee;
    logic [7:0]      sat_slope;
    logic [7:0]      motion_thresh;
    logic [7:0]      motion_gain;
    logic [15:0]     eps;
    logic [10:0]     frame_lines;
    logic [15:0][7:0] noise;
  } config_t;

  localparam config_t CONFIG_DEFAULT = '{
    enable:        1'b1,
    ratio:         8'd16,
    sat_knee:      12'd3584,
    sat_slope:     8'h20,
    motion_thresh: 8'h0c,
    motion_gain:   8'h20,
    eps:           16'h2000,
    frame_lines:   11'd960,
    noise:         {8'd31, 8'd30, 8'd29, 8'd28, 8'd27, 8'd25, 8'd24, 8'd23,
                    8'd21, 8'd20, 8'd18, 8'd16, 8'd14, 8'd11, 8'd8, 8'd2}
  };

endpackage
