--- rtl/erft_hdr.sv
+++ rtl/erft_hdr.sv
@@ -80,7 +80,8 @@
     .cfg_ack       (cfg_ack),
     .cfg_wanted    (cfg_wanted),
     .event_req     (event_req),
-    .event_ack     (event_ack)
+    .event_ack     (event_ack),
+    .slope_saturated (slope_saturated_q)
   );
 
   hdr_cfg_core u_cfg_core (
@@ -145,6 +146,10 @@
   logic       first_pass_enable;
   logic       coef_clock_enable;
   logic       second_pass_clock_enable;
+  logic       coef_frame_enable;
+  logic       second_pass_frame_enable;
+  logic       frame_accepted;
+  logic       line_in_units;
   logic       expo_enable;
   logic       blend_enable;
   logic       step;
@@ -185,8 +190,8 @@
     .root_enable         (root_enable),
     .weight_enable       (weight_enable),
     .first_pass_enable   (first_pass_enable),
-    .coef_enable         (coef_clock_enable),
-    .second_pass_enable  (second_pass_clock_enable),
+    .coef_enable         (coef_frame_enable),
+    .second_pass_enable  (second_pass_frame_enable),
     .expo_enable         (expo_enable),
     .blend_enable        (blend_enable),
     .step                (step),
@@ -205,9 +210,15 @@
     .mark_valid          (mark_valid),
     .mark_sof            (mark_sof),
     .mark_eol            (mark_eol),
-    .mark_eof            (mark_eof)
+    .mark_eof            (mark_eof),
+    .frame_accepted      (frame_accepted),
+    .line_in_units       (line_in_units)
   );
 
+  // Stop the coefficient and second-pass clocks once a line has left them
+  assign coef_clock_enable        = coef_frame_enable && line_in_units;
+  assign second_pass_clock_enable = second_pass_frame_enable && line_in_units;
+
   // clock gates
   logic root_clock;
   logic weight_clock;
@@ -297,6 +308,7 @@
   logic               centre_write;
   logic               centre_first;
   logic [47:0]        centre_word;
+  logic               centre_row_valid;
 
   hdr_first_pass #(
     .GUIDE_BITS (G)
@@ -321,7 +333,8 @@
     .sum_guide_weight (sum_guide_weight),
     .centre_write     (centre_write),
     .centre_first     (centre_first),
-    .centre_word      (centre_word)
+    .centre_word      (centre_word),
+    .centre_row_valid (centre_row_valid)
   );
 
   // coefficient unit
@@ -329,6 +342,8 @@
   logic signed [5:0] slope;
   logic signed [9:0] offset;
   logic              slope_clamp;
+  logic              clamp_select;
+  logic              clamp_window;
 
   hdr_coef #(
     .GUIDE_BITS (G)
@@ -344,13 +359,17 @@
     .valid_out        (coef_valid),
     .slope            (slope),
     .offset           (offset),
-    .clamp_out        (slope_clamp)
+    .clamp_out        (slope_clamp),
+    .clamp_select     (clamp_select),
+    .clamp_window     (clamp_window)
   );
 
   // second pass
   logic               box_valid;
   logic signed [10:0] slope_sum;
   logic signed [14:0] offset_sum;
+  logic               coef_column;
+  logic               coef_line_start;
 
   hdr_second_pass u_second_pass (
     .clk          (second_pass_clock),
@@ -366,8 +385,43 @@
     .offset       (offset),
     .valid_out    (box_valid),
     .slope_sum    (slope_sum),
-    .offset_sum   (offset_sum)
-  );
+    .offset_sum   (offset_sum),
+    .coef_column     (coef_column),
+    .coef_line_start (coef_line_start)
+  );
+
+  // Slope saturation, sticky from an accepted frame start. The row flag
+  // follows the line at the coefficient unit's stage 8, so that a clamp
+  // counts exactly where the stage holds a window of the frame.
+  logic clamp_row_valid_q;
+  logic clamp_event;
+  logic slope_saturated_q;
+
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      clamp_row_valid_q <= 1'b0;
+    end else if (coef_line_start) begin
+      clamp_row_valid_q <= centre_row_valid;
+    end
+  end
+
+  assign clamp_event = clamp_select && coef_column && clamp_row_valid_q;
+
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      slope_saturated_q <= 1'b0;
+    end else begin
+      slope_saturated_q <= clamp_event || (slope_saturated_q && !frame_accepted);
+    end
+  end
+
+  // Check the rebuilt qualifier against the coefficient unit's own
+  always_ff @(posedge clk) begin
+    if (core_rst_n) begin
+      assert ((coef_column && clamp_row_valid_q) == clamp_window)
+        else $error("slope clamp qualifier differs from the coefficient stage valid");
+    end
+  end
 
   // exposure delay
   logic [11:0] centre_long;
--- rtl/hdr_coef.sv
+++ rtl/hdr_coef.sv
@@ -14,7 +14,9 @@
   output logic                      valid_out,
   output logic signed [5:0]         slope,
   output logic signed [9:0]         offset,
-  output logic                      clamp_out
+  output logic                      clamp_out,
+  output logic                      clamp_select,
+  output logic                      clamp_window
 );
 
   localparam int G = GUIDE_BITS;
@@ -281,4 +283,8 @@
   assign offset = offset_stage[STAGES];
   assign clamp_out = clamp_stage[STAGES];
 
+  // The window qualifier is only compared with its rebuilt copy at the top
+  assign clamp_select = slope_clamp_sel;
+  assign clamp_window = stage_valid[SLOPE_STAGE-2];
+
 endmodule
