--- tb/README.rst
+++ tb/README.rst
@@ -4,7 +4,9 @@
 
 The testbench ``erft_hdr_tb`` drives one ``erft_hdr`` instance, named ``dut``,
 with default parameters. It plays the pixel source on ``clk`` and an AHB-Lite
-master on ``hclk``, and it judges the design only at its ports.
+master on ``hclk``, and it judges the design only at its ports. This version
+checks revision B0, which adds ``SLOPE_SAT`` in ``STATUS`` bit 8 and stops the
+coefficient and second-pass clocks in horizontal blanking.
 
 How it checks
 =============
@@ -39,6 +41,28 @@
 required nor allowed must be clear, and the set bits are then cleared with a
 W1C write and read back as 0.
 
+Slope saturation
+----------------
+
+For each frame the reference also finds the first window, in raster order,
+whose slope clamps. Only windows centred on a pixel of the frame count. That
+coefficient is formed after the window's last pixel ``(x+2, y+2)`` is sampled
+and before output pixel ``(x-2, y-2)``, which uses it, leaves the block, so
+``SLOPE_SAT`` may rise anywhere in those 48 clocks. An accepted ``in_sof``
+clears the bit within 16 clocks, and ``rst_n`` clears it at once. A dropped or
+ignored frame start changes nothing. A frame lost in a core reset leaves the
+bit open until that reset.
+
+Every ``STATUS`` read is logged with the ``hclk`` edge that ends its data phase
+and judged at the end of the run, when every frame is known. A change counts
+for a read that ends at least three ``hclk`` edges after the next ``clk``
+edge, which is the synchronizer's delay of 2 ``hclk`` + 1 ``clk`` before the
+data phase. A read that ends inside a change's window may return either value.
+A read whose address phase is in the first ``hclk`` cycle after ``hresetn``
+rises must return 0. The other ``STATUS`` checks see bit 8 masked. Where a
+run needs the bit settled at a given value, it says so, and the bench fails
+if the reference leaves that read open.
+
 Every input changes on a falling edge, so the design and the bench sample it
 on the same rising edge. The bench runs in Verilator 5.046 with
 ``--binary --timing``.
@@ -83,16 +107,25 @@
        the shortest vertical blanking, then an idle tail; prints the
        throughput and the power windows
    * - ``blanking``
-     - 5-line frames with 16, 17, 18 and 120 clocks of horizontal blanking,
-       every pixel's value and clock
+     - 5-line frames with 16, 17 and 18 clocks of horizontal blanking, and a
+       5-line frame with 47, 48, 49, 120 and 120 clocks after its lines, on
+       both sides of the point where B0 stops the coefficient and second-pass
+       clocks (its flush lines start 1,400 clocks apart); every pixel's value
+       and clock
    * - ``slope_clamp``
      - saturation and motion bands with ``EPS`` 1; the reference must see the
-       slope clamp on both sides and the design must match it
+       slope clamp on both sides and the design must match it. ``SLOPE_SAT``
+       reads 0 in line 1 and 1 in line 5 and after ``out_eof``, and a write of
+       1 to bit 8 leaves it. At ``EPS`` 14000 a frame that clamps in exactly
+       one window, centred on ``(102, 0)``, clears the bit at its start and
+       sets it between lines 1 and 3. A frame whose only clamping windows are
+       centred beyond its four edges clears it and leaves it at 0
    * - ``commit_idle``
      - a commit while the root clock gate is closed applies to the next frame
        (ratio and noise table), a commit inside a frame applies only to the
-       following one, a set with ``ENABLE`` 0 drops the frame, and of two
-       overlapping commits the later one applies
+       following one, a set with ``ENABLE`` 0 drops the frame and leaves
+       ``SLOPE_SAT`` at 1, and of two overlapping commits the later one
+       applies
    * - ``bank_reset``
      - ``hresetn`` alone inside a frame, after a finished commit and 0 to 4
        ``hclk`` cycles after a ``COMMIT`` write; each following frame uses one
@@ -100,23 +133,29 @@
    * - ``framing``
      - a missing ``in_eof`` with ``FRAME_LINES`` 3 (``EOF_ERR``), an early
        ``in_sof`` (``SOF_ERR``, ``DROP_ERR``), a frame start in the flush
-       (``DROP_ERR``), and a frame with a gap in ``in_valid``, misplaced
+       (``DROP_ERR``) that leaves ``SLOPE_SAT`` at 1, and a frame with a gap
+       in ``in_valid``, misplaced
        ``in_eol``, ``in_eof`` and ``in_sof`` and pixels in the blanking
        (``LINE_ERR`` alone, pixels still exact)
    * - ``resets``
