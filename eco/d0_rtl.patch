--- rtl/hdr_blend.sv
+++ rtl/hdr_blend.sv
@@ -137,21 +137,24 @@
 
   // stage 7: weighted difference
   // The merge is formed as S * RATIO + ((q * (L - S * RATIO) + 128) >> 8),
-  // which is exact because 256 * S * RATIO is a multiple of 256.
-  logic signed [29:0] blend_product_7;
+  // which is exact because 256 * S * RATIO is a multiple of 256. The product
+  // is split by the weight's nibbles and summed in stage 8 to meet 8 ns.
+  logic signed [25:0] blend_high_7;
+  logic signed [25:0] blend_low_7;
   logic [19:0]        short_scaled_7;
 
   always_ff @(posedge clk) begin
-    blend_product_7 <= $signed({1'b0, weight_6}) * exposure_difference_6;
+    blend_high_7 <= $signed({1'b0, weight_6[7:4]}) * exposure_difference_6;
+    blend_low_7 <= $signed({1'b0, weight_6[3:0]}) * exposure_difference_6;
     short_scaled_7 <= short_scaled_6;
   end
 
-  // stage 8: round
+  // stage 8: sum and round
   logic signed [29:0] blend_rounded_8;
   logic [19:0]        short_scaled_8;
 
   always_ff @(posedge clk) begin
-    blend_rounded_8 <= blend_product_7 + 30'sd128;
+    blend_rounded_8 <= (30'(blend_high_7) <<< 4) + 30'(blend_low_7) + 30'sd128;
     short_scaled_8 <= short_scaled_7;
   end
 
--- rtl/hdr_expo_delay.sv
+++ rtl/hdr_expo_delay.sv
@@ -32,8 +32,8 @@
     endcase
   endfunction
 
-  // Write stream: word w of the centre row arrives at edge t+6 of column
-  // 2w. Within a line the writes fall on odd and the reads on even clocks
+  // Write stream: word w of the centre row arrives at edge t+7 of column
+  // 2w. Within a line the writes fall on even and the reads on odd clocks
   // of the step count. The reads of the previous line run up to 40 clocks
   // into the next line, where the two streams may share a clock on one
   // macro; the write then waits one clock in the holding register.
@@ -80,10 +80,12 @@
     end
   end
 
-  // Read stream: word w of row r-4 is read at edge t+40 of column 2w, so
-  // its pixels leave the aligning register at t+42 and t+43, beside the
-  // second pass sums of the same centre
+  // Read stream: word w of row r-4 is read at edge t+39 of column 2w and
+  // captured at t+41, so its pixels leave the aligning register at t+42
+  // and t+43, beside the second pass sums of the same centre
   logic [1:0] delayed_step;
+  logic [1:0] step_stages [36];
+  logic [1:0] early_step;
 
   hdr_delay #(
     .WIDTH (2),
@@ -92,9 +94,12 @@
     .clk      (clk),
     .rst_n    (rst_n),
     .data_in  ({step_first, step_pixel}),
-    .data_out (delayed_step)
+    .data_out (delayed_step),
+    .stages   (step_stages)
   );
 
+  assign early_step = step_stages[34];
+
   logic       first_q;
   logic       odd_q;
   logic       column_odd;
@@ -122,19 +127,28 @@
     end
   end
 
-  // read every even column
-  assign column_odd = !delayed_step[1] && !odd_q;
-  assign read_now   = delayed_step[0] && !column_odd;
+  // Read every even column, a clock ahead of the aligning control, from the
+  // delay line's previous stage
+  logic early_odd_q;
+  logic early_column_odd;
+
+  assign column_odd       = !delayed_step[1] && !odd_q;
+  assign early_column_odd = !early_step[1] && !early_odd_q;
+  assign read_now         = early_step[0] && !early_column_odd;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       odd_q       <= 1'b0;
+      early_odd_q <= 1'b0;
       read_q      <= 1'b0;
       odd_delay_q <= '0;
     end else begin
       if (delayed_step[0]) begin
         odd_q <= column_odd;
       end
+      if (early_step[0]) begin
+        early_odd_q <= early_column_odd;
+      end
       read_q      <= read_now && read_row_q;
       odd_delay_q <= {odd_delay_q[1:0], column_odd};
     end
@@ -142,15 +156,14 @@
 
   always_ff @(posedge clk) begin
     if (read_now) begin
-      read_address_q <= delayed_step[1] ? slot_base(read_slot_q) : read_address_q + 11'd1;
+      read_address_q <= early_step[1] ? slot_base(read_slot_q) : read_address_q + 11'd1;
     end
   end
 
-  // two store macros
+  // two store macros and their capture rows
   logic [1:0]  store_read;
   logic [1:0]  store_write;
-  logic [63:0] read_data [2];
-  logic [47:0] capture_q [2];
+  logic [63:0] capture_q [2];
 
   for (genvar m = 0; m < 2; m++) begin : g_store
     logic [9:0] address;
@@ -162,22 +175,24 @@
     if (m == 0) begin : g_0
       hdr_sram_1024x64 u_store_0 (
         .clk        (clk),
+        .rst_n      (rst_n),
         .enable     (store_read[m] || store_write[m]),
         .write      (store_write[m]),
         .read       (store_read[m]),
         .address    (address),
         .write_data ({16'd0, candidate_data}),
-        .read_data  (read_data[m])
+        .read_data  (capture_q[m])
       );
     end else begin : g_1
       hdr_sram_1024x64 u_store_1 (
         .clk        (clk),
+        .rst_n      (rst_n),
         .enable     (store_read[m] || store_write[m]),
         .write      (store_write[m]),
         .read       (store_read[m]),
         .address    (address),
         .write_data ({16'd0, candidate_data}),
-        .read_data  (read_data[m])
+        .read_data  (capture_q[m])
       );
     end
 
@@ -188,11 +203,6 @@
           else $error("exposure store %0d: read and write in one clock", m);
       end
     end
-
-    // Capture the used bits of the macro output directly
-    always_ff @(posedge clk) begin
-      capture_q[m] <= read_data[m][47:0];
-    end
   end
 
   // A write request may never meet a pending one
@@ -206,10 +216,12 @@
   // Align the word to its two columns
   logic capture_macro_q;
   logic read_macro_q;
+  logic wait_macro_q;
 
   always_ff @(posedge clk) begin
     read_macro_q    <= read_address_q[10];
-    capture_macro_q <= read_macro_q;
+    wait_macro_q    <= read_macro_q;
+    capture_macro_q <= wait_macro_q;
   end
 
   logic [23:0] capture_word;
--- rtl/hdr_first_pass.sv
+++ rtl/hdr_first_pass.sv
@@ -47,9 +47,12 @@
   control_t    control_q [3:14];
   control_t    control_in;
   logic [10:0] column_q;
+  logic [10:0] column_plus_q;
   logic [10:0] column_next;
 
-  assign column_next = step_first ? 11'd0 : column_q + 11'd1;
+  // The next column is kept in a register, because the SRAM reads take it in
+  // the clock of the step.
+  assign column_next = step_first ? 11'd0 : column_plus_q;
 
   always_comb begin
     control_in.step   = step;
@@ -61,13 +64,15 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      column_q <= '0;
+      column_q      <= '0;
+      column_plus_q <= 11'd1;
       for (int e = 3; e <= 14; e++) begin
         control_q[e] <= '0;
       end
     end else begin
       if (step) begin
-        column_q <= column_next;
+        column_q      <= column_next;
+        column_plus_q <= column_next + 11'd1;
       end
       control_q[3] <= control_in;
       for (int e = 4; e <= 14; e++) begin
@@ -97,33 +102,29 @@
 
   always_ff @(posedge clk) begin
     if (control_q[3].first) begin
-      select_q        <= row_select;
       write_buffer_q  <= write_buffer;
       centre_buffer_q <= centre_buffer;
     end
   end
 
-  // Read all four buffers at every even column, four clocks ahead of the
-  // weight unit's output for that column
-  logic       read_q;
-  logic [9:0] read_address_q;
-
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      read_q <= 1'b0;
-    end else begin
-      read_q <= step_pixel && !column_next[0];
-    end
-  end
-
+  // Frame control forms the window selects over two clocks
   always_ff @(posedge clk) begin
-    if (step_pixel && !column_next[0]) begin
-      read_address_q <= column_next[10:1];
+    if (control_q[4].first) begin
+      select_q <= row_select;
     end
   end
 
-  // Write the new row two pixels a word, five clocks after the read of the
-  // same word, so the old row is read before it is overwritten
+  // Read all four buffers at every even column, in the clock of its step,
+  // so that the capture row loads two clocks later
+  logic       read_now;
+  logic [9:0] read_address;
+
+  assign read_now     = step_pixel && !column_next[0];
+  assign read_address = column_next[10:1];
+
+  // Write the new row two pixels a word, seven clocks after the read of the
+  // same word, so the old row is read before it is overwritten. Writes fall
+  // between the reads.
   logic [31:0] even_pixel_q;
   logic [63:0] write_data_q;
   logic [9:0]  write_address_q;
@@ -156,82 +157,99 @@
     end
   end
 
-  // line buffers
-  logic [63:0] read_data [4];
+  // Delay the write by one clock
+  logic [63:0] write_data_late_q;
+  logic [9:0]  write_address_late_q;
+  logic [3:0]  write_late_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      write_late_q <= '0;
+    end else begin
+      write_late_q <= write_q;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    write_data_late_q    <= write_data_q;
+    write_address_late_q <= write_address_q;
+  end
+
+  // line buffers and their capture rows
   logic [63:0] capture_q [4];
   logic [31:0] aligned_q [4];
 
   for (genvar b = 0; b < 4; b++) begin : g_buffer
     logic [9:0] address;
 
-    assign address = write_q[b] ? write_address_q : read_address_q;
+    assign address = write_late_q[b] ? write_address_late_q : read_address;
 
     if (b == 0) begin : g_0
       hdr_sram_1024x64 u_line_buf_0 (
         .clk        (clk),
-        .enable     (read_q || write_q[b]),
-        .write      (write_q[b]),
-        .read       (read_q),
+        .rst_n      (rst_n),
+        .enable     (read_now || write_late_q[b]),
+        .write      (write_late_q[b]),
+        .read       (read_now),
         .address    (address),
-        .write_data (write_data_q),
-        .read_data  (read_data[b])
+        .write_data (write_data_late_q),
+        .read_data  (capture_q[b])
       );
     end else if (b == 1) begin : g_1
       hdr_sram_1024x64 u_line_buf_1 (
         .clk        (clk),
-        .enable     (read_q || write_q[b]),
-        .write      (write_q[b]),
-        .read       (read_q),
+        .rst_n      (rst_n),
+        .enable     (read_now || write_late_q[b]),
+        .write      (write_late_q[b]),
+        .read       (read_now),
         .address    (address),
-        .write_data (write_data_q),
-        .read_data  (read_data[b])
+        .write_data (write_data_late_q),
+        .read_data  (capture_q[b])
       );
     end else if (b == 2) begin : g_2
       hdr_sram_1024x64 u_line_buf_2 (
         .clk        (clk),
-        .enable     (read_q || write_q[b]),
-        .write      (write_q[b]),
-        .read       (read_q),
+        .rst_n      (rst_n),
+        .enable     (read_now || write_late_q[b]),
+        .write      (write_late_q[b]),
+        .read       (read_now),
         .address    (address),
-        .write_data (write_data_q),
-        .read_data  (read_data[b])
+        .write_data (write_data_late_q),
+        .read_data  (capture_q[b])
       );
     end else begin : g_3
       hdr_sram_1024x64 u_line_buf_3 (
         .clk        (clk),
-        .enable     (read_q || write_q[b]),
-        .write      (write_q[b]),
-        .read       (read_q),
+        .rst_n      (rst_n),
+        .enable     (read_now || write_late_q[b]),
+        .write      (write_late_q[b]),
+        .read       (read_now),
         .address    (address),
-        .write_data (write_data_q),
-        .read_data  (read_data[b])
+        .write_data (write_data_late_q),
+        .read_data  (capture_q[b])
       );
     end
 
-    // Capture the macro output directly; it holds between reads
-    always_ff @(posedge clk) begin
-      capture_q[b] <= read_data[b];
-    end
-
     // pick the pixel of the column
     always_ff @(posedge clk) begin
       aligned_q[b] <= control_q[5].odd ? capture_q[b][63:32] : capture_q[b][31:0];
     end
   end
 
-  // Hand the centre row to the exposure delay as it leaves the buffer
+  // Hand the centre row to the exposure delay a clock after the capture, so
+  // that its writes fall between the exposure delay's reads
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       centre_write <= 1'b0;
       centre_first <= 1'b0;
     end else begin
-      centre_write <= centre_valid_q && control_q[5].pixel && !control_q[5].odd;
-      centre_first <= centre_valid_q && control_q[5].first;
+      centre_write <= centre_valid_q && control_q[6].pixel && !control_q[6].odd;
+      centre_first <= centre_valid_q && control_q[6].first;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (control_q[5].pixel && !control_q[5].odd) begin
+    if (control_q[6].pixel && !control_q[6].odd) begin
       centre_word <= {capture_q[centre_buffer_q][63:40], capture_q[centre_buffer_q][31:8]};
     end
   end
--- rtl/hdr_frame_ctrl.sv
+++ rtl/hdr_frame_ctrl.sv
@@ -274,7 +274,7 @@
   assign step_first = step_first_q;
   assign step_pixel = step_pixel_q;
 
-  // Derive the per-line selects one clock after the line start. Window
+  // Derive the per-line selects after the line start. Window
   // position j of the first pass takes row r-4+j and of the second pass
   // coefficient row r-6+j, both clamped to the frame; rows still in the
   // pipeline's input come from the new stream, the others from buffer
@@ -287,31 +287,67 @@
   assign last_row    = signed'({2'b00, height_q}) - 14'sd1;
   assign centre_real = (row_q >= 12'd2) && !(flush_line_q && (row_q > height_q + 12'd1));
 
-  function automatic logic [2:0] window_select(input logic signed [13:0] target,
-                                               input logic signed [13:0] newest,
-                                               input logic newest_real,
-                                               input logic bottom_known,
-                                               input logic signed [13:0] bottom);
+  // A window row is clamped to the frame and then taken from the new stream
+  // if it is the newest row, else from its buffer
+  function automatic logic signed [12:0] window_row(input logic signed [13:0] target,
+                                                    input logic bottom_known,
+                                                    input logic signed [13:0] bottom);
     logic signed [13:0] clamped;
     clamped = (target < 14'sd0) ? 14'sd0 : target;
     if (bottom_known && (clamped > bottom)) begin
       clamped = bottom;
     end
-    if (newest_real && (clamped == newest)) begin
+    window_row = clamped[12:0];
+  endfunction
+
+  function automatic logic [2:0] window_select(input logic signed [12:0] row,
+                                               input logic signed [13:0] newest,
+                                               input logic newest_real);
+    if (newest_real && (14'(row) == newest)) begin
       window_select = 3'd4;
     end else begin
-      window_select = {1'b0, clamped[1:0]};
+      window_select = {1'b0, row[1:0]};
     end
   endfunction
 
+  // Form the selects over two clocks: clamp the rows in the first clock after
+  // the line start and match them with the newest row in the second
+  logic signed [12:0] first_row_q [5];
+  logic signed [12:0] second_row_q [5];
+  logic               first_newest_real_q;
+  logic               second_newest_real_q;
+  logic               select_load_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      select_load_q <= 1'b0;
+    end else begin
+      select_load_q <= step_first_q;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (step_first_q) begin
       for (int j = 0; j < 5; j++) begin
-        first_select[j]  <= window_select(row_signed - 14'sd4 + 14'(j), row_signed,
-                                          !flush_line_q, flush_line_q, last_row);
-        second_select[j] <= window_select(row_signed - 14'sd6 + 14'(j), row_signed - 14'sd2,
-                                          centre_real, flush_line_q, last_row);
+        first_row_q[j]  <= window_row(row_signed - 14'sd4 + 14'(j), flush_line_q, last_row);
+        second_row_q[j] <= window_row(row_signed - 14'sd6 + 14'(j), flush_line_q, last_row);
       end
+      first_newest_real_q  <= !flush_line_q;
+      second_newest_real_q <= centre_real;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (select_load_q) begin
+      for (int j = 0; j < 5; j++) begin
+        first_select[j]  <= window_select(first_row_q[j], row_signed, first_newest_real_q);
+        second_select[j] <= window_select(second_row_q[j], row_signed - 14'sd2, second_newest_real_q);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (step_first_q) begin
       first_write_buffer  <= row_q[1:0];
       centre_buffer       <= row_q[1:0] - 2'd2;
       second_write_buffer <= row_q[1:0] - 2'd2;
--- rtl/hdr_running_sum.sv
+++ rtl/hdr_running_sum.sv
@@ -12,40 +12,27 @@
 
   logic [WIDTH-1:0] sum_q;
   logic [WIDTH-1:0] history_q [5];
-  logic [WIDTH-1:0] operand_a;
-  logic [WIDTH-1:0] operand_b;
-  logic [WIDTH-1:0] operand_c;
-  logic             carry_in;
   logic [WIDTH-1:0] save_sum;
   logic [WIDTH-1:0] save_carry;
+  logic [WIDTH-1:0] running;
+  logic [WIDTH-1:0] first_sum;
 
-  // Load five copies of the first column at a line start, which is the
-  // window two columns left of the edge. Otherwise add the entering column
-  // and subtract the one five steps back (two's complement, carry in 1).
-  always_comb begin
-    if (first) begin
-      operand_a = {column[WIDTH-3:0], 2'b00};
-      operand_b = column;
-      operand_c = '0;
-      carry_in  = 1'b0;
-    end else begin
-      operand_a = sum_q;
-      operand_b = column;
-      operand_c = ~history_q[4];
-      carry_in  = 1'b1;
-    end
-  end
+  // Add the entering column and subtract the one five steps back (two's
+  // complement, carry in 1) in carry-save form, then propagate
+  assign save_sum   = sum_q ^ column ^ ~history_q[4];
+  assign save_carry = {(sum_q[WIDTH-2:0] & column[WIDTH-2:0])
+                       | (sum_q[WIDTH-2:0] & ~history_q[4][WIDTH-2:0])
+                       | (column[WIDTH-2:0] & ~history_q[4][WIDTH-2:0]), 1'b1};
+  assign running    = save_sum + save_carry;
 
-  // carry-save stage
-  assign save_sum   = operand_a ^ operand_b ^ operand_c;
-  assign save_carry = {(operand_a[WIDTH-2:0] & operand_b[WIDTH-2:0])
-                       | (operand_a[WIDTH-2:0] & operand_c[WIDTH-2:0])
-                       | (operand_b[WIDTH-2:0] & operand_c[WIDTH-2:0]), carry_in};
+  // Five copies of the first column at a line start, which is the window two
+  // columns left of the edge. The line-start bit selects after both adds,
+  // so its fan-out does not delay them.
+  assign first_sum = {column[WIDTH-3:0], 2'b00} + column;
 
-  // carry-propagate add and column history
   always_ff @(posedge clk) begin
     if (step) begin
-      sum_q <= save_sum + save_carry;
+      sum_q <= first ? first_sum : running;
       history_q[0] <= column;
       for (int i = 1; i < 5; i++) begin
         history_q[i] <= first ? column : history_q[i-1];
--- rtl/hdr_second_pass.sv
+++ rtl/hdr_second_pass.sv
@@ -111,26 +111,38 @@
     end
   end
 
-  // Read all four buffers at every even column
-  logic       read_q;
-  logic [9:0] read_address_q;
+  // Read all four buffers at every even column, a clock ahead of the step
+  // control, so that the capture row loads two clocks after the read. The
+  // read side counts its own columns from the delay line's previous stage.
+  logic [2:0]  early_step;
+  logic [10:0] read_column_q;
+  logic [10:0] read_column_next;
+  logic        read_q;
+  logic [9:0]  read_address_q;
+
+  assign early_step       = step_stages[26];
+  assign read_column_next = early_step[1] ? 11'd0 : read_column_q + 11'd1;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      read_q <= 1'b0;
+      read_column_q <= '0;
+      read_q        <= 1'b0;
     end else begin
-      read_q <= delayed_step[0] && !column_next[0];
+      if (early_step[2]) begin
+        read_column_q <= read_column_next;
+      end
+      read_q <= early_step[0] && !read_column_next[0];
     end
   end
 
   always_ff @(posedge clk) begin
-    if (delayed_step[0] && !column_next[0]) begin
-      read_address_q <= column_next[10:1];
+    if (early_step[0] && !read_column_next[0]) begin
+      read_address_q <= read_column_next[10:1];
     end
   end
 
-  // Write the new coefficient row two words at a time, five clocks after
-  // the read of the same address
+  // Write the new coefficient row two words at a time, seven clocks after
+  // the read of the same address. Writes fall between the reads.
   logic [15:0] even_word_q;
   logic [31:0] write_data_q;
   logic [9:0]  write_address_q;
@@ -163,63 +175,79 @@
     end
   end
 
-  // line buffers
-  logic [31:0] read_data [4];
+  // Delay the write by one clock
+  logic [31:0] write_data_late_q;
+  logic [9:0]  write_address_late_q;
+  logic [3:0]  write_late_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      write_late_q <= '0;
+    end else begin
+      write_late_q <= write_q;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    write_data_late_q    <= write_data_q;
+    write_address_late_q <= write_address_q;
+  end
+
+  // line buffers and their capture rows
   logic [31:0] capture_q [4];
   logic [15:0] aligned_q [4];
 
   for (genvar b = 0; b < 4; b++) begin : g_buffer
     logic [9:0] address;
 
-    assign address = write_q[b] ? write_address_q : read_address_q;
+    assign address = write_late_q[b] ? write_address_late_q : read_address_q;
 
     if (b == 0) begin : g_0
       hdr_sram_1024x32 u_line_buf_0 (
         .clk        (clk),
-        .enable     (read_q || write_q[b]),
-        .write      (write_q[b]),
+        .rst_n      (rst_n),
+        .enable     (read_q || write_late_q[b]),
+        .write      (write_late_q[b]),
         .read       (read_q),
         .address    (address),
-        .write_data (write_data_q),
-        .read_data  (read_data[b])
+        .write_data (write_data_late_q),
+        .read_data  (capture_q[b])
       );
     end else if (b == 1) begin : g_1
       hdr_sram_1024x32 u_line_buf_1 (
         .clk        (clk),
-        .enable     (read_q || write_q[b]),
-        .write      (write_q[b]),
+        .rst_n      (rst_n),
+        .enable     (read_q || write_late_q[b]),
+        .write      (write_late_q[b]),
         .read       (read_q),
         .address    (address),
-        .write_data (write_data_q),
-        .read_data  (read_data[b])
+        .write_data (write_data_late_q),
+        .read_data  (capture_q[b])
       );
     end else if (b == 2) begin : g_2
       hdr_sram_1024x32 u_line_buf_2 (
         .clk        (clk),
-        .enable     (read_q || write_q[b]),
-        .write      (write_q[b]),
+        .rst_n      (rst_n),
+        .enable     (read_q || write_late_q[b]),
+        .write      (write_late_q[b]),
         .read       (read_q),
         .address    (address),
-        .write_data (write_data_q),
-        .read_data  (read_data[b])
+        .write_data (write_data_late_q),
+        .read_data  (capture_q[b])
       );
     end else begin : g_3
       hdr_sram_1024x32 u_line_buf_3 (
         .clk        (clk),
-        .enable     (read_q || write_q[b]),
-        .write      (write_q[b]),
+        .rst_n      (rst_n),
+        .enable     (read_q || write_late_q[b]),
+        .write      (write_late_q[b]),
         .read       (read_q),
         .address    (address),
-        .write_data (write_data_q),
-        .read_data  (read_data[b])
+        .write_data (write_data_late_q),
+        .read_data  (capture_q[b])
       );
     end
 
-    // Capture the macro output directly; it holds between reads
-    always_ff @(posedge clk) begin
-      capture_q[b] <= read_data[b];
-    end
-
     always_ff @(posedge clk) begin
       aligned_q[b] <= control_q[33].odd ? capture_q[b][31:16] : capture_q[b][15:0];
     end
--- rtl/hdr_sram_1024x32.sv
+++ rtl/hdr_sram_1024x32.sv
@@ -1,7 +1,8 @@
-// Line memory 1024 x 32
+// Line memory 1024 x 32 with its capture row
 
 module hdr_sram_1024x32 (
   input  logic        clk,
+  input  logic        rst_n,
   input  logic        enable,
   input  logic        write,
   input  logic        read,
@@ -10,6 +11,8 @@
   output logic [31:0] read_data
 );
 
+  logic [31:0] macro_data;
+
   RM_IHPSG13_1P_1024x32_c2_bm_bist u_sram (
     .A_CLK       (clk),
     .A_MEN       (enable),
@@ -18,7 +21,7 @@
     .A_ADDR      (address),
     .A_DIN       (write_data),
     .A_DLY       (1'b1),
-    .A_DOUT      (read_data),
+    .A_DOUT      (macro_data),
     .A_BM        ({32{1'b1}}),
     .A_BIST_CLK  (1'b0),
     .A_BIST_EN   (1'b0),
@@ -30,4 +33,40 @@
     .A_BIST_BM   (32'd0)
   );
 
+  // The macro's output settles just under a clock after the read edge, so
+  // the row captures it two clocks after the read. The constraints give
+  // these paths two clocks; the assertions below keep that true.
+  logic read_q;
+  logic capture_load_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_q    <= 1'b0;
+      capture_load_q <= 1'b0;
+    end else begin
+      read_q    <= enable && read;
+      capture_load_q <= read_q;
+    end
+  end
+
+  logic [31:0] capture_row_q;
+
+  always_ff @(posedge clk) begin
+    if (capture_load_q) begin
+      capture_row_q <= macro_data;
+    end
+  end
+
+  assign read_data = capture_row_q;
+
+  // Check the two-clock read
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
+      assert (!(enable && read && read_q))
+        else $error("%m: read in the clock after a read");
+      assert (!(enable && read && write))
+        else $error("%m: read and write in one clock");
+    end
+  end
+
 endmodule
--- rtl/hdr_sram_1024x64.sv
+++ rtl/hdr_sram_1024x64.sv
@@ -1,7 +1,8 @@
-// Line memory 1024 x 64
+// Line memory 1024 x 64 with its capture row
 
 module hdr_sram_1024x64 (
   input  logic        clk,
+  input  logic        rst_n,
   input  logic        enable,
   input  logic        write,
   input  logic        read,
@@ -10,6 +11,8 @@
   output logic [63:0] read_data
 );
 
+  logic [63:0] macro_data;
+
   RM_IHPSG13_1P_1024x64_c2_bm_bist u_sram (
     .A_CLK       (clk),
     .A_MEN       (enable),
@@ -18,7 +21,7 @@
     .A_ADDR      (address),
     .A_DIN       (write_data),
     .A_DLY       (1'b1),
-    .A_DOUT      (read_data),
+    .A_DOUT      (macro_data),
     .A_BM        ({64{1'b1}}),
     .A_BIST_CLK  (1'b0),
     .A_BIST_EN   (1'b0),
@@ -30,4 +33,40 @@
     .A_BIST_BM   (64'd0)
   );
 
+  // The macro's output settles just under a clock after the read edge, so
+  // the row captures it two clocks after the read. The constraints give
+  // these paths two clocks; the assertions below keep that true.
+  logic read_q;
+  logic capture_load_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_q    <= 1'b0;
+      capture_load_q <= 1'b0;
+    end else begin
+      read_q    <= enable && read;
+      capture_load_q <= read_q;
+    end
+  end
+
+  logic [63:0] capture_row_q;
+
+  always_ff @(posedge clk) begin
+    if (capture_load_q) begin
+      capture_row_q <= macro_data;
+    end
+  end
+
+  assign read_data = capture_row_q;
+
+  // Check the two-clock read
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
+      assert (!(enable && read && read_q))
+        else $error("%m: read in the clock after a read");
+      assert (!(enable && read && write))
+        else $error("%m: read and write in one clock");
+    end
+  end
+
 endmodule
