// Erft-HDR clock-gate activity bench

`timescale 1ns/1ps

package gate_activity_pkg;

  // Count clocks from the first rising edge of clk
  int clock_number = 0;
  int watch_from = 0;

  // Edge clocks and unknown levels of each gate, keyed by cell instance
  int edges[string][$];
  int unknowns[string];

endpackage

// Edge recorder bound into every clock-gate cell
module gate_activity_monitor (
  input wire GCLK
);

  string name;

  // Name the gate by its cell instance under the bench top. Cut the path at
  // this instance's own name, because some simulators add the block's scope.
  initial begin
    string path;
    int first_dot;
    int cut;
    path = $sformatf("%m");
    first_dot = -1;
    cut = path.len();
    for (int i = path.len() - 11; i >= 0; i--) begin
      if (path.substr(i, i + 10) == ".u_activity") cut = i;
    end
    for (int i = cut - 1; i >= 0; i--) begin
      if (path[i] == ".") first_dot = i;
    end
    name = path.substr(first_dot + 1, cut - 1);
    gate_activity_pkg::edges[name] = {};
    gate_activity_pkg::unknowns[name] = 0;
  end

  always @(posedge GCLK) begin
    if (GCLK === 1'b1) gate_activity_pkg::edges[name].push_back(gate_activity_pkg::clock_number);
  end

  always @(GCLK) begin
    if ($isunknown(GCLK) && gate_activity_pkg::watch_from > 0
        && gate_activity_pkg::clock_number >= gate_activity_pkg::watch_from) begin
      gate_activity_pkg::unknowns[name]++;
    end
  end

endmodule

bind sg13g2_slgcp_1 gate_activity_monitor u_activity (.GCLK(GCLK));

module gate_activity_tb;

  import gate_activity_pkg::*;

  localparam real CLK_PERIOD = 9.433;
  localparam real HCLK_PERIOD = 15.151;
  localparam int  WIDTH = 1280;
  localparam int  DEFAULT_PERIOD = 1296;
  localparam int  MAX_CLOCKS = 90000;
  localparam int  IDLE_TAIL = 300;

  // register offsets
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] FRAME_LINES = 12'h018;
  localparam logic [31:0] DROP_ERR = 32'h8;
  localparam logic [31:0] SLOPE_SAT = 32'h100;

  // gates under check, root last
  localparam int GATES = 7;
  localparam int ROOT = 6;
  localparam string GATE_CELL [GATES] = '{
    "dut.u_gate_weight.u_icg",
    "dut.u_gate_first_pass.u_icg",
    "dut.u_gate_coef.u_icg",
    "dut.u_gate_second_pass.u_icg",
    "dut.u_gate_expo_delay.u_icg",
    "dut.u_gate_blend.u_icg",
    "dut.u_root_gate.u_icg"
  };
  localparam string GATE_NAME [GATES] = '{
    "weight", "first pass", "coefficients", "second pass", "exposure delay", "blend", "root"
  };

  // Unit windows: first edge after E, last edge after T
  localparam int OPEN_AFTER_E [6] = '{1, 1, 2, 2, 2, 2};
  localparam int CLOSE_AFTER_T [6] = '{17, 29, 49, 57, 57, 61};

  // Root rules: a line holds it to 65 clocks after its last slot, and a
  // flush line opens it 5 clocks ahead of its first slot
  localparam int ROOT_HOLD = 65;
  localparam int FLUSH_LEAD = 5;
  localparam int FLUSH_LINES = 4;
  localparam int MIN_BLANK = 16;

  // B0 also gates the coefficient and second-pass clocks with fewer than 48
  // clocks since the last slot. The count is 0 after the edge that follows a
  // slot, and a gate passes the edge after the one its enable is set up for,
  // so a line holds these clocks from its first slot S+2 to its last slot
  // L+1+48. The count restarts with the root ahead of a flush line.
  localparam int LINE_LEAVE = 48;
  localparam int B0_OPEN_AFTER_S = 2;
  localparam int B0_CLOSE_AFTER_L = 1 + LINE_LEAVE;
  localparam int COEF = 2;
  localparam int SECOND_PASS = 3;

  // +b0 checks the schedule of revision B0. Its slope saturation bit in
  // STATUS is left to the main testbench.
  bit b0 = 1'b0;
  logic [31:0] status_bits = '1;
  initial begin
    b0 = $test$plusargs("b0");
    if (b0) status_bits = ~SLOPE_SAT;
  end

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_sof = 1'b0;
  logic        in_eol = 1'b0;
  logic        in_eof = 1'b0;
  logic [11:0] in_long = '0;
  logic [11:0] in_short = '0;
  wire         out_valid, out_sof, out_eol, out_eof;
  wire  [19:0] out_pixel;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout, ahb_hresp;
  wire  [15:0] scan_out;

  erft_hdr dut (
    .clk, .rst_n, .hclk, .hresetn,
    .in_valid, .in_sof, .in_eol, .in_eof, .in_long, .in_short,
    .out_valid, .out_sof, .out_eol, .out_eof, .out_pixel,
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize,
    .ahb_hready(ahb_hreadyout), .ahb_hwdata,
    .ahb_hrdata, .ahb_hreadyout, .ahb_hresp,
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'd0), .scan_out
  );

  // Advance the clock count ahead of the rising edge, so that every process
  // woken by the edge, the gate monitors included, reads the new number
  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clock_number++;
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  // expected edges per gate and clock, unit windows per clock
  bit expected [GATES][MAX_CLOCKS];
  bit unit_open [ROOT][MAX_CLOCKS];
  bit line_open [MAX_CLOCKS];
  int seen [GATES][MAX_CLOCKS];

  function automatic void expect_edges(int gate, int from, int to);
    for (int c = from; c <= to; c++) begin
      if (c >= 0 && c < MAX_CLOCKS) expected[gate][c] = 1'b1;
    end
  endfunction

  function automatic void open_unit(int gate, int from, int to);
    for (int c = from; c <= to; c++) begin
      if (c >= 0 && c < MAX_CLOCKS) unit_open[gate][c] = 1'b1;
    end
  endfunction

  function automatic void open_line(int from, int to);
    for (int c = from; c <= to; c++) begin
      if (c >= 0 && c < MAX_CLOCKS) line_open[c] = 1'b1;
    end
  endfunction

  // Gate each unit window with the root clock, and in B0 the coefficient and
  // second-pass windows also with the line windows
  function automatic void derive_unit_edges();
    for (int gate = 0; gate < ROOT; gate++) begin
      bit by_line = b0 && (gate == COEF || gate == SECOND_PASS);
      for (int c = 0; c < MAX_CLOCKS; c++) begin
        expected[gate][c] = unit_open[gate][c] && expected[ROOT][c] && (line_open[c] || !by_line);
      end
    end
  endfunction

  // Sample the ports and frame the lines as the port register does. A valid
  // pixel in a line's blanking belongs to no rule, so the bench never sends one.
  int sof_clocks[$];
  int line_last = -MAX_CLOCKS;

  always @(posedge clk) begin
    if (in_valid === 1'b1 && clock_number > line_last) begin
      if (clock_number <= line_last + MIN_BLANK) begin
        fail($sformatf("bench sent a valid pixel in clock %0d, within %0d clocks of a line end", clock_number,
                       MIN_BLANK));
      end
      line_last = clock_number + WIDTH - 1;
      expect_edges(ROOT, clock_number + 1, line_last + ROOT_HOLD);
      open_line(clock_number + B0_OPEN_AFTER_S, line_last + B0_CLOSE_AFTER_L);
    end
    if (in_valid === 1'b1 && in_sof === 1'b1) sof_clocks.push_back(clock_number);
  end

  // checked stretches and their reference clocks
  class Window;
    string id;
    string title;
    int from;
    int to;
    bit root_only;
    string ref_names[$];
    int ref_clocks[$];

    function new(string id, string title, bit root_only = 0);
      this.id = id;
      this.title = title;
      this.root_only = root_only;
      this.from = -1;
      this.to = -1;
    endfunction

    function void mark(string name, int clock);
      ref_names.push_back(name);
      ref_clocks.push_back(clock);
    endfunction

    // Name a clock after a recent reference point, or after one a few clocks
    // ahead when the last one is far back
    function string label(int clock);
      int behind = -1;
      int ahead = -1;
      foreach (ref_clocks[i]) begin
        if (ref_clocks[i] <= clock && (behind < 0 || ref_clocks[i] >= ref_clocks[behind])) behind = i;
        if (ref_clocks[i] > clock && ref_clocks[i] <= clock + 10
            && (ahead < 0 || ref_clocks[i] < ref_clocks[ahead])) ahead = i;
      end
      if (ahead >= 0 && (behind < 0 || clock - ref_clocks[behind] > 200)) begin
        return $sformatf("%0d (%s-%0d)", clock, ref_names[ahead], ref_clocks[ahead] - clock);
      end
      if (behind < 0) return $sformatf("%0d", clock);
      return $sformatf("%0d (%s+%0d)", clock, ref_names[behind], clock - ref_clocks[behind]);
    endfunction
  endclass

  Window windows[$];
  int errors = 0;
  int case_errors[string];

  function automatic void fail(string text);
    errors++;
    $display("gate_activity: ERROR %s", text);
  endfunction

  function automatic void fail_case(string id, string text);
    case_errors[id]++;
    fail({id, ": ", text});
  endfunction

  // AHB-Lite master, one transfer at a time
  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(negedge hclk);
    ahb_hwdata = '0;
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = address;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    data = ahb_hrdata;
  endtask

  task automatic commit();
    logic [31:0] value;
    ahb_write(CTRL, 32'h3);
    for (int i = 0; i < 100; i++) begin
      ahb_read(CTRL, value);
      if (value[1] === 1'b0) return;
    end
    fail("COMMIT still reads 1 after 100 reads");
  endtask

  // pixel source, changing on falling edges
  task automatic idle(int clocks);
    repeat (clocks) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_sof = 1'b0;
      in_eol = 1'b0;
      in_eof = 1'b0;
    end
  endtask

  // Hold the inputs idle up to and including the sample in the given clock
  task automatic idle_until(int clock);
    while (clock_number + 1 < clock) idle(1);
  endtask

  // Send one line and its blanking; return the clock of its first pixel
  task automatic send_line(bit sof, bit eof, int blank, output int start);
    for (int x = 0; x < WIDTH; x++) begin
      @(negedge clk);
      if (x == 0) start = clock_number + 1;
      in_valid = 1'b1;
      in_sof = sof && x == 0;
      in_eol = x == WIDTH - 1;
      in_eof = eof && x == WIDTH - 1;
      in_long = 12'(x * 3 + start);
      in_short = 12'(x / 4);
    end
    idle(blank);
  endtask

  // Send a frame and add its schedule to the expected edges. A frame of
  // more lines than blanks given repeats the last blank.
  task automatic send_frame(Window w, string tag, int lines, int blanks[$], output int last_pixel,
                            output int last_slot);
    int starts[$];
    int start;
    int period;
    int flush;
    int entry;
    string suffix;

    for (int y = 0; y < lines; y++) begin
      send_line(y == 0, y == lines - 1, blanks[y < blanks.size() ? y : blanks.size() - 1], start);
      starts.push_back(start);
    end
    last_pixel = starts[lines - 1] + WIDTH - 1;

    entry = starts[0];
    if (sof_clocks.size() == 0 || sof_clocks[$] != entry) begin
      fail_case(w.id, $sformatf("in_sof not sampled in clock %0d", entry));
    end
    suffix = (tag == "") ? "" : {"/", tag};
    w.mark({"E", tag}, entry);
    for (int y = 1; y < lines; y++) w.mark($sformatf("L%0d%s", y, suffix), starts[y]);
    if (b0) begin
      for (int y = 0; y < lines; y++) w.mark($sformatf("L%0dlast%s", y, suffix), starts[y] + WIDTH - 1);
    end

    // Flush lines follow one measured line period apart
    period = (lines > 1) ? starts[lines - 1] - starts[lines - 2] : DEFAULT_PERIOD;
    for (int k = 1; k <= FLUSH_LINES; k++) begin
      flush = starts[lines - 1] + k * period;
      w.mark($sformatf("F%0d%s", k, suffix), flush);
      expect_edges(ROOT, flush - FLUSH_LEAD, flush + WIDTH - 1 + ROOT_HOLD);
      open_line(flush - FLUSH_LEAD, flush + WIDTH - 1 + B0_CLOSE_AFTER_L);
      if (b0 && k < FLUSH_LINES) w.mark($sformatf("F%0dlast%s", k, suffix), flush + WIDTH - 1);
    end
    last_slot = flush + WIDTH - 1;
    w.mark({"T", tag}, last_slot);

    for (int gate = 0; gate < ROOT; gate++) begin
      open_unit(gate, entry + OPEN_AFTER_E[gate], last_slot + CLOSE_AFTER_T[gate]);
    end
    $display("gate_activity: %s: frame %s%0d lines, E%s %0d, line period %0d, T%s %0d", w.id,
             tag == "" ? "" : {tag, " of "}, lines, tag, entry, period, tag, last_slot);
  endtask

  // Watch the root alone from a frame's last pixel to the end of its window
  function automatic void add_blanking(Window frame, int from);
    Window w = new("e", "root gate in vertical blanking and around the flush lines", 1);
    w.from = from;
    w.to = frame.to;
    foreach (frame.ref_names[i]) w.mark(frame.ref_names[i], frame.ref_clocks[i]);
    windows.push_back(w);
  endfunction

  // Compare one gate's recorded edges with the expected ones over a window
  function automatic void check_gate(Window w, int gate);
    int runs_from[$];
    int runs_to[$];
    int missing = 0;
    int extra = 0;
    int missing_runs = 0;
    int extra_runs = 0;
    int first_missing[2] = '{-1, -1};
    int first_extra[2] = '{-1, -1};
    int total = 0;
    int errors_at_start = errors;
    string where;

    where = $sformatf("%s %s", w.id, GATE_NAME[gate]);
    for (int c = w.from; c <= w.to; c++) begin
      bit is_missing = expected[gate][c] && seen[gate][c] == 0;
      bit is_extra = !expected[gate][c] && seen[gate][c] > 0;
      bit was_missing = c > w.from && expected[gate][c - 1] && seen[gate][c - 1] == 0;
      bit was_extra = c > w.from && !expected[gate][c - 1] && seen[gate][c - 1] > 0;
      if (expected[gate][c] && (c == w.from || !expected[gate][c - 1])) runs_from.push_back(c);
      if (expected[gate][c] && (c == w.to || !expected[gate][c + 1])) runs_to.push_back(c);
      if (seen[gate][c] > 1) fail($sformatf("%s: %0d edges in clock %s", where, seen[gate][c], w.label(c)));
      if (seen[gate][c] > 0) total++;
      if (is_missing) begin
        missing++;
        if (!was_missing) missing_runs++;
        if (first_missing[0] < 0) first_missing[0] = c;
        if (missing_runs == 1) first_missing[1] = c;
      end
      if (is_extra) begin
        extra++;
        if (!was_extra) extra_runs++;
        if (first_extra[0] < 0) first_extra[0] = c;
        if (extra_runs == 1) first_extra[1] = c;
      end
    end

    // first and last edge of each expected run
    foreach (runs_from[k]) begin
      int low = (k == 0) ? w.from : runs_to[k - 1] + 1;
      int high = (k == runs_to.size() - 1) ? w.to : runs_from[k + 1] - 1;
      int first = -1;
      int last = -1;
      for (int c = low; c <= runs_to[k]; c++) if (first < 0 && seen[gate][c] > 0) first = c;
      for (int c = high; c >= runs_from[k]; c--) if (last < 0 && seen[gate][c] > 0) last = c;
      if (first != runs_from[k]) begin
        fail($sformatf("%s: first edge expected in clock %s, seen in %s", where, w.label(runs_from[k]),
                       first < 0 ? "none" : w.label(first)));
      end
      if (last != runs_to[k]) begin
        fail($sformatf("%s: last edge expected in clock %s, seen in %s", where, w.label(runs_to[k]),
                       last < 0 ? "none" : w.label(last)));
      end
    end

    // edges outside the runs and gaps inside them
    if (extra > 0) begin
      fail($sformatf("%s: %0d edges outside the expected clocks in %0d runs, the first from %s to %s", where, extra,
                     extra_runs, w.label(first_extra[0]), w.label(first_extra[1])));
    end
    if (missing > 0) begin
      fail($sformatf("%s: %0d edges missing inside the expected clocks in %0d gaps, the first from %s to %s", where,
                     missing, missing_runs, w.label(first_missing[0]), w.label(first_missing[1])));
    end

    if (errors == errors_at_start) begin
      string text = "";
      foreach (runs_from[k]) begin
        if (k < 3) text = {text, $sformatf(" %s to %s", w.label(runs_from[k]), w.label(runs_to[k]))};
      end
      if (runs_from.size() > 3) text = {text, $sformatf(" and %0d more runs", runs_from.size() - 3)};
      if (runs_from.size() == 0) text = " none expected";
      $display("gate_activity: %s: %0d edges ok,%s", where, total, text);
    end
  endfunction

  // List every run of edges that a gate had in a window, with the clocks
  // without edges between runs
  function automatic void report_runs(Window w, int gate);
    string text = "";
    int from = -1;
    int last = -1;
    for (int c = w.from; c <= w.to + 1; c++) begin
      bit edge_here = (c <= w.to) && seen[gate][c] > 0;
      if (edge_here && from < 0) begin
        if (last >= 0) text = {text, $sformatf(", %0d without,", c - last - 1)};
        from = c;
      end
      if (!edge_here && from >= 0) begin
        text = {text, $sformatf(" %s to %s", w.label(from), w.label(c - 1))};
        last = c - 1;
        from = -1;
      end
    end
    $display("gate_activity: %s %s: measured%s", w.id, GATE_NAME[gate], text == "" ? " no edges" : text);
  endfunction

  function automatic int check_window(Window w);
    int errors_at_start = errors;
    $display("gate_activity: case %s, clocks %0d to %0d: %s", w.id, w.from, w.to, w.title);
    for (int gate = 0; gate < GATES; gate++) begin
      if (!w.root_only || gate == ROOT) check_gate(w, gate);
    end
    if (b0 && !w.root_only) begin
      report_runs(w, COEF);
      report_runs(w, SECOND_PASS);
      report_runs(w, ROOT);
    end
    return errors - errors_at_start;
  endfunction

  // Report every gate the monitor found, the ones under check among them
  function automatic int collect_edges();
    int unit_edges = 0;
    int clocks[$];
    $display("gate_activity: %0d clock-gate cells found", edges.size());
    foreach (edges[name]) begin
      int in_watch = 0;
      clocks = edges[name];
      foreach (clocks[i]) if (clocks[i] >= watch_from) in_watch++;
      $display("gate_activity: gate %s, %0d edges while watched, %0d unknown levels", name, in_watch,
               unknowns[name]);
      if (unknowns[name] > 0) fail($sformatf("gate %s output was unknown %0d times", name, unknowns[name]));
    end
    for (int gate = 0; gate < GATES; gate++) begin
      if (!edges.exists(GATE_CELL[gate])) begin
        fail($sformatf("gate %s not found by the monitor", GATE_CELL[gate]));
        continue;
      end
      clocks = edges[GATE_CELL[gate]];
      foreach (clocks[i]) begin
        if (clocks[i] >= watch_from && clocks[i] < MAX_CLOCKS) begin
          seen[gate][clocks[i]]++;
          unit_edges++;
        end
      end
    end
    return unit_edges;
  endfunction

  initial begin
    Window w;
    logic [31:0] value;
    int start;
    int last_pixel;
    int last_slot;
    int entry;
    int gated_edges;

    // Release the bank reset first, then the core reset
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(posedge hclk);

    // Commit six-line frames
    ahb_write(FRAME_LINES, 32'd6);
    commit();
    ahb_read(FRAME_LINES, value);
    if (value !== 32'd6) fail($sformatf("FRAME_LINES reads %0d", value));
    repeat (20) @(posedge clk);
    watch_from = clock_number + 1;
    $display("gate_activity: configured for the %s schedule, watching gates from clock %0d", b0 ? "B0" : "A0",
             watch_from);
    idle(100);

    // root before the first frame
    w = new("e", "root gate in vertical blanking and around the flush lines", 1);
    w.from = watch_from;
    w.to = clock_number;
    windows.push_back(w);

    // (a) 16 clocks of horizontal blanking
    w = new("a", "six-line frame, 16 clocks of horizontal blanking");
    w.from = watch_from;
    send_frame(w, "", 6, '{16}, last_pixel, last_slot);
    idle_until(last_slot + ROOT_HOLD + IDLE_TAIL);
    w.to = clock_number;
    windows.push_back(w);
    add_blanking(w, last_pixel + 1);

    // (b) 120 clocks of horizontal blanking
    w = new("b", "six-line frame, 120 clocks of horizontal blanking");
    w.from = clock_number + 1;
    send_frame(w, "", 6, '{120}, last_pixel, last_slot);
    idle_until(last_slot + ROOT_HOLD + IDLE_TAIL);
    w.to = clock_number;
    windows.push_back(w);
    add_blanking(w, last_pixel + 1);

    // (c) a frame start sampled in the earliest idle clock T+64
    w = new("c", "three-line frame, then the next in_sof sampled in clock T1+64");
    w.from = clock_number + 1;
    send_frame(w, "1", 3, '{16}, last_pixel, last_slot);
    idle_until(last_slot + 63);
    send_frame(w, "2", 3, '{16}, last_pixel, entry);
    if (sof_clocks[$] != last_slot + 64) begin
      fail_case("c", $sformatf("second in_sof sampled in clock %0d, not T1+64 = %0d", sof_clocks[$],
                               last_slot + 64));
    end
    last_slot = entry;
    idle_until(last_slot + ROOT_HOLD + IDLE_TAIL);
    w.to = clock_number;
    windows.push_back(w);
    add_blanking(w, last_pixel + 1);

    // (d) a valid line with no frame open
    w = new("d", "stray valid line outside a frame");
    w.from = clock_number + 1;
    send_line(1'b0, 1'b0, 0, start);
    w.mark("S", start);
    w.mark("Slast", start + WIDTH - 1);
    idle_until(start + WIDTH - 1 + ROOT_HOLD + IDLE_TAIL);
    w.to = clock_number;
    windows.push_back(w);
    $display("gate_activity: d: stray line from clock %0d to %0d", start, start + WIDTH - 1);
    idle(10);

    // (f) one valid pixel with no frame open
    w = new("f", "lone stray pixel outside a frame");
    w.from = clock_number + 1;
    @(negedge clk);
    start = clock_number + 1;
    in_valid = 1'b1;
    in_long = 12'd100;
    in_short = 12'd6;
    idle(1);
    w.mark("P", start);
    w.mark("Plast", start + WIDTH - 1);
    idle_until(start + WIDTH - 1 + ROOT_HOLD + IDLE_TAIL);
    w.to = clock_number;
    windows.push_back(w);
    $display("gate_activity: f: lone pixel in clock %0d, its line's last slot %0d", start, start + WIDTH - 1);
    idle(10);

    // Confirm that no frame was dropped and no line was in error so far
    ahb_read(STATUS, value);
    value &= status_bits;
    if (value !== 32'd0) fail($sformatf("STATUS reads 0x%03h after cases a to f, expected 0", value));

    // (g) a frame start sampled in clock T+63, one clock before the earliest
    // acceptance, so the frame is dropped
    w = new("g", "three-line frame, then a two-line frame with in_sof in clock T1+63, dropped");
    w.from = clock_number + 1;
    send_frame(w, "1", 3, '{16}, last_pixel, last_slot);
    idle_until(last_slot + 62);
    send_line(1'b1, 1'b0, 16, start);
    if (sof_clocks[$] != last_slot + 63) begin
      fail_case("g", $sformatf("dropped in_sof sampled in clock %0d, not T1+63 = %0d", sof_clocks[$],
                               last_slot + 63));
    end
    w.mark("D", start);
    send_line(1'b0, 1'b1, 0, entry);
    w.mark("D1", entry);
    w.mark("D1last", entry + WIDTH - 1);
    $display("gate_activity: g: dropped frame, lines from clock %0d and %0d, in_sof in T1+%0d", start, entry,
             start - last_slot);
    idle_until(entry + WIDTH - 1 + ROOT_HOLD + IDLE_TAIL);
    w.to = clock_number;
    windows.push_back(w);
    add_blanking(w, last_pixel + 1);

    // Expect DROP_ERR alone, then clear it
    idle(10);
    ahb_read(STATUS, value);
    value &= status_bits;
    $display("gate_activity: g: STATUS reads 0x%03h after the dropped frame", value);
    if (value !== DROP_ERR) fail_case("g", $sformatf("STATUS reads 0x%03h, expected DROP_ERR alone (0x%03h)", value,
                                                     DROP_ERR));
    ahb_write(STATUS, DROP_ERR);
    ahb_read(STATUS, value);
    value &= status_bits;
    if (value !== 32'd0) fail_case("g", $sformatf("STATUS reads 0x%03h after DROP_ERR was cleared", value));

    // (h) B0 only: blanking on each side of the coefficient and second-pass
    // limit, where 47 clocks keep the clocks running and 48 stop them for one
    if (b0) begin
      w = new("h", "five-line frame with 47, 48, 49 and 120 clocks of blanking after its first four lines");
      w.from = clock_number + 1;
      send_frame(w, "", 5, '{47, 48, 49, 120, 16}, last_pixel, last_slot);
      idle_until(last_slot + ROOT_HOLD + IDLE_TAIL);
      w.to = clock_number;
      windows.push_back(w);
      add_blanking(w, last_pixel + 1);
    end

    // Compare every window, then report the verdict
    gated_edges = collect_edges();
    derive_unit_edges();
    foreach (windows[i]) case_errors[windows[i].id] += check_window(windows[i]);
    foreach (case_errors[id]) begin
      $display("gate_activity: case %s %s (%0d errors)", id, case_errors[id] == 0 ? "PASS" : "FAIL",
               case_errors[id]);
    end
    $display("gate_activity: %0d edges of the root and unit gates checked over %0d clocks", gated_edges,
             clock_number - watch_from);
    if (gated_edges == 0) fail("no edges seen on the root and unit gates");
    $display("gate_activity: not checked: the configuration and register-bank gates, %s",
             "which have no schedule in the specification");
    if (errors == 0) begin
      $display("GATE ACTIVITY PASS");
    end else begin
      $display("gate_activity: %0d errors", errors);
      $error("GATE ACTIVITY FAIL");
    end
    $finish;
  end

  // Stop a run that overshoots the expected-edge arrays
  always @(posedge clk) begin
    if (clock_number >= MAX_CLOCKS - 2) begin
      $display("gate_activity: ERROR run passed %0d clocks", MAX_CLOCKS - 2);
      $error("GATE ACTIVITY FAIL");
      $finish;
    end
  end

endmodule