-     - one event of each kind, then ``rst_n`` alone inside a frame (no status
-       bit); a frame start in the first clock after ``rst_n`` rises; the next
-       frame uses the committed set, not the later uncommitted writes; one
-       event of three kinds, then ``hresetn`` alone inside a frame with an AHB write and read
-       in the first ``hclk`` cycle after it rises (no status bit); a core
-       reset after that loads the reset values
+     - one event of each kind, then ``rst_n`` alone between frames with
+       ``SLOPE_SAT`` and bits 3:0 set, and a read in the first ``hclk``
+       cycle after it rises (bit 8 reads 0, bits 3:0 are kept); ``rst_n``
+       alone inside a frame (no status bit); a frame start in the first clock
+       after ``rst_n`` rises; the next frame uses the committed set, not the
+       later uncommitted writes; ``hresetn`` alone with ``SLOPE_SAT`` set and
+       ``STATUS`` read in the first ``hclk`` cycle after it rises (0) and
+       then again (1); one event of three kinds, then ``hresetn`` alone
+       inside a frame with an AHB write and read in the first ``hclk`` cycle
+       after it rises (no status bit); a core reset after that loads the
+       reset values
    * - ``ahb``
      - reset values, word, halfword and byte writes on every lane, reads of
        every size, the two-cycle ERROR for unmapped, oversized and misaligned
        transfers (which change nothing), a read in the data phase of a write,
