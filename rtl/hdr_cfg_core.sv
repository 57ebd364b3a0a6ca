// Core configuration receiver

module hdr_cfg_core (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              cfg_req,
  input  erft_pkg::config_t cfg_data,
  input  logic              apply,
  output logic              cfg_ack,
  output logic              cfg_wanted,
  output erft_pkg::config_t active,
  output logic              configured,
  output logic              next_enable
);

  logic              request_sync;
  logic              stage;
  logic              promote;
  logic              staged_clock;
  logic              active_clock;
  logic              cfg_ack_q;
  logic              cfg_wanted_q;
  logic              staged_valid_q;
  logic              active_valid_q;
  erft_pkg::config_t staged_q;
  erft_pkg::config_t active_q;

  // Synchronize the request
  hdr_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (request_sync)
  );

  // Stage on the first clock of a synchronized request
  assign stage = request_sync & ~cfg_ack_q;

  // Promote the staged set at an accepted frame start
  assign promote = apply & staged_valid_q;

  // Gate the staged and active sets
  hdr_clock_gate u_staged_gate (
    .clk     (clk),
    .enable  (stage),
    .scan_en (scan_en),
    .gclk    (staged_clock)
  );

  hdr_clock_gate u_active_gate (
    .clk     (clk),
    .enable  (promote),
    .scan_en (scan_en),
    .gclk    (active_clock)
  );

  // Capture the held data only under the synchronized request
  always_ff @(posedge staged_clock) begin
    if (stage) begin
      staged_q <= cfg_data;
    end
  end

  // Load the active set at a frame start
  always_ff @(posedge active_clock or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= '0;
    end else if (promote) begin
      active_q <= staged_q;
    end
  end

  // Track the handshake and the valid sets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack_q      <= 1'b0;
      cfg_wanted_q   <= 1'b1;
      staged_valid_q <= 1'b0;
      active_valid_q <= 1'b0;
    end else begin
      cfg_ack_q      <= request_sync;
      staged_valid_q <= stage | (staged_valid_q & ~apply);
      if (stage) begin
        cfg_wanted_q <= 1'b0;
      end
      if (promote) begin
        active_valid_q <= 1'b1;
      end
    end
  end

  // Keep the wanted level in its own flip-flop because it crosses to hclk.
  // Decoding it from the two valid bits could glitch high when a frame start
  // moves the set from staged to active.
  assign cfg_wanted  = cfg_wanted_q;
  assign cfg_ack     = cfg_ack_q;
  assign active      = active_q;
  assign configured  = active_valid_q | staged_valid_q;
  assign next_enable = staged_valid_q ? staged_q.enable : active_q.enable;

endmodule