--- rtl/hdr_delay.sv
+++ rtl/hdr_delay.sv
@@ -7,7 +7,8 @@
   input  logic             clk,
   input  logic             rst_n,
   input  logic [WIDTH-1:0] data_in,
-  output logic [WIDTH-1:0] data_out
+  output logic [WIDTH-1:0] data_out,
+  output logic [WIDTH-1:0] stages [DEPTH]
 );
 
   logic [WIDTH-1:0] stage_q [DEPTH];
@@ -26,5 +27,6 @@
   end
 
   assign data_out = stage_q[DEPTH-1];
+  assign stages   = stage_q;
 
 endmodule
--- rtl/hdr_first_pass.sv
+++ rtl/hdr_first_pass.sv
@@ -27,7 +27,8 @@
   // centre row towards the exposure delay
   output logic                          centre_write,
   output logic                          centre_first,
-  output logic [47:0]                   centre_word
+  output logic [47:0]                   centre_word,
+  output logic                          centre_row_valid
 );
 
   localparam int G = GUIDE_BITS;
@@ -82,6 +83,8 @@
   logic [1:0] centre_buffer_q;
   logic       centre_valid_q;
 
+  assign centre_row_valid = centre_valid_q;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       write_row_q    <= 1'b0;
--- rtl/hdr_frame_ctrl.sv
+++ rtl/hdr_frame_ctrl.sv
@@ -47,7 +47,10 @@
   output logic        mark_valid,
   output logic        mark_sof,
   output logic        mark_eol,
-  output logic        mark_eof
+  output logic        mark_eof,
+  // B0: accepted frame start, and a line's data still in the units
+  output logic        frame_accepted,
+  output logic        line_in_units
 );
 
   localparam int LAST_COLUMN = erft_pkg::LINE_PIXELS - 1;
@@ -64,6 +67,10 @@
   localparam int CLOSE_EXPO = 56;
   localparam int CLOSE_BLEND = 60;
 
+  // A line's data has left the coefficient unit 36 clocks and the second
+  // pass 43 clocks after its last slot
+  localparam int LINE_LEAVE_CLOCKS = 48;
+
   typedef enum logic [1:0] {
     IDLE,
     FRAME,
@@ -359,6 +366,9 @@
 
   assign root_enable = port_valid || (gate_count_q != 7'(IDLE_CLOCKS));
 
+  assign line_in_units  = gate_count_q < 7'(LINE_LEAVE_CLOCKS);
+  assign frame_accepted = accept_q;
+
   // unit windows
   logic busy;
   logic weight_enable_q;
--- rtl/hdr_regs.sv
+++ rtl/hdr_regs.sv
@@ -21,7 +21,8 @@
   input  logic              cfg_ack,
   input  logic              cfg_wanted,
   input  logic [3:0]        event_req,
-  output logic [3:0]        event_ack
+  output logic [3:0]        event_ack,
+  input  logic              slope_saturated
 );
 
   // Register word indices
@@ -51,6 +52,7 @@
   erft_pkg::config_t live_q;
   logic [3:0]        status_q;
   logic [3:0]        status_clear;
+  logic              slope_saturated_sync;
   logic [3:0]        event_sync;
   logic [3:0]        event_ack_q;
   logic [3:0]        event_set;
@@ -120,6 +122,7 @@
       end
       WORD_STATUS: begin
         read_word[3:0] = status_q;
+        read_word[8]   = slope_saturated_sync;
       end
       WORD_RATIO: begin
         read_word[7:0] = live_q.ratio;
@@ -221,6 +224,15 @@
 
   assign event_ack = event_ack_q;
 
+  // Synchronize the slope saturation bit, a level that changes at most
+  // once a frame
+  hdr_sync2 u_slope_sync (
+    .clk   (hclk),
+    .rst_n (hresetn),
+    .d     (slope_saturated),
+    .q     (slope_saturated_sync)
+  );
+
   // Synchronize the core side of the commit handshake
   hdr_sync2 u_ack_sync (
     .clk   (hclk),
--- rtl/hdr_second_pass.sv
+++ rtl/hdr_second_pass.sv
@@ -17,7 +17,10 @@
   // box sums
   output logic               valid_out,
   output logic signed [10:0] slope_sum,
-  output logic signed [14:0] offset_sum
+  output logic signed [14:0] offset_sum,
+  // step delay taps in step with the coefficient unit's stage 8
+  output logic               coef_column,
+  output logic               coef_line_start
 );
 
   localparam int LAST_WINDOW = erft_pkg::LINE_PIXELS + 1;
@@ -25,6 +28,7 @@
   // The coefficient of column x leaves the coefficient unit at edge t+34 of
   // that column's step, so the step control is delayed to t+30 first.
   logic [2:0] delayed_step;
+  logic [2:0] step_stages [28];
 
   hdr_delay #(
     .WIDTH (3),
@@ -33,9 +37,16 @@
     .clk      (clk),
     .rst_n    (rst_n),
     .data_in  ({step, step_first, step_pixel}),
-    .data_out (delayed_step)
+    .data_out (delayed_step),
+    .stages   (step_stages)
   );
 
+  // The pixel bit 23 clocks into the delay marks the window columns at the
+  // coefficient unit's stage 8. The line-start bit is taken 6 clocks
+  // earlier, while that stage still holds the previous line.
+  assign coef_column     = step_stages[22][0];
+  assign coef_line_start = step_stages[16][1];
+
   typedef struct packed {
     logic step;
     logic first;