-       IDLE, BUSY, unselected and ``ahb_hready``-low transfers, W1C, bit 8,
-       ``INFO``, ``COMMIT``, transfers during ``hresetn``, and ``ahb_hrdata``
-       at 0 outside read data phases (checked in every run)
+       IDLE, BUSY, unselected and ``ahb_hready``-low transfers, W1C, a write
+       of 1 to bit 8, ``INFO``, ``COMMIT``, transfers during ``hresetn``, and
+       ``ahb_hrdata`` at 0 outside read data phases (checked in every run)
    * - ``events``
      - 33 single-clock line errors in one frame, each at a new ``hclk`` phase
        (the ``hclk`` low phase is stretched by a random fraction of a period
@@ -134,7 +173,9 @@
 
 Every run prints ``FIGURE latency_clocks``, the largest difference between an
 output pixel's clock and the start of input line ``y + 4`` plus ``x``, which
-is 52 for a design that meets the plan, and ``FIGURE cycles``. The workload
+is 52 for a design that meets the plan, and ``FIGURE cycles``. It also prints
+how many ``STATUS`` reads it judged for ``SLOPE_SAT``, how many read 1 and how
+many fell where either value is allowed. The workload
 run also prints ``FIGURE pixels_per_clock``, the smallest over its frames of
 the output pixels divided by the clocks from the first to the last output
 pixel of the frame, both included. It marks the power windows in ns:
@@ -146,8 +187,11 @@
 Results
 =======
 
-These results come from ``tb/run.sh`` against the RTL listed in
-``rtl/files.f`` with ``GUIDE_BITS`` 9, at a ``clk`` period of 9.433 ns.
+These results come from ``tb/run.sh`` in a copy of the project with the B0
+patches of ``rtl/`` and ``tb/`` applied, so ``rtl/files.f`` lists the B0 RTL,
+with ``GUIDE_BITS`` 9, at a ``clk`` period of 9.433 ns. The last column gives
+the ``STATUS`` reads judged for ``SLOPE_SAT``, with those that read 1 in
+parentheses.
 
 .. list-table::
    :header-rows: 1
@@ -156,59 +200,80 @@
      - Verdict
      - Clocks
      - Wall time (s)
+     - ``STATUS`` reads
    * - ``+test=workload +seed=1``
      - pass
      - 49,256
-     - 0.9
+     - 1.3
+     - 1 (1)
    * - ``+test=blanking +seed=2``
      - pass
-     - 48,233
-     - 1.0
+     - 47,869
+     - 1.2
+     - 1 (1)
    * - ``+test=slope_clamp +seed=3``
      - pass
-     - 13,349
-     - 0.2
+     - 33,059
+     - 0.8
+     - 12 (7)
    * - ``+test=commit_idle +seed=4``
      - pass
-     - 36,832
-     - 0.6
+     - 36,837
+     - 0.7
+     - 2 (1)
    * - ``+test=bank_reset +seed=5``
      - pass
      - 29,245
      - 0.8
+     - 1 (0)
    * - ``+test=framing +seed=6``
      - pass
      - 26,520
      - 0.5
+     - 8 (6)
    * - ``+test=resets +seed=7``
      - pass
-     - 43,293
-     - 1.2
+     - 43,324
+     - 1.0
+     - 11 (5)
    * - ``+test=ahb +seed=8``
      - pass
      - 9,671
      - 0.1
+     - 9 (0)
    * - ``+test=events +seed=9``
      - pass
      - 15,826
-     - 0.5
+     - 0.6
+     - 110 (81)
    * - ``+test=scenes +seed=10``
      - pass
      - 62,690
-     - 2.2
+     - 1.7
+     - 1 (0)
    * - ``+test=tiny_frames +seed=11``
      - pass
-     - 60,690
-     - 0.9
-
-The eleven runs take 9.2 s together. The workload run reports
-``pixels_per_clock`` 0.98918 and every run reports ``latency_clocks`` 52. The
-same eleven runs also passed with seeds 21 to 25, and six of them with
-``clk`` periods of 7.1, 14.0 and 30.0 ns.
+     - 69,053
+     - 1.4
+     - 3 (1)
+
+The eleven runs take 10.4 s together on a loaded machine, where the A0 bench
+on the A0 RTL took 9.7 s. Most of the difference is the two frames added to
+``slope_clamp``. The workload run reports ``pixels_per_clock`` 0.98918 and
+every run reports ``latency_clocks`` 52. No read fell where either value of
+``SLOPE_SAT`` is allowed. The same eleven runs also passed with seeds 21 to
+25, and with ``clk`` periods of 7.1, 14.0 and 30.0 ns.
+
+The bench was also run against eight changes of the B0 RTL, each of which
+failed at least one run: the clamp without its row or column qualifier or
+without both, no clear at a frame start, a clear at a dropped frame start,
+no core reset of the sticky bit, no ``hresetn`` reset of its synchronizer, and
+bit 8 read without the synchronizer.
 
 A build with Verilator's ``--coverage-line`` reached 836 of the 838 lines that
-Verilator instruments in ``rtl/`` (99.8%) over the same eleven runs. This is a
-guide only, because sign-off measures coverage with its own rules.
+Verilator instruments in ``rtl/`` (99.8%) over the A0 runs on the A0 RTL. It
+has not been repeated for B0. This is a guide only, because sign-off measures
+coverage with its own rules.
 
 Self-test
 =========
@@ -274,6 +339,20 @@
      - ``SOF_ERR`` forced in ``STATUS`` reads
      - ``framing``
      - ``missing in_eof: STATUS bit 1 set without its event``
+   * - 13
+     - ``SLOPE_SAT`` masked in ``STATUS`` reads
+     - ``slope_clamp``
+     - ``STATUS read at clock 6729 (line 5 of the band frame): SLOPE_SAT 0,
+       expected 1``
+   * - 14
+     - ``SLOPE_SAT`` forced in ``STATUS`` reads
+     - ``slope_clamp``
+     - ``STATUS read at clock 1545 (line 1 of the band frame): SLOPE_SAT 1,
+       expected 0``
+
+The A0 RTL, which reads bit 8 as 0, also fails ``slope_clamp`` with this
+bench, first with ``STATUS read at clock 6728 (line 5 of the band frame):
+SLOPE_SAT 0, expected 1``.
 
 The reference model was also compared alone with the scene files: it matches
 all 40,960 merged pixels at ``GUIDE_BITS`` 9, and it matched the earlier files
@@ -302,3 +381,8 @@
 * A register-bank reset during a transfer's data phase is not exercised.
 * No frame is longer than 8 lines, and ``FRAME_LINES`` ends a frame only at 2
   and 3 lines, so the high bits of the line counters are not exercised.
+* ``SLOPE_SAT`` is checked within windows of 48 clocks for a set and 16 for a
+  clear, because the ports do not fix the clock of either. A clamp that comes
+  only after an earlier one in the same frame cannot be seen at the ports.
+* ``rst_n`` or ``hresetn`` with a ``STATUS`` read in its data phase, and an
+  ``in_sof`` in the same clock as a clamp, are not exercised.
--- tb/erft_hdr_corrupt.sv
+++ tb/erft_hdr_corrupt.sv
@@ -74,6 +74,8 @@
       9: if (c_rd_status) ahb_hrdata = r_hrdata & ~32'h4;
       10: out_eol = r_valid && (r_eol || outs % 1280 == 1278);
       12: if (c_rd_status) ahb_hrdata = r_hrdata | 32'h2;
+      13: if (c_rd_status) ahb_hrdata = r_hrdata & ~32'h100;
+      14: if (c_rd_status) ahb_hrdata = r_hrdata | 32'h100;
       default: ;
     endcase
   end
--- tb/erft_hdr_tb.sv
+++ tb/erft_hdr_tb.sv
@@ -21,6 +21,7 @@
   localparam int SOF_ERR = 1;
   localparam int EOF_ERR = 2;
   localparam int DROP_ERR = 3;
+  localparam int SLOPE_SAT = 8;
 
   // scenes
   localparam int NATURAL = 0;
@@ -29,6 +30,8 @@
   localparam int MIXED = 3;
   localparam int GRADIENT = 4;
   localparam int FILE_SCENE = 5;
+  localparam int SPOTS = 6;
+  localparam int EDGE_SPOTS = 7;
 
   // line faults
   localparam int GAP = 0;
@@ -93,6 +96,125 @@
   bit checking = 0;
   bit [31:0] rng = 1;
 
+  // SLOPE_SAT model
+
+  localparam int SLOPE_CLEAR = 0;
+  localparam int SLOPE_SET = 1;
+  localparam int SLOPE_UNKNOWN = 2;
+
+  // A window's clamp is judged after its last pixel (x+2, y+2) arrives and
+  // before output pixel (x-2, y-2), which uses it, leaves the block.
+  localparam int SET_WITHIN = LATENCY - 4;
+  localparam int CLEAR_WITHIN = 16;
+  // A change in the core reaches a read whose data phase ends three hclk
+  // edges later, through the two-stage synchronizer. A change in clock c
+  // counts from the clk edge after c.
+  localparam int SYNC_EDGES = 3;
+
+  typedef struct {
+    int kind;
+    int from;
+    int to;
+    int from_edge;
+    int to_edge;
+    string what;
+  } slope_change_t;
+
+  typedef struct {
+    int data_edge;
+    int rise;
+    int clock;
+    bit value;
+    int want;
+    string label;
+  } slope_read_t;
+
+  slope_change_t slope_changes[$];
+  slope_read_t slope_reads[$];
+  int slope_wants[$];
+  string slope_labels[$];
+  int hclk_edges = 0;
+  int hresetn_rise = 0;
+  int rst_n_fall = 0;
+  int clk_hedge[$] = '{0};
+
+  // Record that the core bit changes somewhere in clocks from to to. A change
+  // tied to an hclk edge count instead, such as a core reset, gives it in
+  // from_edge and to_edge.
+  function automatic void slope_change(int kind, int from, int to, string what, int from_edge = -1, int to_edge = -1);
+    slope_change_t c;
+    c.kind = kind;
+    c.from = from;
+    c.to = to;
+    c.from_edge = from_edge;
+    c.to_edge = to_edge;
+    c.what = what;
+    slope_changes.push_back(c);
+  endfunction
+
+  // hclk edges seen up to a clk edge
+  function automatic int hedge_at(int clock);
+    if (clock < 0) return 0;
+    if (clock >= clk_hedge.size()) return hclk_edges + 1000000;
+    return clk_hedge[clock];
+  endfunction
+
+  // Values a read may return: bit 0 allows 0, bit 1 allows 1. The
+  // synchronizer clears with hresetn, so a read whose address phase is in the
+  // first hclk cycle after the release returns 0.
+  function automatic bit [1:0] slope_allowed(slope_read_t r, const ref slope_change_t changes[$]);
+    bit [1:0] allowed = 2'b01;
+    if (r.data_edge <= r.rise + 2) return 2'b01;
+    foreach (changes[i]) begin
+      bit [1:0] value = changes[i].kind == SLOPE_SET ? 2'b10 : (changes[i].kind == SLOPE_CLEAR ? 2'b01 : 2'b11);
+      if (r.data_edge >= changes[i].to_edge) allowed = value;
+      else if (r.data_edge > changes[i].from_edge) allowed |= value;
+    end
+    return allowed;
+  endfunction
+
+  function automatic void log_slope_read(bit value);
+    slope_read_t r;
+    r.data_edge = hclk_edges;
+    r.rise = hresetn_rise;
+    r.clock = cycle;
+    r.value = value;
+    r.want = slope_wants.size() > 0 ? slope_wants.pop_front() : -1;
+    r.label = slope_labels.size() > 0 ? slope_labels.pop_front() : "";
+    slope_reads.push_back(r);
+  endfunction
+
+  function automatic string allowed_text(bit [1:0] allowed);
+    return allowed == 2'b11 ? "either value" : (allowed[1] ? "1" : "0");
+  endfunction
+
+  // Judge every STATUS read once all frames are known
+  task automatic check_slope_reads();
+    slope_change_t changes[$] = slope_changes;
+    int ones = 0;
+    int either = 0;
+    foreach (changes[i]) begin
+      if (changes[i].from_edge < 0) changes[i].from_edge = hedge_at(changes[i].from);
+      if (changes[i].to_edge < 0) changes[i].to_edge = hedge_at(changes[i].to + 1) + SYNC_EDGES;
+    end
+    changes.sort(c) with (c.from_edge);
+    foreach (slope_reads[i]) begin
+      slope_read_t r = slope_reads[i];
+      bit [1:0] allowed = slope_allowed(r, changes);
+      string name = r.label == "" ? "" : {" (", r.label, ")"};
+      if (!allowed[r.value])
+        fail($sformatf("STATUS read at clock %0d%s: SLOPE_SAT %0d, expected %s", r.clock, name, r.value,
+                       allowed_text(allowed)));
+      if (r.want >= 0 && allowed != (r.want ? 2'b10 : 2'b01))
+        fail($sformatf("bench: STATUS read at clock %0d%s must find SLOPE_SAT settled at %0d, the reference gives %s",
+                       r.clock, name, r.want, allowed_text(allowed)));
+      if (r.value) ones++;
+      if (allowed == 2'b11) either++;
+    end
+    $display("slope saturation: %0d STATUS reads checked, %0d with SLOPE_SAT 1, %0d where either value is allowed",
+             slope_reads.size(), ones, either);
+  endtask
+
   task automatic fail(string msg);
     errors++;
     if (errors <= 40) $display("ERROR [clock %0d, %0t]: %s", cycle, $realtime, msg);
@@ -235,6 +357,7 @@
     foreach (f.cand[c]) begin
       Result r = new;
       merge.run(f.lin, f.sin, f.height, f.cand[c], r.value);
+      r.first_clamp = merge.first_clamp;
       f.expect_out.push_back(r);
       if (c == 0) begin
         f.clamp_low = merge.clamp_low;
@@ -313,6 +436,7 @@
       return;
     end
     f = new(frame_count++);
+    slope_change(SLOPE_CLEAR, cycle + 1, cycle + CLEAR_WITHIN, $sformatf("frame %0d start", f.id));
     f.cand = cands;
     foreach (cands[i]) f.cand_ok.push_back(1);
     f.forbidden = forbidden;
@@ -380,6 +504,10 @@
         $display("  clock %0d: core reset", cycle);
         events_in_flight_optional();
         if (open_frame != null) $display("  clock %0d: frame %0d is lost in the reset", cycle, open_frame.id);
+        foreach (pending[i])
+          slope_change(SLOPE_UNKNOWN, pending[i].start[0] + 1, cycle, "frame lost in a core reset", -1,
+                       rst_n_fall + SYNC_EDGES);
+        slope_change(SLOPE_CLEAR, cycle, cycle, "core reset", rst_n_fall, rst_n_fall + SYNC_EDGES);
         open_frame = null;
         pending.delete();
         core_cands.delete();
@@ -527,6 +655,28 @@
     end
   endtask
 
+  // The first clamping window in raster order sets the bit first
+  function automatic void add_clamps(FrameRecord f);
+    int from = -1, to = -1, with_clamp = 0, without = 0;
+    foreach (f.cand[c])
+      if (f.cand_ok[c] || (f.matched < 0 && c == 0)) begin
+        int i = f.expect_out[c].first_clamp;
+        int slot;
+        if (i < 0) begin
+          without++;
+          continue;
+        end
+        slot = f.start[i / WIDTH + 2] + i % WIDTH + 2;
+        with_clamp++;
+        if (from < 0 || slot + 1 < from) from = slot + 1;
+        if (slot + SET_WITHIN > to) to = slot + SET_WITHIN;
+      end
+    if (with_clamp > 0) begin
+      slope_change(without > 0 ? SLOPE_UNKNOWN : SLOPE_SET, from, to, $sformatf("frame %0d clamp", f.id));
+      $display("  frame %0d: first slope clamp sets SLOPE_SAT in clocks %0d to %0d", f.id, from, to);
+    end else $display("  frame %0d: no slope clamp", f.id);
+  endfunction
+
   task automatic finish_frame();
     FrameRecord f = pending.pop_front();
     int matched = -1;
@@ -537,6 +687,7 @@
       match_count++;
     end
     f.matched = matched;
+    add_clamps(f);
     check_distinct(f);
     $display("  clock %0d: frame %0d done, %0d pixels checked, %0d errors, configuration %0d of %0d, %0.5f pixels per clock",
              cycle, f.id, f.checked, f.errors, matched, f.cand.size(), ppc);
@@ -555,8 +706,12 @@
 
   int reset_clocks = 0;
 
+  always @(posedge hresetn) hresetn_rise = hclk_edges;
+  always @(negedge rst_n) rst_n_fall = hclk_edges;
+
   always @(posedge clk) begin
     cycle++;
+    clk_hedge.push_back(hclk_edges);
     reset_clocks = (rst_n === 1'b1) ? 0 : reset_clocks + 1;
     edge_time = $realtime;
     if (cycle == 1) first_edge_time = $realtime;
@@ -621,6 +776,10 @@
         end else begin
           q[d].resp = resp;
           q[d].rdata = rdata;
+          if (q[d].sel && q[d].trans[1] && !q[d].write && q[d].addr[11:2] == STATUS[11:2] && !resp) begin
+            log_slope_read(rdata[SLOPE_SAT]);
+            q[d].rdata[SLOPE_SAT] = 1'b0;
+          end
         end
       end
       @(negedge hclk);
@@ -781,6 +940,14 @@
     rst_n = 1;
   endtask
 
+  // Read STATUS where the run needs SLOPE_SAT settled at want (-1: either)
+  task automatic expect_slope(string label, int want, output bit [31:0] value);
+    slope_wants.push_back(want);
+    slope_labels.push_back(label);
+    read_reg(STATUS, value);
+    $display("  clock %0d: %s: SLOPE_SAT %0d", cycle, label, slope_reads[$].value);
+  endtask
+
   // check and clear STATUS at a quiet point
   task automatic status_check(string label, output bit [3:0] seen);
     bit [31:0] v, after;
@@ -814,6 +981,7 @@
   fault_t faults[$];
   int file_pixels[$][];
   int file_scene = 0;
+  int spot_ratio = 16;
 
   function automatic bit [23:0] exposures(int radiance_long, int radiance_short, int noise_long, int noise_short);
     int l = radiance_long + noise_long;
@@ -839,6 +1007,17 @@
           default: return exposures(1000, 200, noise_l, noise_s);
         endcase
       end
+      SPOTS, EDGE_SPOTS: begin
+        // Saturated spots on a flat scene whose exposures agree at spot_ratio.
+        // At EPS 14000 a window clamps only where it holds five or more spots,
+        // counting edge replication. The window centred on (102, 0) holds six
+        // in SPOTS, and no window centred inside EDGE_SPOTS holds more than
+        // three.
+        bit spot;
+        if (scene == SPOTS) spot = y == 0 && (x == 100 || x == 104);
+        else spot = (y == 1 && (x == 0 || x == WIDTH - 1)) || (y == 0 && x == 300) || (y == 2 && x == 900);
+        return spot ? {12'd4095, 12'd256} : {12'd1000, 12'(1000 / spot_ratio)};
+      end
       RANDOM: return h[23:0];
       GRADIENT: return exposures(x * 3 + y * 7, (x * 3 + y * 7) / 16, 0, 0);
       FILE_SCENE: return 24'(file_pixels[file_scene][y * WIDTH + x]);
@@ -916,6 +1095,10 @@
     faults.delete();
   endtask
 
+  task automatic wait_line(int line);
+    while (open_frame == null || open_frame.height < line + 1) @(posedge clk);
+  endtask
+
   task automatic wait_idle(int margin = 16);
     while (open_frame != null || blind || cycle < idle_at + margin) @(posedge clk);
   endtask
@@ -998,13 +1181,20 @@
   endtask
 
   task automatic run_blanking();
-    int blanks[4] = '{16, 17, 18, 120};
+    int blanks[3] = '{16, 17, 18};
+    int mixed[5] = '{47, 48, 49, 120, 120};
+    int frame;
     bit [3:0] seen;
     foreach (blanks[i]) begin
       $display("blanking: frame with %0d clocks of horizontal blanking", blanks[i]);
       send_frame(i % 2 ? GRADIENT : NATURAL, 5, blanks[i]);
       wait_idle(16 + 40 * i);
     end
+
+    // B0 stops the coefficient and second-pass clocks after 48 clocks of blanking
+    $display("blanking: frame with 47, 48, 49, 120 and 120 clocks of blanking after its lines");
+    frame = frame_no++;
+    foreach (mixed[y]) send_line(NATURAL, frame, y, y == 0, y == 4, mixed[y]);
     wait_outputs();
     status_check("blanking", seen);
   endtask
@@ -1013,18 +1203,73 @@
     config_t c = config_default();
     FrameRecord f;
     bit [3:0] seen;
+    bit [31:0] v;
     bit ok;
+    int outside;
     c.eps = 16'd1;
     commit(c);
     $display("slope clamp: saturation and motion bands, EPS 1");
-    send_frame(CLAMP, 6);
+    fork
+      send_frame(CLAMP, 6);
+      begin
+        wait_line(1);
+        expect_slope("line 1 of the band frame", 0, v);
+        wait_line(5);
+        expect_slope("line 5 of the band frame", 1, v);
+      end
+    join
     wait_outputs();
     last_frames(1, ok);
     if (!ok) return;
     f = done_frames[done_frames.size() - 1];
     $display("slope clamp: %0d pixels clamp low, %0d clamp high", f.clamp_low, f.clamp_high);
     if (f.clamp_low == 0 || f.clamp_high == 0) fail("the scene does not drive the slope into both clamps");
+    expect_slope("after out_eof of the band frame", 1, v);
+    write_reg(STATUS, 32'h100);
+    expect_slope("after a write of 1 to bit 8", 1, v);
     status_check("slope clamp", seen);
+
+    c.eps = 16'd14000;
+    commit(c);
+    expect_slope("before the next frame start", 1, v);
+    $display("slope clamp: two saturated pixels in the top row, EPS 14000");
+    fork
+      send_frame(SPOTS, 4);
+      begin
+        wait_line(1);
+        expect_slope("line 1 of the one-window frame", 0, v);
+        wait_line(3);
+        expect_slope("line 3 of the one-window frame", 1, v);
+      end
+    join
+    wait_outputs();
+    last_frames(2, ok);
+    if (!ok) return;
+    f = done_frames[done_frames.size() - 1];
+    $display("slope clamp: %0d window(s) clamp, the first centred on (%0d, %0d)", f.clamp_low + f.clamp_high,
+             f.expect_out[0].first_clamp % WIDTH, f.expect_out[0].first_clamp / WIDTH);
+    if (f.clamp_low + f.clamp_high != 1) fail("bench: the one-window frame does not clamp in exactly one window");
+    expect_slope("after out_eof of the one-window frame", 1, v);
+    wait_idle();
+
+    $display("slope clamp: saturated pixels on the four edges, EPS 14000");
+    fork
+      send_frame(EDGE_SPOTS, 3);
+      begin
+        wait_line(1);
+        expect_slope("line 1 of the edge frame", 0, v);
+      end
+    join
+    wait_outputs();
+    last_frames(3, ok);
+    if (!ok) return;
+    f = done_frames[done_frames.size() - 1];
+    outside = merge.outside_clamps(f.lin, f.sin, f.height, f.cand[0]);
+    $display("slope clamp: %0d window(s) centred in the frame clamp, %0d centred outside it", f.clamp_low + f.clamp_high,
+             outside);
+    if (f.clamp_low + f.clamp_high != 0 || outside == 0) fail("bench: the edge frame must clamp only outside the frame");
+    expect_slope("after out_eof of the edge frame", 0, v);
+    status_check("slope clamp windows", seen);
   endtask
 
   task automatic run_commit_idle();
@@ -1068,6 +1313,7 @@
   // A frame must be dropped while the applied set has ENABLE 0, and of two overlapping commits the later wins.
   task automatic disabled_and_double_commit(config_t m);
     config_t p = config_default(), q = config_default();
+    bit [31:0] v;
     int frames_before;
     $display("commit idle: commit with ENABLE 0, then a frame that must be dropped");
     write_reg(CTRL, 32'h0);
@@ -1077,6 +1323,7 @@
     send_frame(NATURAL, 1);
     drive_idle(5400);
     if (done_frames.size() != frames_before) fail("a frame was accepted while ENABLE was 0");
+    expect_slope("after a frame start with ENABLE 0", 1, v);
     write_reg(CTRL, 32'h1);
     p.ratio = 40;
     q.ratio = 48;
@@ -1148,6 +1395,7 @@
   task automatic run_framing();
     config_t c = config_default();
     bit [3:0] seen;
+    bit [31:0] v;
     c.frame_lines = 3;
     commit(c);
     $display("framing: five lines without in_eof, FRAME_LINES 3");
@@ -1156,8 +1404,23 @@
     status_check("missing in_eof", seen);
     if (seen != 4'b0100) fail("framing: expected EOF_ERR alone");
     $display("framing: in_sof on the third line, then a frame start in the flush");
-    send_frame(NATURAL, 5, MIN_BLANK, 1, 2);
-    send_frame(NATURAL, 1);
+    fork
+      begin
+        send_frame(NATURAL, 5, MIN_BLANK, 1, 2);
+        send_frame(NATURAL, 1);
+      end
+      begin
+        // The two-line frame's coefficients are done by its third flush line,
+        // and the frame start in the flush comes with the fourth.
+        int start;
+        wait_line(0);
+        start = cycle;
+        while (cycle < start + 4 * (WIDTH + MIN_BLANK) + 100) @(posedge clk);
+        expect_slope("before the frame start in the flush", 1, v);
+        while (cycle < start + 5 * (WIDTH + MIN_BLANK) + 200) @(posedge clk);
+        expect_slope("after the frame start in the flush", 1, v);
+      end
+    join
     wait_idle();
     status_check("early in_sof", seen);
     if (seen != 4'b1010) fail("framing: expected SOF_ERR and DROP_ERR");
@@ -1180,6 +1443,7 @@
   task automatic run_resets();
     config_t x = config_default(), half;
     bit [3:0] seen;
+    bit [31:0] v;
     bit ok;
     x.ratio = 20;
     x.frame_lines = 2;
@@ -1190,8 +1454,18 @@
     faults.push_back('{0, random_range(1, 1278), GAP});
     send_frame(NATURAL, 2, MIN_BLANK, 0, 1);
     wait_idle();
-    send_frame(NATURAL, 3, MIN_BLANK, 0);
+    // Two spots in the top row set SLOPE_SAT for the core reset below
+    spot_ratio = x.ratio;
+    send_frame(SPOTS, 3, MIN_BLANK, 0);
     wait_idle();
+
+    $display("resets: rst_n alone with SLOPE_SAT and all four status bits set");
+    while (cycle - st_last_any < 200) @(posedge clk);
+    expect_slope("before rst_n", 1, v);
+    core_reset(8);
+    hclk_low_edge = 1;
+    expect_slope("read in the first hclk cycle after rst_n", 0, v);
+    if (v[3:0] != 4'b1111) fail($sformatf("resets: STATUS 0x%03h after rst_n alone, bits 3:0 must stay 1111", v));
     status_check("events before the core reset", seen);
     if (seen != 4'b1111) fail("resets: expected all four status bits");
 
@@ -1229,6 +1503,21 @@
     send_frame(NATURAL, 1);
     wait_idle();
 
+    $display("resets: hresetn alone with SLOPE_SAT set, STATUS read in its first cycle");
+    expect_slope("before hresetn", 1, v);
+    bank_reset(2);
+    begin
+      transfer_t q[$];
+      hclk_low_edge = 1;
+      slope_wants = '{0, 1};
+      slope_labels = '{"read in the first hclk cycle after hresetn", "next read after hresetn"};
+      q.push_back(transfer(0, STATUS, 2));
+      q.push_back(transfer(0, STATUS, 2));
+      bus_run(q);
+      $display("  clock %0d: STATUS reads after hresetn: SLOPE_SAT %0d, then %0d", cycle, slope_reads[$ - 1].value,
+               slope_reads[$].value);
+    end
+
     $display("resets: hresetn alone in a frame, AHB transfer in its first cycle");
     fork
       send_frame(NATURAL, 2);
@@ -1387,7 +1676,7 @@
     ahb_hwdata = 0;
     expect_reg(RATIO, shadow[RATIO], "after a transfer with ahb_hready low");
 
-    $display("ahb: STATUS W1C, reserved bit 8, INFO and CTRL");
+    $display("ahb: STATUS W1C, read-only bit 8, INFO and CTRL");
     write_reg(STATUS, 32'h10f);
     expect_reg(STATUS, 0, "STATUS after writing ones");
     write_reg(INFO, 32'hffff_ffff);
@@ -1600,8 +1889,11 @@
       end
       begin
         #(hclk_phase_ps / 1000.0);
+        // Count each edge before it rises, so that every process it wakes reads the new number
         forever begin
-          #(hclk_period / 2.0) hclk = 1;
+          #(hclk_period / 2.0);
+          hclk_edges++;
+          hclk = 1;
           #(hclk_period / 2.0 + hclk_stretch) hclk = 0;
           hclk_stretch = 0;
         end
@@ -1637,6 +1929,8 @@
     if (open_frame != null) fail($sformatf("frame %0d never ended", open_frame.id));
     foreach (pending[i]) fail($sformatf("frame %0d still has %0d output pixels outstanding", pending[i].id,
                                         pending[i].pixels() - pending[i].got.size()));
+    foreach (pending[i]) slope_change(SLOPE_UNKNOWN, pending[i].start[0] + 1, cycle, "unfinished frame");
+    check_slope_reads();
     $display("FIGURE latency_clocks %0d", max_latency);
     $display("FIGURE cycles %0d", cycle);
     $display("summary: %0d frames, %0d output pixels checked, %0d clocks, %0d errors", done_frames.size(),
--- tb/erft_ref_pkg.sv
+++ tb/erft_ref_pkg.sv
@@ -81,6 +81,7 @@
   class Merge;
     int g;
     int clamp_low, clamp_high;
+    int first_clamp;
 
     function new(int guide_bits);
       g = guide_bits;
@@ -93,6 +94,7 @@
       longint mid, den_d;
       clamp_low = 0;
       clamp_high = 0;
+      first_clamp = -1;
       guide_v = new[n];
       weight_v = new[n];
       slope = new[n];
@@ -130,6 +132,7 @@
           mag = cov < 0 ? -m : m;
           if (mag < -32) clamp_low++;
           if (mag > 31) clamp_high++;
+          if (first_clamp < 0 && (mag < -32 || mag > 31)) first_clamp = y * WIDTH + x;
           a = clamp(mag, -32, 31);
           num = (sp << (g - 4)) - a * (si - 25 * mid);
           b = clamp(floor_div(2 * num + den_d, 2 * den_d), -512, 511);
@@ -155,11 +158,44 @@
           result[centre] = int'((q * l + (256 - q) * s * longint'(c.ratio) + 128) >>> 8);
         end
     endfunction
+
+    // Slope clamp of one window, centred anywhere, with the frame's edge replication
+    function automatic bit window_clamps(const ref bit [11:0] lin[$], const ref bit [11:0] sin[$], input int h,
+                                         input config_t c, input int x, input int y);
+      longint si = 0, sii = 0, sp = 0, sip = 0;
+      longint cov, den, t, m;
+      for (int j = -2; j <= 2; j++)
+        for (int i = -2; i <= 2; i++) begin
+          int idx = int'(clamp(y + j, 0, h - 1)) * WIDTH + int'(clamp(x + i, 0, WIDTH - 1));
+          longint gi = guide(int'(lin[idx]), int'(sin[idx]), g);
+          longint pi = weight(int'(lin[idx]), int'(sin[idx]), c);
+          si += gi;
+          sii += gi * gi;
+          sp += pi;
+          sip += gi * pi;
+        end
+      cov = 25 * sip - si * sp;
+      den = 25 * sii - si * si + (longint'(c.eps) << (2 * g - 12));
+      t = den == 0 ? 0 : ((longint'(1) << (g - 3)) * (cov < 0 ? -cov : cov)) / den;
+      m = (t + 1) >>> 1;
+      return cov < 0 ? m > 32 : m > 31;
+    endfunction
+
+    // Clamping windows centred in the two columns and rows beyond each edge
+    function automatic int outside_clamps(const ref bit [11:0] lin[$], const ref bit [11:0] sin[$], input int h,
+                                          input config_t c);
+      int count = 0;
+      for (int y = -2; y < h + 2; y++)
+        for (int x = -2; x < WIDTH + 2; x++)
+          if (y < 0 || y >= h || x < 0 || x >= WIDTH) count += window_clamps(lin, sin, h, c, x, y);
+      return count;
+    endfunction
   endclass
 
   // one accepted frame, its inputs, its expected and captured outputs
   class Result;
     int value[];
+    int first_clamp;
   endclass
 
   class FrameRecord;
--- tb/selftest.sh
+++ tb/selftest.sh
@@ -42,6 +42,8 @@
   "10|+test=blanking|out_eol 1"
   "11|+test=workload|expected"
   "12|+test=framing|set without its event"
+  "13|+test=slope_clamp|SLOPE_SAT 0, expected 1"
+  "14|+test=slope_clamp|SLOPE_SAT 1, expected 0"
 )
 
 # run each case; every corruption must end in BENCH FAIL with its message
