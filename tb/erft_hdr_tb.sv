// Erft-HDR top-level testbench

module erft_hdr_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import erft_ref_pkg::*;

  // register offsets
  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] RATIO = 12'h008;
  localparam bit [11:0] SAT = 12'h00c;
  localparam bit [11:0] MOTION = 12'h010;
  localparam bit [11:0] EPS = 12'h014;
  localparam bit [11:0] FRAME_LINES = 12'h018;
  localparam bit [11:0] INFO = 12'h01c;
  localparam bit [11:0] NOISE = 12'h040;

  // status bits
  localparam int LINE_ERR = 0;
  localparam int SOF_ERR = 1;
  localparam int EOF_ERR = 2;
  localparam int DROP_ERR = 3;

  // scenes
  localparam int NATURAL = 0;
  localparam int CLAMP = 1;
  localparam int RANDOM = 2;
  localparam int MIXED = 3;
  localparam int GRADIENT = 4;
  localparam int FILE_SCENE = 5;

  // line faults
  localparam int GAP = 0;
  localparam int EOL_EARLY = 1;
  localparam int EOL_MISSING = 2;
  localparam int EOF_EARLY = 3;
  localparam int SOF_LATE = 4;
  localparam int BLANK_PIXEL = 5;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 1;
  logic hresetn = 1;
  logic in_valid = 0, in_sof = 0, in_eol = 0, in_eof = 0;
  logic [11:0] in_long = 0, in_short = 0;
  wire out_valid, out_sof, out_eol, out_eof;
  wire [19:0] out_pixel;
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = 0;
  logic [1:0] ahb_htrans = 0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 0;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout, ahb_hresp;
  logic hready_hold = 0;
  wire ahb_hready = ahb_hreadyout & ~hready_hold;
  logic test_mode = 0, scan_en = 0;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;

  erft_hdr dut (
    .clk, .rst_n, .hclk, .hresetn,
    .in_valid, .in_sof, .in_eol, .in_eof, .in_long, .in_short,
    .out_valid, .out_sof, .out_eol, .out_eof, .out_pixel,
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hready, .ahb_hwdata,
    .ahb_hrdata, .ahb_hreadyout, .ahb_hresp,
    .test_mode, .scan_en, .scan_in, .scan_out
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  real clk_period = 9.433;
  real hclk_period = 15.151;
  real hclk_phase_ps = 0;
  real hclk_stretch = 0;
  int watchdog_clocks = 150000;
  int guide_bits = 8;
  Merge merge;

  // bookkeeping
  int errors = 0;
  int cycle = 0;
  int frame_count = 0;
  int frame_no = 0;
  int outputs_checked = 0;
  int max_latency = -1;
  real min_ppc = 10.0;
  real edge_time = 0;
  real first_edge_time = 0;
  bit checking = 0;
  bit [31:0] rng = 1;

  task automatic fail(string msg);
    errors++;
    if (errors <= 40) $display("ERROR [clock %0d, %0t]: %s", cycle, $realtime, msg);
    if (errors == 40) $display("ERROR: further errors are counted, not printed");
  endtask

  function automatic int unsigned hash(int unsigned a, int unsigned b, int unsigned c, int unsigned d);
    int unsigned h;
    h = a * 32'h9e3779b1 ^ b * 32'h85ebca77 ^ c * 32'hc2b2ae3d ^ d * 32'h27d4eb2f ^ 32'h165667b1;
    h ^= h >> 15;
    h *= 32'h2c1b3c6d;
    h ^= h >> 12;
    h *= 32'h297a2d39;
    h ^= h >> 15;
    return h;
  endfunction

  function automatic int unsigned random_word();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int random_range(int lo, int hi);
    return lo + int'(random_word() % (hi - lo + 1));
  endfunction

  // configuration and status model

  bit [31:0] shadow[int];
  config_t bank_handover;
  config_t core_cands[$];
  bit commit_busy = 0;
  config_t forbidden[$];
  config_t commit_new;
  bit [3:0] st_must = 0, st_may = 0;
  int st_last[4] = '{-100000, -100000, -100000, -100000};
  int st_last_any = -100000;

  function automatic bit [31:0] reg_mask(int offset);
    case (offset)
      CTRL: return 32'h1;
      RATIO: return 32'hff;
      SAT: return 32'h00ff0fff;
      MOTION: return 32'hffff;
      EPS: return 32'hffff;
      FRAME_LINES: return 32'h7ff;
      default: return (offset >= NOISE && offset < NOISE + 64) ? 32'hff : 32'h0;
    endcase
  endfunction

  function automatic bit reg_exists(int offset);
    return offset <= INFO || (offset >= NOISE && offset < NOISE + 64);
  endfunction

  function automatic void shadow_from_config(config_t c);
    shadow[CTRL] = {31'd0, c.enable};
    shadow[RATIO] = {24'd0, c.ratio};
    shadow[SAT] = {8'd0, c.sat_slope, 4'd0, c.sat_knee};
    shadow[MOTION] = {16'd0, c.motion_gain, c.motion_thresh};
    shadow[EPS] = {16'd0, c.eps};
    shadow[FRAME_LINES] = {21'd0, c.frame_lines};
    for (int k = 0; k < 16; k++) shadow[NOISE + 4 * k] = {24'd0, c.noise[k]};
  endfunction

  function automatic config_t config_from_shadow();
    config_t c;
    c.enable = shadow[CTRL][0];
    c.ratio = shadow[RATIO][7:0];
    c.sat_knee = shadow[SAT][11:0];
    c.sat_slope = shadow[SAT][23:16];
    c.motion_thresh = shadow[MOTION][7:0];
    c.motion_gain = shadow[MOTION][15:8];
    c.eps = shadow[EPS][15:0];
    c.frame_lines = shadow[FRAME_LINES][10:0];
    for (int k = 0; k < 16; k++) c.noise[k] = shadow[NOISE + 4 * k][7:0];
    return c;
  endfunction

  function automatic bit [31:0] lane_mask(bit [11:0] addr, bit [2:0] size);
    case (size)
      3'd0: return 32'hff << (8 * addr[1:0]);
      3'd1: return 32'hffff << (8 * addr[1:0]);
      default: return 32'hffff_ffff;
    endcase
  endfunction

  function automatic void raise_event(int kind, bit must);
    if (must) st_must[kind] = 1;
    else st_may[kind] = 1;
    st_last[kind] = cycle;
    st_last_any = cycle;
  endfunction

  // An event raised shortly before a reset may be lost or delivered, so it becomes optional.
  function automatic void events_in_flight_optional();
    for (int k = 0; k < 4; k++)
      if (cycle - st_last[k] < 200 && st_must[k]) begin
        st_must[k] = 0;
        st_may[k] = 1;
      end
  endfunction

  function automatic bit config_in(config_t c, const ref config_t list[$]);
    foreach (list[i]) if (list[i] == c) return 1;
    return 0;
  endfunction

  // pixel stream predictor and output scoreboard

  FrameRecord open_frame;
  FrameRecord pending[$];
  FrameRecord done_frames[$];
  bit in_line = 0;
  int col = 0;
  int last_end = -100000;
  bit line_frame = 0;
  bit last_line_open = 0;
  bit [11:0] prev_long = 0, prev_short = 0;
  int idle_at = 0;
  bit blind = 1;
  bit in_reset = 0;
  int release_cycle = 0;
  bit valid_while_blind = 0;
  int invalid_run = 0;
  int line_errors_seen = 0;
  int golden_next[$];
  string golden_names[$];
  int golden_data[$][];

  task automatic line_error(bit must, string what);
    line_errors_seen++;
    raise_event(LINE_ERR, must);
    if (must) $display("  clock %0d: line error (%s)", cycle, what);
  endtask

  function automatic void compute_expected(FrameRecord f);
    f.expect_out.delete();
    foreach (f.cand[c]) begin
      Result r = new;
      merge.run(f.lin, f.sin, f.height, f.cand[c], r.value);
      f.expect_out.push_back(r);
      if (c == 0) begin
        f.clamp_low = merge.clamp_low;
        f.clamp_high = merge.clamp_high;
      end
    end
  endfunction

  task automatic check_value(FrameRecord f, int i);
    bit ok = 0;
    int got = f.got[i];
    int x = i % WIDTH, y = i / WIDTH;
    foreach (f.cand[c]) if (f.cand_ok[c] && f.expect_out[c].value[i] == got) ok = 1;
    if (ok) begin
      foreach (f.cand[c]) if (f.expect_out[c].value[i] != got) f.cand_ok[c] = 0;
    end else begin
      int c0 = 0;
      foreach (f.cand[c]) if (f.cand_ok[c]) begin c0 = c; break; end
      f.errors++;
      if (f.errors <= 8)
        fail($sformatf("frame %0d pixel (%0d, %0d) at clock %0d: expected %0d, got %0d", f.id, x, y,
                       f.got_clock[i], f.expect_out[c0].value[i], got));
      else errors++;
    end
    if (f.has_golden && f.golden[i] != got) begin
      f.errors++;
      if (f.errors <= 8)
        fail($sformatf("frame %0d pixel (%0d, %0d): %s holds %0d, got %0d", f.id, x, y, f.golden_name,
                       f.golden[i], got));
      else errors++;
    end
    f.checked++;
    outputs_checked++;
  endtask

  task automatic end_frame();
    FrameRecord f = open_frame;
    int h = f.height;
    int period = h >= 2 ? f.start[h - 1] - f.start[h - 2] : 1296;
    int mismatch = 0;
    f.ended = 1;
    for (int k = 1; k <= 4; k++) f.start.push_back(f.start[h - 1] + k * period);
    idle_at = f.start[h + 3] + WIDTH + IDLE_CLOCKS;
    f.blank = period - WIDTH;
    open_frame = null;
    compute_expected(f);
    if (f.has_golden) begin
      if (f.golden.size() != f.pixels()) fail($sformatf("%s has %0d words, the frame %0d pixels", f.golden_name,
                                                        f.golden.size(), f.pixels()));
      else
        for (int i = 0; i < f.pixels(); i++)
          if (f.golden[i] != f.expect_out[0].value[i]) begin
            mismatch++;
            if (mismatch <= 4)
              fail($sformatf("reference and %s disagree at (%0d, %0d): %0d against %0d", f.golden_name,
                             i % WIDTH, i / WIDTH, f.expect_out[0].value[i], f.golden[i]));
          end
    end
    $display("  clock %0d: frame %0d ends with %0d lines, line period %0d, flush %0d to %0d", cycle, f.id, h,
             period, f.start[h], f.start[h + 3] + WIDTH - 1);
    foreach (f.got[i]) check_value(f, i);
  endtask

  task automatic start_frame();
    FrameRecord f;
    config_t cands[$];
    cands = core_cands;
    if (commit_busy && !config_in(commit_new, cands)) cands.push_back(commit_new);
    foreach (cands[i])
      if (cands[i].frame_lines != cands[0].frame_lines || cands[i].enable != cands[0].enable)
        fail("bench: frame start while the candidate configurations differ in framing");
    if (!cands[0].enable) begin
      $display("  clock %0d: frame start while disabled, dropped", cycle);
      raise_event(DROP_ERR, 0);
      line_frame = 0;
      return;
    end
    f = new(frame_count++);
    f.cand = cands;
    foreach (cands[i]) f.cand_ok.push_back(1);
    f.forbidden = forbidden;
    f.start.push_back(cycle);
    f.height = 1;
    if (golden_next.size() > 0) begin
      f.has_golden = 1;
      f.golden = golden_data[golden_next[0]];
      f.golden_name = golden_names[golden_next[0]];
      void'(golden_next.pop_front());
    end
    open_frame = f;
    pending.push_back(f);
    line_frame = 1;
    $display("  clock %0d: frame %0d starts, %0d candidate configuration(s), first: %s", cycle, f.id,
             cands.size(), config_text(cands[0]));
  endtask

  task automatic frame_line_end(bit eof_here);
    FrameRecord f = open_frame;
    if (eof_here) end_frame();
    else if (f.height == int'(f.cand[0].frame_lines)) begin
      raise_event(EOF_ERR, 1);
      $display("  clock %0d: frame %0d reaches FRAME_LINES without in_eof", cycle, f.id);
      end_frame();
    end
  endtask

  task automatic line_start(bit sof, bit eol, bit eof);
    in_line = 1;
    col = 0;
    line_frame = 0;
    if (open_frame != null) begin
      if (sof) begin
        raise_event(SOF_ERR, 1);
        raise_event(DROP_ERR, 1);
        $display("  clock %0d: in_sof inside frame %0d", cycle, open_frame.id);
        end_frame();
      end else begin
        line_frame = 1;
        open_frame.start.push_back(cycle);
        open_frame.height++;
      end
    end else if (sof) begin
      if (cycle < idle_at - 4) begin
        raise_event(DROP_ERR, 1);
        $display("  clock %0d: in_sof before the block is idle, frame dropped", cycle);
      end else if (cycle <= idle_at + 4) fail($sformatf("bench: in_sof within 4 clocks of the idle point %0d", idle_at));
      else start_frame();
    end
    if (eol) line_error(line_frame, "in_eol on column 0");
    if (eof) line_error(line_frame, "in_eof on column 0");
  endtask

  task automatic predict();
    bit v = in_valid === 1'b1;
    bit sof = v && in_sof === 1'b1;
    bit eol = v && in_eol === 1'b1;
    bit eof = v && in_eof === 1'b1;
    bit [11:0] l = in_long, s = in_short;

    // reset handling
    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        $display("  clock %0d: core reset", cycle);
        events_in_flight_optional();
        if (open_frame != null) $display("  clock %0d: frame %0d is lost in the reset", cycle, open_frame.id);
        open_frame = null;
        pending.delete();
        core_cands.delete();
        core_cands.push_back(bank_handover);
        in_line = 0;
        idle_at = 0;
      end
      in_reset = 1;
      blind = 1;
      valid_while_blind = 0;
      return;
    end
    if (in_reset) begin
      in_reset = 0;
      release_cycle = cycle;
    end
    invalid_run = v ? 0 : invalid_run + 1;

    // Pixels close to a core reset leave the line phase unknown, so ignore input until a long quiet spell.
    if (blind) begin
      if (v) valid_while_blind = 1;
      if (cycle >= release_cycle + 100 && (!valid_while_blind || invalid_run >= 1300)) begin
        blind = 0;
        in_line = 0;
        last_end = -100000;
      end else begin
        if (sof) begin
          if (cycle >= release_cycle + 100) fail("bench: in_sof while the line phase is unknown");
          raise_event(DROP_ERR, 0);
        end
        if (v) raise_event(LINE_ERR, 0);
        return;
      end
    end

    // line and frame tracking
    if (in_line) begin
      col++;
      if (v) begin
        prev_long = l;
        prev_short = s;
      end else line_error(line_frame, $sformatf("in_valid low on column %0d", col));
      if (sof) line_error(line_frame, $sformatf("in_sof on column %0d", col));
      if (eol != (col == WIDTH - 1)) line_error(line_frame, $sformatf("in_eol wrong on column %0d", col));
      if (eof && col != WIDTH - 1) line_error(line_frame, $sformatf("in_eof on column %0d", col));
      if (line_frame) begin
        open_frame.lin.push_back(prev_long);
        open_frame.sin.push_back(prev_short);
      end
      if (col == WIDTH - 1) begin
        in_line = 0;
        last_end = cycle;
        if (line_frame) frame_line_end(eof);
        last_line_open = line_frame && open_frame != null;
      end
    end else if (v) begin
      if (cycle - last_end <= MIN_BLANK) line_error(last_line_open, "pixel in the blanking");
      else begin
        prev_long = l;
        prev_short = s;
        line_start(sof, eol, eof);
        if (line_frame) begin
          open_frame.lin.push_back(l);
          open_frame.sin.push_back(s);
        end
      end
    end
  endtask

  task automatic score_output();
    FrameRecord f;
    if (rst_n !== 1'b1) begin
      // From a random power-up state the reset acts at the first edge it meets.
      if (reset_clocks >= 2 && out_valid !== 1'b0) fail("out_valid is not 0 during the core reset");
      return;
    end
    if (out_valid === 1'b1) begin
      int x, y, due;
      if (pending.size() == 0) begin
        fail($sformatf("output pixel %0d with no frame outstanding", out_pixel));
        return;
      end
      f = pending[0];
      x = f.next_x;
      y = f.next_y;
      if (f.start.size() <= y + 4) begin
        fail($sformatf("frame %0d pixel (%0d, %0d) leaves before line %0d has started", f.id, x, y, y + 4));
        due = -1;
      end else begin
        due = f.start[y + 4] + x + LATENCY;
        if (cycle != due) fail($sformatf("frame %0d pixel (%0d, %0d) at clock %0d, due at %0d", f.id, x, y, cycle, due));
        if (cycle - f.start[y + 4] - x > max_latency) max_latency = cycle - f.start[y + 4] - x;
      end
      if (out_sof !== (x == 0 && y == 0)) fail($sformatf("frame %0d pixel (%0d, %0d): out_sof %b", f.id, x, y, out_sof));
      if (out_eol !== (x == WIDTH - 1)) fail($sformatf("frame %0d pixel (%0d, %0d): out_eol %b", f.id, x, y, out_eol));
      if (out_eof !== (f.ended && y == f.height - 1 && x == WIDTH - 1))
        fail($sformatf("frame %0d pixel (%0d, %0d): out_eof %b", f.id, x, y, out_eof));
      if ($isunknown(out_pixel)) fail($sformatf("frame %0d pixel (%0d, %0d) is unknown", f.id, x, y));
      f.got.push_back(int'(out_pixel));
      f.got_clock.push_back(cycle);
      if (f.first_clock < 0) f.first_clock = cycle;
      f.last_clock = cycle;
      if (f.ended) check_value(f, f.got.size() - 1);
      if (x == WIDTH - 1) begin
        f.next_x = 0;
        f.next_y++;
      end else f.next_x++;
      if (f.ended && f.next_y == f.height) finish_frame();
    end else begin
      if (out_valid !== 1'b0) fail("out_valid is unknown");
      else if (out_sof !== 0 || out_eol !== 0 || out_eof !== 0 || out_pixel !== 0)
        fail("output markers or pixel not 0 while out_valid is 0");
      if (pending.size() > 0) begin
        f = pending[0];
        if (f.start.size() > f.next_y + 4 && cycle >= f.start[f.next_y + 4] + f.next_x + LATENCY) begin
          fail($sformatf("frame %0d pixel (%0d, %0d) missing, due at clock %0d", f.id, f.next_x, f.next_y,
                         f.start[f.next_y + 4] + f.next_x + LATENCY));
          void'(pending.pop_front());
        end
      end
    end
  endtask

  function automatic int differing_pixels(FrameRecord f, int reference, config_t other);
    int alternative[];
    int count = 0;
    merge.run(f.lin, f.sin, f.height, other, alternative);
    foreach (alternative[i]) if (alternative[i] != f.expect_out[reference].value[i]) count++;
    return count;
  endfunction

  // Prove that the pixels tell the candidate sets apart, and apart from every excluded set.
  task automatic check_distinct(FrameRecord f);
    int count;
    foreach (f.cand[c])
      for (int k = c + 1; k < f.cand.size(); k++) begin
        count = differing_pixels(f, c, f.cand[k]);
        $display("  frame %0d: candidate sets %0d and %0d differ in %0d pixels", f.id, c, k, count);
        if (count == 0) fail($sformatf("bench: frame %0d cannot tell candidate sets %0d and %0d apart", f.id, c, k));
      end
    foreach (f.forbidden[i]) begin
      count = differing_pixels(f, f.matched < 0 ? 0 : f.matched, f.forbidden[i]);
      $display("  frame %0d: excluded set %0d (%s) differs in %0d pixels", f.id, i, config_text(f.forbidden[i]), count);
      if (count == 0) fail($sformatf("bench: frame %0d cannot be told from excluded set %0d", f.id, i));
    end
  endtask

  task automatic finish_frame();
    FrameRecord f = pending.pop_front();
    int matched = -1;
    real ppc = real'(f.pixels()) / real'(f.last_clock - f.first_clock + 1);
    int match_count = 0;
    foreach (f.cand[c]) if (f.cand_ok[c]) begin
      if (matched < 0) matched = c;
      match_count++;
    end
    f.matched = matched;
    check_distinct(f);
    $display("  clock %0d: frame %0d done, %0d pixels checked, %0d errors, configuration %0d of %0d, %0.5f pixels per clock",
             cycle, f.id, f.checked, f.errors, matched, f.cand.size(), ppc);
    if (f.blank == MIN_BLANK && ppc < min_ppc) min_ppc = ppc;
    // Drop the sets that this frame has ruled out. Sets staged after its start stay.
    if (f.errors == 0 && match_count == 1)
      foreach (f.cand[c])
        if (c != matched)
          foreach (core_cands[k])
            if (core_cands[k] == f.cand[c]) begin
              core_cands.delete(k);
              break;
            end
    done_frames.push_back(f);
  endtask

  int reset_clocks = 0;

  always @(posedge clk) begin
    cycle++;
    reset_clocks = (rst_n === 1'b1) ? 0 : reset_clocks + 1;
    edge_time = $realtime;
    if (cycle == 1) first_edge_time = $realtime;
    if (rst_n === 1'b0) checking = 1;
    if (checking) begin
      predict();
      score_output();
    end
  end

  // AHB bus rules on every hclk edge
  bit read_phase = 0;
  bit bus_checking = 0;
  always @(posedge hclk) begin
    if (hresetn === 1'b0) begin
      bus_checking = 1;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("AHB response not OKAY and ready during hresetn");
      read_phase = 0;
    end else if (bus_checking) begin
      if (!read_phase && ahb_hrdata !== 32'd0) fail($sformatf("ahb_hrdata 0x%08h outside a read data phase", ahb_hrdata));
      if ($isunknown({ahb_hreadyout, ahb_hresp})) fail("AHB response unknown");
      if (ahb_hready) read_phase = ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
    end
  end

  // AHB-Lite master

  typedef struct {
    bit sel;
    bit [1:0] trans;
    bit write;
    bit [11:0] addr;
    bit [2:0] size;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit resp;
    bit first_error;
    int waits;
  } transfer_t;

  // Inputs change on the falling edge, away from the edge that samples them.
  task automatic bus_run(ref transfer_t q[$]);
    int a = 0, d = -1;
    if (!hclk_low_edge) @(negedge hclk);
    hclk_low_edge = 0;
    ahb_hsel = q[0].sel;
    ahb_htrans = q[0].trans;
    ahb_hwrite = q[0].write;
    ahb_haddr = q[0].addr;
    ahb_hsize = q[0].size;
    forever begin
      bit ready, resp;
      bit [31:0] rdata;
      @(posedge hclk);
      ready = ahb_hready;
      resp = ahb_hresp;
      rdata = ahb_hrdata;
      if (d >= 0) begin
        if (!ready) begin
          q[d].waits++;
          if (resp && q[d].waits == 1) q[d].first_error = 1;
        end else begin
          q[d].resp = resp;
          q[d].rdata = rdata;
        end
      end
      @(negedge hclk);
      if (ready) begin
        d = a < q.size() ? a : -1;
        a++;
        if (a < q.size()) begin
          ahb_hsel = q[a].sel;
          ahb_htrans = q[a].trans;
          ahb_hwrite = q[a].write;
          ahb_haddr = q[a].addr;
          ahb_hsize = q[a].size;
        end else begin
          ahb_hsel = 0;
          ahb_htrans = 2'b00;
          ahb_hwrite = 0;
        end
        if (d >= 0) ahb_hwdata = q[d].write ? q[d].wdata : 32'd0;
        else ahb_hwdata = 32'd0;
        if (d < 0) break;
      end
    end
  endtask

  function automatic transfer_t transfer(bit write, bit [11:0] addr, bit [2:0] size = 2, bit [31:0] wdata = 0);
    transfer_t t;
    t.sel = 1;
    t.trans = 2'b10;
    t.write = write;
    t.addr = addr;
    t.size = size;
    t.wdata = wdata;
    t.resp = 0;
    t.first_error = 0;
    t.waits = 0;
    t.rdata = 0;
    return t;
  endfunction

  // track a write that the slave took
  task automatic shadow_write(bit [11:0] addr, bit [2:0] size, bit [31:0] data);
    int offset = {addr[11:2], 2'b00};
    bit [31:0] lanes = lane_mask(addr, size);
    if (offset == STATUS || offset == INFO) return;
    if (offset == CTRL && lanes[1] && data[1]) begin
      commit_busy = 1;
      commit_new = config_from_shadow();
      commit_new.enable = (shadow[CTRL][0] & ~lanes[0]) | (data[0] & lanes[0]);
      if (commit_new.enable != shadow[CTRL][0]) fail("bench: commit write changes ENABLE");
    end
    shadow[offset] = (shadow[offset] & ~(lanes & reg_mask(offset))) | (data & lanes & reg_mask(offset));
  endtask

  function automatic bit expect_error(bit [11:0] addr, bit [2:0] size);
    int offset = {addr[11:2], 2'b00};
    if (size > 3'd2) return 1;
    if (size == 3'd1 && addr[0]) return 1;
    if (size == 3'd2 && addr[1:0] != 0) return 1;
    return !reg_exists(offset);
  endfunction

  function automatic bit [31:0] place(bit [11:0] addr, bit [2:0] size, bit [31:0] value);
    bit [31:0] mask = lane_mask(addr, size);
    bit [31:0] junk = random_word();
    return ((value << (8 * addr[1:0])) & mask) | (junk & ~mask);
  endfunction

  task automatic check_response(transfer_t t, string what);
    if (expect_error(t.addr, t.size)) begin
      if (!t.first_error || t.waits != 1 || !t.resp)
        fail($sformatf("%s 0x%03h size %0d: expected the two-cycle ERROR, saw %0d wait(s), first %b, resp %b", what,
                       t.addr, t.size, t.waits, t.first_error, t.resp));
    end else if (t.resp || t.waits != 0)
      fail($sformatf("%s 0x%03h size %0d: expected OKAY with no wait, saw resp %b after %0d wait(s)", what, t.addr,
                     t.size, t.resp, t.waits));
  endtask

  task automatic write_reg(bit [11:0] addr, bit [31:0] value, bit [2:0] size = 2);
    transfer_t q[$];
    q.push_back(transfer(1, addr, size, place(addr, size, value)));
    bus_run(q);
    check_response(q[0], "write");
    if (!expect_error(addr, size)) shadow_write(addr, size, q[0].wdata);
  endtask

  task automatic read_reg(bit [11:0] addr, output bit [31:0] value, input bit [2:0] size = 2);
    transfer_t q[$];
    q.push_back(transfer(0, addr, size));
    bus_run(q);
    check_response(q[0], "read");
    value = q[0].rdata;
  endtask

  task automatic expect_reg(bit [11:0] addr, bit [31:0] value, string what);
    bit [31:0] got;
    read_reg(addr, got);
    if (got !== value) fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, got, value));
  endtask

  task automatic write_config(config_t c);
    write_reg(RATIO, {24'd0, c.ratio});
    write_reg(SAT, {8'd0, c.sat_slope, 4'd0, c.sat_knee});
    write_reg(MOTION, {16'd0, c.motion_gain, c.motion_thresh});
    write_reg(EPS, {16'd0, c.eps});
    write_reg(FRAME_LINES, {21'd0, c.frame_lines});
    for (int k = 0; k < 16; k++) write_reg(NOISE + 12'(4 * k), {24'd0, c.noise[k]});
  endtask

  // poll until COMMIT reads 0
  task automatic commit_wait();
    bit [31:0] v;
    for (int i = 0; i < 200; i++) begin
      read_reg(CTRL, v);
      if (!v[1]) begin
        core_cands.delete();
        core_cands.push_back(commit_new);
        bank_handover = commit_new;
        commit_busy = 0;
        $display("  clock %0d: commit staged: %s", cycle, config_text(commit_new));
        // Keep clear of the few clocks around a frame start in which either set may apply.
        repeat (20) @(posedge clk);
        return;
      end
    end
    fail("COMMIT still reads 1 after 200 reads");
    commit_busy = 0;
  endtask

  task automatic commit(config_t c);
    write_config(c);
    write_reg(CTRL, {30'd0, 1'b1, shadow[CTRL][0]});
    commit_wait();
  endtask

  task automatic bank_reset(int hold);
    @(negedge hclk);
    hresetn = 0;
    ahb_hsel = 0;
    ahb_htrans = 0;
    @(negedge hclk);
    $display("  clock %0d: register-bank reset", cycle);
    events_in_flight_optional();
    st_must = 0;
    shadow_from_config(config_default());
    bank_handover = config_default();
    if (commit_busy) begin
      if (!config_in(commit_new, core_cands)) core_cands.push_back(commit_new);
      commit_busy = 0;
    end
    repeat (hold) @(negedge hclk);
    hresetn = 1;
  endtask

  task automatic core_reset(int hold);
    @(negedge clk);
    rst_n = 0;
    repeat (hold) @(negedge clk);
    rst_n = 1;
  endtask

  // check and clear STATUS at a quiet point
  task automatic status_check(string label, output bit [3:0] seen);
    bit [31:0] v, after;
    while (cycle - st_last_any < 200) @(posedge clk);
    repeat (4) @(posedge hclk);
    read_reg(STATUS, v);
    seen = v[3:0];
    $display("  clock %0d: %s: STATUS 0x%03h, required %04b, allowed %04b", cycle, label, v, st_must, st_must | st_may);
    if (v[31:4] != 0) fail($sformatf("%s: STATUS has reserved bits set: 0x%08h", label, v));
    for (int k = 0; k < 4; k++) begin
      if (st_must[k] && !v[k]) fail($sformatf("%s: STATUS bit %0d not set", label, k));
      if (v[k] && !st_must[k] && !st_may[k]) fail($sformatf("%s: STATUS bit %0d set without its event", label, k));
    end
    if (v[3:0] != 0) begin
      write_reg(STATUS, {28'd0, v[3:0]});
      read_reg(STATUS, after);
      if (after[3:0] != 0) fail($sformatf("%s: STATUS reads 0x%03h after the clear", label, after));
    end
    st_must = 0;
    st_may = 0;
  endtask

  // pixel source

  typedef struct {
    int y;
    int x;
    int kind;
  } fault_t;

  fault_t faults[$];
  int file_pixels[$][];
  int file_scene = 0;

  function automatic bit [23:0] exposures(int radiance_long, int radiance_short, int noise_long, int noise_short);
    int l = radiance_long + noise_long;
    int s = radiance_short + noise_short;
    l = l < 0 ? 0 : (l > 4095 ? 4095 : l);
    s = s < 0 ? 0 : (s > 4095 ? 4095 : s);
    return {12'(l), 12'(s)};
  endfunction

  function automatic bit [23:0] scene_pixel(int scene, int frame, int x, int y);
    int unsigned h = hash(seed, frame, x, y);
    int r, moved, noise_l, noise_s;
    case (scene)
      CLAMP: begin
        // bands of saturated, clean, moving and matched pixels, a few columns each
        int band = (x / 9 + y / 3) % 6;
        noise_l = int'(h % 9) - 4;
        noise_s = int'((h >> 8) % 3) - 1;
        case (band)
          0, 2: return exposures(3000, 187, noise_l, noise_s);
          1: return exposures(4095, 330, 0, noise_s);
          3, 5: return exposures(2000, 125, noise_l, noise_s);
          default: return exposures(1000, 200, noise_l, noise_s);
        endcase
      end
      RANDOM: return h[23:0];
      GRADIENT: return exposures(x * 3 + y * 7, (x * 3 + y * 7) / 16, 0, 0);
      FILE_SCENE: return 24'(file_pixels[file_scene][y * WIDTH + x]);
      default: begin
        // smooth radiance, texture, a highlight and an object that moves between the two exposures
        if (scene == MIXED && x < 160) return 24'h6a1_06a;
        if (scene == MIXED && x >= 1000 && x < 1100) return h[23:0];
        r = 300 + (x * 5 + y * 60) % 3200 + int'(h[5:0]) + ((x / 37 + y) % 2) * 200;
        if (x >= 900 && x < 1000) r = 30000 + x * 10;
        moved = r;
        if (x >= 300 + 37 * frame && x < 460 + 37 * frame) r = r / 3 + 2400;
        if (x >= 300 + 37 * frame + 20 && x < 460 + 37 * frame + 20) moved = moved / 3 + 2400;
        noise_l = int'(h[11:8]) - 8;
        noise_s = int'(h[14:12]) - 4;
        return exposures(r, moved / 16, noise_l, noise_s);
      end
    endcase
  endfunction

  // Each slot is one sampled clock. A caller that has just changed rst_n on a falling edge sets slot_now,
  // so that the next pixel meets the first rising edge after it.
  bit slot_now = 0;
  bit hclk_low_edge = 0;

  task automatic next_slot();
    if (!slot_now) @(negedge clk);
    slot_now = 0;
  endtask

  task automatic drive_idle(int clocks);
    for (int k = 0; k < clocks; k++) begin
      next_slot();
      in_valid = 0;
      in_sof = 0;
      in_eol = 0;
      in_eof = 0;
      in_long = 0;
      in_short = 0;
    end
  endtask

  function automatic int fault_at(int y, int x);
    foreach (faults[i]) if (faults[i].y == y && faults[i].x == x) return faults[i].kind;
    return -1;
  endfunction

  task automatic send_line(int scene, int frame, int y, bit sof, bit eof, int blank, int stop = WIDTH);
    for (int x = 0; x < stop; x++) begin
      bit [23:0] p = scene_pixel(scene, frame, x, y);
      int kind = fault_at(y, x);
      next_slot();
      in_valid = kind != GAP;
      in_sof = (sof && x == 0) || kind == SOF_LATE;
      in_eol = (x == WIDTH - 1 && kind != EOL_MISSING) || kind == EOL_EARLY;
      in_eof = (eof && x == WIDTH - 1) || kind == EOF_EARLY;
      in_long = kind == GAP ? 12'(random_word()) : p[23:12];
      in_short = kind == GAP ? 12'(random_word()) : p[11:0];
    end
    if (stop < WIDTH) return;
    for (int k = 1; k <= blank; k++) begin
      bit stray = fault_at(y, WIDTH + k) == BLANK_PIXEL;
      next_slot();
      in_valid = stray;
      in_sof = 0;
      in_eol = 0;
      in_eof = 0;
      in_long = stray ? 12'(random_word()) : 12'd0;
      in_short = stray ? 12'(random_word()) : 12'd0;
    end
  endtask

  task automatic send_frame(int scene, int lines, int blank = MIN_BLANK, bit with_eof = 1, int sof_line = -1);
    int frame = frame_no++;
    for (int y = 0; y < lines; y++) send_line(scene, frame, y, y == 0 || y == sof_line, with_eof && y == lines - 1, blank);
    faults.delete();
  endtask

  task automatic wait_idle(int margin = 16);
    while (open_frame != null || blind || cycle < idle_at + margin) @(posedge clk);
  endtask

  task automatic wait_outputs();
    while (pending.size() > 0) @(posedge clk);
  endtask

  function automatic config_t random_config();
    config_t c = config_default();
    c.ratio = 8'(random_range(1, 255));
    c.sat_knee = 12'(random_range(2000, 4095));
    c.sat_slope = 8'(random_word());
    c.motion_thresh = 8'(random_word());
    c.motion_gain = 8'(random_word());
    c.eps = random_range(0, 3) == 0 ? 16'd0 : 16'(random_word() >> random_range(0, 15));
    for (int k = 0; k < 16; k++) c.noise[k] = 8'(random_word());
    return c;
  endfunction

  // runs

  task automatic bring_up();
    bit [31:0] info;
    // Pull both resets low after time 0 so that asynchronous resets see an edge.
    shadow_from_config(config_default());
    bank_handover = config_default();
    #1;
    rst_n = 0;
    hresetn = 0;
    repeat (3) @(negedge hclk);
    hresetn = 1;
    repeat (2) @(negedge clk);
    rst_n = 1;
    repeat (8) @(posedge hclk);
    read_reg(INFO, info);
    if (info < 7 || info > 9) begin
      fail($sformatf("INFO reads %0d, outside the guide widths 7 to 9", info));
      info = 8;
    end
    guide_bits = int'(info);
    merge = new(guide_bits);
    $display("  clock %0d: out of reset, GUIDE_BITS %0d", cycle, guide_bits);
    while (blind) @(posedge clk);
  endtask

  task automatic last_frames(int count, output bit ok);
    ok = done_frames.size() >= count;
    if (!ok) fail($sformatf("only %0d frames completed, %0d expected", done_frames.size(), count));
  endtask

  function automatic real time_of(int clock);
    return edge_time - real'(cycle - clock) * (edge_time - first_edge_time) / real'(cycle - 1);
  endfunction

  task automatic run_workload();
    FrameRecord last;
    int idle_start;
    bit [3:0] seen;
    bit ok;
    for (int f = 0; f < 3; f++) begin
      $display("workload: frame %0d of 3", f + 1);
      send_frame(NATURAL, 8);
      if (f < 2) wait_idle();
    end
    wait_outputs();
    last_frames(3, ok);
    if (!ok) return;
    last = done_frames[done_frames.size() - 1];
    idle_start = last.start[last.height + 3] + WIDTH + IDLE_CLOCKS + 100;
    while (cycle < idle_start + 2100) @(posedge clk);
    status_check("workload", seen);
    $display("FIGURE busy_start_ns %0d", int'($ceil(time_of(last.start[4] + 52))));
    $display("FIGURE busy_end_ns %0d", int'($floor(time_of(last.start[last.height - 1] + WIDTH - 1))));
    $display("FIGURE flush_start_ns %0d", int'($ceil(time_of(last.start[last.height]))));
    $display("FIGURE flush_end_ns %0d", int'($floor(time_of(last.start[last.height + 3] + WIDTH))));
    $display("FIGURE idle_start_ns %0d", int'($ceil(time_of(idle_start))));
    $display("FIGURE idle_end_ns %0d", int'($floor(time_of(idle_start + 2000))));
    $display("FIGURE pixels_per_clock %0.5f", min_ppc);
  endtask

  task automatic run_blanking();
    int blanks[4] = '{16, 17, 18, 120};
    bit [3:0] seen;
    foreach (blanks[i]) begin
      $display("blanking: frame with %0d clocks of horizontal blanking", blanks[i]);
      send_frame(i % 2 ? GRADIENT : NATURAL, 5, blanks[i]);
      wait_idle(16 + 40 * i);
    end
    wait_outputs();
    status_check("blanking", seen);
  endtask

  task automatic run_slope_clamp();
    config_t c = config_default();
    FrameRecord f;
    bit [3:0] seen;
    bit ok;
    c.eps = 16'd1;
    commit(c);
    $display("slope clamp: saturation and motion bands, EPS 1");
    send_frame(CLAMP, 6);
    wait_outputs();
    last_frames(1, ok);
    if (!ok) return;
    f = done_frames[done_frames.size() - 1];
    $display("slope clamp: %0d pixels clamp low, %0d clamp high", f.clamp_low, f.clamp_high);
    if (f.clamp_low == 0 || f.clamp_high == 0) fail("the scene does not drive the slope into both clamps");
    status_check("slope clamp", seen);
  endtask

  task automatic run_commit_idle();
    config_t n = config_default(), m = config_default();
    bit ok;
    bit [3:0] seen;
    FrameRecord f;
    n.ratio = 12;
    for (int k = 0; k < 16; k++) n.noise[k] = 8'(60 - 3 * k);
    m.ratio = 24;
    m.motion_thresh = 8'h30;
    $display("commit idle: frame with the reset configuration");
    send_frame(NATURAL, 2);
    wait_idle(500);
    $display("commit idle: commit while the root clock gate is closed");
    commit(n);
    forbidden = '{config_default()};
    drive_idle(300);
    $display("commit idle: frame that must use ratio 12 and the new noise table");
    fork
      send_frame(NATURAL, 2);
      begin
        while (open_frame == null || open_frame.height < 2) @(posedge clk);
        commit(m);
      end
    join
    wait_idle();
    forbidden = '{n};
    send_frame(NATURAL, 1);
    wait_outputs();
    last_frames(3, ok);
    if (ok) for (int i = 1; i <= 3; i++) begin
      f = done_frames[done_frames.size() - i];
      if (f.cand.size() != 1 || f.cand[0] != (i == 1 ? m : (i == 2 ? n : config_default())))
        fail($sformatf("bench: frame %0d configuration bookkeeping", f.id));
    end
    disabled_and_double_commit(m);
    status_check("commit idle", seen);
  endtask

  // A frame must be dropped while the applied set has ENABLE 0, and of two overlapping commits the later wins.
  task automatic disabled_and_double_commit(config_t m);
    config_t p = config_default(), q = config_default();
    int frames_before;
    $display("commit idle: commit with ENABLE 0, then a frame that must be dropped");
    write_reg(CTRL, 32'h0);
    write_reg(CTRL, 32'h2);
    commit_wait();
    frames_before = done_frames.size();
    send_frame(NATURAL, 1);
    drive_idle(5400);
    if (done_frames.size() != frames_before) fail("a frame was accepted while ENABLE was 0");
    write_reg(CTRL, 32'h1);
    p.ratio = 40;
    q.ratio = 48;
    q.noise[0] = 9;
    $display("commit idle: two commits back to back");
    write_config(p);
    write_reg(CTRL, 32'h3);
    write_config(q);
    write_reg(CTRL, 32'h3);
    commit_wait();
    forbidden = '{m, p};
    send_frame(NATURAL, 1);
    wait_outputs();
  endtask

  task automatic run_bank_reset();
    config_t x = random_config(), y = random_config(), w;
    bit [3:0] seen;
    int delay;
    x.frame_lines = 960;
    y.frame_lines = 960;
    y.ratio = x.ratio ^ 8'h40;
    commit(x);
    forbidden = '{config_default()};
    $display("bank reset: register-bank reset in the middle of a frame");
    fork
      send_frame(NATURAL, 2);
      begin
        while (open_frame == null || open_frame.height < 2) @(posedge clk);
        repeat (200) @(posedge clk);
        bank_reset(3);
        expect_reg(RATIO, 32'd16, "after the register-bank reset");
        expect_reg(CTRL, 32'd1, "after the register-bank reset");
      end
    join
    wait_idle();
    $display("bank reset: register-bank reset after a finished commit");
    commit(y);
    bank_reset(2);
    expect_reg(SAT, 32'h00200e00, "after the register-bank reset");
    for (int r = 0; r < 2; r++) begin
      w = random_config();
      w.frame_lines = 960;
      w.ratio = y.ratio ^ 8'(r + 1);
      delay = r == 0 ? 0 : 1 + seed % 4;
      $display("bank reset: register-bank reset %0d hclk cycles after a COMMIT write", delay);
      fork
        send_frame(NATURAL, r == 0 ? 2 : 1);
        begin
          while (open_frame == null) @(posedge clk);
          repeat (300) @(posedge clk);
          write_config(w);
          write_reg(CTRL, 32'h3);
          repeat (delay) @(posedge hclk);
          bank_reset(2);
        end
      join
      wait_idle();
      y = w;
    end
    send_frame(NATURAL, 1);
    wait_outputs();
    foreach (done_frames[i]) if (done_frames[i].cand.size() > 1)
      $display("bank reset: frame %0d took candidate configuration %0d of %0d (0 is the earlier set)",
               done_frames[i].id, done_frames[i].matched, done_frames[i].cand.size());
    status_check("bank reset", seen);
  endtask

  task automatic run_framing();
    config_t c = config_default();
    bit [3:0] seen;
    c.frame_lines = 3;
    commit(c);
    $display("framing: five lines without in_eof, FRAME_LINES 3");
    send_frame(GRADIENT, 5, MIN_BLANK, 0);
    wait_idle();
    status_check("missing in_eof", seen);
    if (seen != 4'b0100) fail("framing: expected EOF_ERR alone");
    $display("framing: in_sof on the third line, then a frame start in the flush");
    send_frame(NATURAL, 5, MIN_BLANK, 1, 2);
    send_frame(NATURAL, 1);
    wait_idle();
    status_check("early in_sof", seen);
    if (seen != 4'b1010) fail("framing: expected SOF_ERR and DROP_ERR");
    $display("framing: malformed lines inside a frame");
    faults.push_back('{0, random_range(1, 1278), GAP});
    faults.push_back('{0, WIDTH + random_range(1, 16), BLANK_PIXEL});
    faults.push_back('{1, random_range(1, 1278), EOL_EARLY});
    faults.push_back('{1, WIDTH - 1, EOL_MISSING});
    faults.push_back('{1, WIDTH + 16, BLANK_PIXEL});
    faults.push_back('{2, random_range(1, 1278), EOF_EARLY});
    faults.push_back('{2, random_range(1, 1278), SOF_LATE});
    faults.push_back('{0, WIDTH - 1, GAP});
    send_frame(NATURAL, 3);
    wait_idle();
    wait_outputs();
    status_check("malformed lines", seen);
    if (seen != 4'b0001) fail("framing: expected LINE_ERR alone");
  endtask

  task automatic run_resets();
    config_t x = config_default(), half;
    bit [3:0] seen;
    bit ok;
    x.ratio = 20;
    x.frame_lines = 2;
    x.noise[3] = 50;
    commit(x);

    $display("resets: one event of each kind");
    faults.push_back('{0, random_range(1, 1278), GAP});
    send_frame(NATURAL, 2, MIN_BLANK, 0, 1);
    wait_idle();
    send_frame(NATURAL, 3, MIN_BLANK, 0);
    wait_idle();
    status_check("events before the core reset", seen);
    if (seen != 4'b1111) fail("resets: expected all four status bits");

    $display("resets: half-written configuration, then rst_n alone in a frame");
    write_reg(RATIO, 32'd99);
    write_reg(NOISE + 12, 32'd77);
    send_line(NATURAL, frame_no, 0, 1, 0, MIN_BLANK);
    send_line(NATURAL, frame_no, 1, 0, 0, MIN_BLANK, 600);
    frame_no++;
    @(negedge clk);
    rst_n = 0;
    slot_now = 1;
    drive_idle(10);
    rst_n = 1;
    drive_idle(300);
    status_check("after rst_n alone", seen);

    $display("resets: frame start in the first clock after rst_n rises");
    @(negedge clk);
    rst_n = 0;
    repeat (6) @(negedge clk);
    rst_n = 1;
    slot_now = 1;
    send_frame(NATURAL, 2);
    wait_idle();
    status_check("frame start at the core reset release", seen);

    $display("resets: frame after the core reset uses the committed set");
    half = x;
    half.ratio = 99;
    half.noise[3] = 77;
    forbidden = '{config_default(), half};
    faults.push_back('{0, random_range(1, 1278), GAP});
    send_frame(NATURAL, 3, MIN_BLANK, 0);
    send_frame(NATURAL, 1);
    wait_idle();

    $display("resets: hresetn alone in a frame, AHB transfer in its first cycle");
    fork
      send_frame(NATURAL, 2);
      begin
        transfer_t q[$];
        bit [31:0] v;
        while (open_frame == null || open_frame.height < 2) @(posedge clk);
        repeat (400) @(posedge clk);
        @(negedge hclk);
        hresetn = 0;
        @(negedge hclk);
        $display("  clock %0d: register-bank reset", cycle);
        events_in_flight_optional();
        st_must = 0;
        shadow_from_config(config_default());
        bank_handover = config_default();
        @(negedge hclk);
        hresetn = 1;
        hclk_low_edge = 1;
        q.push_back(transfer(1, RATIO, 2, 32'd33));
        q.push_back(transfer(0, RATIO, 2));
        bus_run(q);
        if (q[0].resp || q[0].waits || q[1].resp || q[1].waits || q[1].rdata != 33)
          fail($sformatf("AHB transfer in the first cycle after hresetn: read 0x%08h", q[1].rdata));
        shadow[RATIO] = 33;
      end
    join
    wait_idle();
    wait_outputs();
    status_check("after hresetn alone", seen);
    if (seen != 0) fail("resets: a reset created a status bit");

    $display("resets: core reset after the register-bank reset loads the defaults");
    half = config_default();
    half.ratio = 33;
    forbidden = '{x, half};
    core_reset(5);
    drive_idle(200);
    send_frame(NATURAL, 1);
    wait_outputs();
    last_frames(1, ok);
    if (ok && done_frames[done_frames.size() - 1].cand[0] != config_default())
      fail("bench: expected the default configuration after both resets");
    status_check("resets", seen);
  endtask

  task automatic run_ahb();
    bit [31:0] v, expect_value;
    transfer_t q[$];
    bit [3:0] seen;
    int offsets[$];

    $display("ahb: reset values");
    for (int a = 0; a < 'h80; a += 4) if (reg_exists(a)) offsets.push_back(a);
    foreach (offsets[i]) begin
      expect_value = offsets[i] == STATUS ? 0 : (offsets[i] == INFO ? guide_bits : shadow[offsets[i]]);
      expect_reg(12'(offsets[i]), expect_value, "reset value");
    end

    $display("ahb: word writes of every register");
    foreach (offsets[i]) begin
      if (offsets[i] == STATUS || offsets[i] == CTRL) continue;
      write_reg(12'(offsets[i]), random_word());
      expect_reg(12'(offsets[i]), offsets[i] == INFO ? guide_bits : shadow[offsets[i]], "word write");
    end

    $display("ahb: byte and halfword writes on every lane, reads of every size");
    foreach (offsets[i]) begin
      if (offsets[i] == STATUS || offsets[i] == CTRL) continue;
      for (int lane = 0; lane < 4; lane++) begin
        write_reg(12'(offsets[i] + lane), random_word() & 32'hff, 0);
        expect_reg(12'(offsets[i]), offsets[i] == INFO ? guide_bits : shadow[offsets[i]], "byte write");
      end
      for (int lane = 0; lane < 4; lane += 2) begin
        write_reg(12'(offsets[i] + lane), random_word() & 32'hffff, 1);
        read_reg(12'(offsets[i] + lane), v, 1);
        if (v !== (offsets[i] == INFO ? guide_bits : shadow[offsets[i]]))
          fail($sformatf("halfword read of 0x%03h: 0x%08h", offsets[i] + lane, v));
        read_reg(12'(offsets[i] + 3 - lane), v, 0);
        if (v !== (offsets[i] == INFO ? guide_bits : shadow[offsets[i]]))
          fail($sformatf("byte read of 0x%03h: 0x%08h", offsets[i] + 3 - lane, v));
      end
    end

    $display("ahb: ERROR responses leave the registers alone");
    foreach (offsets[i]) begin
      q.delete();
      q.push_back(transfer(1, 12'(offsets[i] + 1), 2, 32'hffff_ffff));
      q.push_back(transfer(1, 12'(offsets[i] + 2), 2, 32'hffff_ffff));
      q.push_back(transfer(1, 12'(offsets[i] + 1), 1, 32'hffff_ffff));
      q.push_back(transfer(1, 12'(offsets[i] + 3), 1, 32'hffff_ffff));
      q.push_back(transfer(1, 12'(offsets[i]), 3, 32'hffff_ffff));
      q.push_back(transfer(0, 12'(offsets[i]), 3'(random_range(3, 7))));
      q.push_back(transfer(0, 12'(offsets[i] + 2), 2));
      bus_run(q);
      foreach (q[k]) check_response(q[k], "erroneous transfer");
    end
    for (int a = 'h20; a < 'h40; a += 4) begin
      q.delete();
      q.push_back(transfer(1, 12'(a), 2, 32'hffff_ffff));
      q.push_back(transfer(0, 12'(a), 2));
      bus_run(q);
      foreach (q[k]) check_response(q[k], "unmapped");
    end
    for (int k = 0; k < 8; k++) begin
      q.delete();
      q.push_back(transfer(k % 2, 12'(random_range('h80, 'hfff)), 3'(random_range(0, 2)), 32'hffff_ffff));
      bus_run(q);
      check_response(q[0], "unmapped");
    end
    foreach (offsets[i])
      expect_reg(12'(offsets[i]), offsets[i] == STATUS ? 0 : (offsets[i] == INFO ? guide_bits : shadow[offsets[i]]),
                 "after ERROR transfers");

    $display("ahb: read in the data phase of a write, IDLE, BUSY and unselected transfers");
    foreach (offsets[i]) begin
      if (offsets[i] == STATUS || offsets[i] == CTRL || offsets[i] == INFO) continue;
      q.delete();
      q.push_back(transfer(1, 12'(offsets[i]), 2, random_word()));
      q.push_back(transfer(0, 12'(offsets[i]), 2));
      q.push_back(transfer(1, 12'(offsets[i]), 0, random_word()));
      q.push_back(transfer(0, 12'(offsets[i]), 2));
      bus_run(q);
      shadow_write(q[0].addr, 2, q[0].wdata);
      if (q[1].rdata !== shadow[offsets[i]]) fail($sformatf("read after word write of 0x%03h: 0x%08h, expected 0x%08h",
                                                            offsets[i], q[1].rdata, shadow[offsets[i]]));
      shadow_write(q[2].addr, 0, q[2].wdata);
      if (q[3].rdata !== shadow[offsets[i]]) fail($sformatf("read after byte write of 0x%03h: 0x%08h, expected 0x%08h",
                                                            offsets[i], q[3].rdata, shadow[offsets[i]]));
      foreach (q[k]) check_response(q[k], "back to back");
    end
    q.delete();
    q.push_back(transfer(1, RATIO, 2, 32'h5a));
    q[0].trans = 2'b00;
    q.push_back(transfer(1, RATIO, 2, 32'h5b));
    q[1].trans = 2'b01;
    q.push_back(transfer(1, RATIO, 2, 32'h5c));
    q[2].sel = 0;
    bus_run(q);
    foreach (q[k]) if (q[k].resp || q[k].waits) fail("IDLE, BUSY or unselected transfer not answered OKAY at once");
    expect_reg(RATIO, shadow[RATIO], "after IDLE, BUSY and unselected writes");
    @(negedge hclk);
    hready_hold = 1;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    ahb_haddr = RATIO;
    ahb_hsize = 2;
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    hready_hold = 0;
    ahb_hwdata = 32'h77;
    @(negedge hclk);
    ahb_hwdata = 0;
    expect_reg(RATIO, shadow[RATIO], "after a transfer with ahb_hready low");

    $display("ahb: STATUS W1C, reserved bit 8, INFO and CTRL");
    write_reg(STATUS, 32'h10f);
    expect_reg(STATUS, 0, "STATUS after writing ones");
    write_reg(INFO, 32'hffff_ffff);
    expect_reg(INFO, guide_bits, "INFO after a write");
    faults.push_back('{0, random_range(1, 1278), GAP});
    send_frame(NATURAL, 1);
    while (cycle - st_last_any < 200) @(posedge clk);
    expect_reg(STATUS, 32'h1, "STATUS after a line error");
    write_reg(STATUS, 32'h10e);
    expect_reg(STATUS, 32'h1, "STATUS after writing ones to other bits");
    write_reg(STATUS, 32'h0);
    expect_reg(STATUS, 32'h1, "STATUS after writing 0");
    write_reg(STATUS + 1, 32'hff, 0);
    expect_reg(STATUS, 32'h1, "STATUS after a byte write to lane 1");
    write_reg(STATUS, 32'h1, 0);
    expect_reg(STATUS, 32'h0, "STATUS after a byte W1C");
    st_must = 0;
    st_may = 0;
    write_reg(CTRL, 32'h0, 0);
    expect_reg(CTRL, 32'h0, "CTRL with ENABLE written 0");
    write_reg(CTRL, 32'h1);
    expect_reg(CTRL, 32'h1, "CTRL with ENABLE written 1");
    write_reg(CTRL, 32'h3, 0);
    commit_wait();
    expect_reg(CTRL, 32'h1, "CTRL after the commit");

    $display("ahb: transfers while hresetn is low, then the reset values again");
    @(negedge hclk);
    hresetn = 0;
    repeat (2) @(negedge hclk);
    q.delete();
    q.push_back(transfer(1, RATIO, 2, 32'h99));
    q.push_back(transfer(1, 12'h020, 2, 32'h99));
    bus_run(q);
    foreach (q[k]) if (q[k].resp || q[k].waits) fail("transfer during hresetn not answered OKAY at once");
    @(negedge hclk);
    hresetn = 1;
    shadow_from_config(config_default());
    bank_handover = config_default();
    foreach (offsets[i])
      expect_reg(12'(offsets[i]), offsets[i] == STATUS ? 0 : (offsets[i] == INFO ? guide_bits : shadow[offsets[i]]),
                 "after hresetn");
    wait_idle();
    wait_outputs();
  endtask

  task automatic run_events();
    int count = 0;
    int handled = 0;
    bit finished = 0;
    int kinds[4] = '{GAP, EOL_EARLY, SOF_LATE, EOF_EARLY};
    for (int y = 0; y < 8; y++)
      for (int k = 0; k < 4; k++) begin
        int x = k * 320 + random_range(20, 180);
        faults.push_back('{y, x, kinds[random_range(0, 3)]});
      end
    faults.push_back('{3, WIDTH + random_range(1, 16), BLANK_PIXEL});
    $display("events: %0d single-clock line errors in one frame", faults.size());
    fork
      begin
        send_frame(NATURAL, 8);
        finished = 1;
      end
      begin
        int seen_events = line_errors_seen;
        while (!finished || line_errors_seen != seen_events) begin
          bit [31:0] v;
          int tries = 0;
          if (line_errors_seen == seen_events) begin
            @(posedge clk);
            continue;
          end
          hclk_stretch = real'(random_range(0, 1000)) / 1000.0 * hclk_period;
          seen_events = line_errors_seen;
          do begin
            read_reg(STATUS, v);
            tries++;
          end while (!v[0] && tries < 30);
          if (!v[0]) fail("events: LINE_ERR not seen within 30 reads");
          if (v[3:1] != 0) fail($sformatf("events: STATUS 0x%03h has other bits set", v));
          write_reg(STATUS, 32'h1);
          read_reg(STATUS, v);
          if (v[0] && line_errors_seen == seen_events) fail("events: LINE_ERR still set after its clear");
          count++;
          st_must = 0;
          st_may = 0;
        end
      end
    join
    wait_idle();
    wait_outputs();
    $display("events: %0d events seen and cleared", count);
    if (count < 30) fail("events: fewer events than injected");
  endtask

  logic [24:0] scene_words[WIDTH * 8];
  logic [20:0] merged_words[WIDTH * 8];

  // Fill with a marker above the data bits first, so a short file shows.
  task automatic load_scenes();
    string names[4] = '{"gradient", "saturation_edge", "moving_edge", "noise"};
    foreach (names[i]) begin
      string input_name = {"tests/cases/scene_", names[i], ".hex"};
      string output_name = {"tests/cases/scene_", names[i], "_out.hex"};
      int fd_in = $fopen(input_name, "r");
      int fd_out = $fopen(output_name, "r");
      int words[];
      int short_count = 0;
      int file_guide = -1;
      string header;
      if (fd_in == 0 || fd_out == 0) begin
        fail($sformatf("scene file missing: %s or %s", input_name, output_name));
        if (fd_in) $fclose(fd_in);
        if (fd_out) $fclose(fd_out);
        continue;
      end
      // read the guide width from the title line
      if ($fgets(header, fd_out) > 0)
        for (int k = 0; k + 11 <= header.len(); k++)
          if (header.substr(k, k + 10) == "GUIDE_BITS ") void'($sscanf(header.substr(k + 11, header.len() - 1), "%d", file_guide));
      $fclose(fd_in);
      $fclose(fd_out);
      if (file_guide != guide_bits) begin
        fail($sformatf("%s is made for GUIDE_BITS %0d, the design reports %0d; the file is not compared", output_name,
                       file_guide, guide_bits));
        continue;
      end
      foreach (scene_words[k]) scene_words[k] = 25'h100_0000;
      foreach (merged_words[k]) merged_words[k] = 21'h10_0000;
      $readmemh(input_name, scene_words);
      $readmemh(output_name, merged_words);
      words = new[WIDTH * 8];
      foreach (words[k]) begin
        if (scene_words[k][24]) short_count++;
        words[k] = int'(scene_words[k][23:0]);
      end
      file_pixels.push_back(words);
      foreach (words[k]) begin
        if (merged_words[k][20]) short_count++;
        words[k] = int'(merged_words[k][19:0]);
      end
      golden_data.push_back(words);
      golden_names.push_back(output_name);
      if (short_count > 0) fail($sformatf("%s or %s holds fewer than %0d words", input_name, output_name, WIDTH * 8));
    end
  endtask

  task automatic run_scenes();
    bit [3:0] seen;
    load_scenes();
    foreach (file_pixels[i]) begin
      file_scene = i;
      golden_next.push_back(i);
      $display("scenes: %s, GUIDE_BITS %0d", golden_names[i], guide_bits);
      send_frame(FILE_SCENE, 8);
      wait_idle();
    end
    wait_outputs();
    status_check("scenes", seen);
  endtask

  task automatic run_tiny_frames();
    config_t c;
    bit [3:0] seen;
    // A one-line frame flushes at 1,296 clocks, whatever the frame before measured.
    $display("tiny frames: two lines at 120 clocks of blanking, then one line");
    send_frame(NATURAL, 2, 120);
    wait_idle();
    for (int h = 1; h <= 4; h++) begin
      $display("tiny frames: %0d line(s)", h);
      send_frame(h % 2 ? NATURAL : RANDOM, h);
      wait_idle();
    end
    c = random_config();
    c.frame_lines = 3;
    commit(c);
    $display("tiny frames: random configuration, four lines with FRAME_LINES 3");
    send_frame(MIXED, 4, MIN_BLANK, 0);
    wait_idle();
    status_check("FRAME_LINES", seen);
    if (seen != 4'b0100) fail("tiny frames: expected EOF_ERR alone");
    c = random_config();
    c.eps = 0;
    commit(c);
    $display("tiny frames: random configuration with EPS 0");
    send_frame(MIXED, 3);
    wait_idle();
    c = random_config();
    commit(c);
    $display("tiny frames: random configuration");
    send_frame(RANDOM, 2);
    wait_outputs();
    status_check("tiny frames", seen);
  endtask

  // main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    if (!$value$plusargs("hclk_phase_ps=%f", hclk_phase_ps)) hclk_phase_ps = real'(hash(seed, 7, 7, 7) % 15151);
    rng = hash(seed, 1, 2, 3) | 1;
    $display("run %s, seed %0d, clk %0.3f ns, hclk %0.3f ns from %0.0f ps", test_name, seed, clk_period, hclk_period,
             hclk_phase_ps);
    fork
      forever begin
        #(clk_period / 2.0) clk = 1;
        #(clk_period / 2.0) clk = 0;
      end
      begin
        #(hclk_phase_ps / 1000.0);
        forever begin
          #(hclk_period / 2.0) hclk = 1;
          #(hclk_period / 2.0 + hclk_stretch) hclk = 0;
          hclk_stretch = 0;
        end
      end
      begin
        while (cycle < watchdog_clocks) @(posedge clk);
        fail($sformatf("watchdog: run exceeds %0d clocks", watchdog_clocks));
        finish_run();
      end
      begin
        bring_up();
        case (test_name)
          "workload": run_workload();
          "blanking": run_blanking();
          "slope_clamp": run_slope_clamp();
          "commit_idle": run_commit_idle();
          "bank_reset": run_bank_reset();
          "framing": run_framing();
          "resets": run_resets();
          "ahb": run_ahb();
          "events": run_events();
          "scenes": run_scenes();
          "tiny_frames": run_tiny_frames();
          default: fail($sformatf("unknown test %s", test_name));
        endcase
        drive_idle(100);
        finish_run();
      end
    join_none
  end

  task automatic finish_run();
    if (open_frame != null) fail($sformatf("frame %0d never ended", open_frame.id));
    foreach (pending[i]) fail($sformatf("frame %0d still has %0d output pixels outstanding", pending[i].id,
                                        pending[i].pixels() - pending[i].got.size()));
    $display("FIGURE latency_clocks %0d", max_latency);
    $display("FIGURE cycles %0d", cycle);
    $display("summary: %0d frames, %0d output pixels checked, %0d clocks, %0d errors", done_frames.size(),
             outputs_checked, cycle, errors);
    if (errors == 0 && max_latency >= 0) $display("BENCH PASS");
    else begin
      if (max_latency < 0) $display("ERROR: no output pixel was seen");
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
