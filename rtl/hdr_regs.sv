// AHB-Lite register bank

module hdr_regs #(
  parameter int GUIDE_BITS = 8
) (
  input  logic              hclk,
  input  logic              hresetn,
  input  logic              scan_en,
  input  logic              ahb_hsel,
  input  logic [11:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic              ahb_hready,
  input  logic [31:0]       ahb_hwdata,
  output logic [31:0]       ahb_hrdata,
  output logic              ahb_hreadyout,
  output logic              ahb_hresp,
  output logic              cfg_req,
  output erft_pkg::config_t cfg_data,
  input  logic              cfg_ack,
  input  logic              cfg_wanted,
  input  logic [3:0]        event_req,
  output logic [3:0]        event_ack
);

  // Register word indices
  localparam logic [4:0] WORD_CTRL        = 5'd0;
  localparam logic [4:0] WORD_STATUS      = 5'd1;
  localparam logic [4:0] WORD_RATIO       = 5'd2;
  localparam logic [4:0] WORD_SAT         = 5'd3;
  localparam logic [4:0] WORD_MOTION      = 5'd4;
  localparam logic [4:0] WORD_EPS         = 5'd5;
  localparam logic [4:0] WORD_FRAME_LINES = 5'd6;
  localparam logic [4:0] WORD_INFO        = 5'd7;

  localparam logic [3:0] INFO_VALUE = 4'(GUIDE_BITS);

  logic              transfer;
  logic              mapped;
  logic              aligned;
  logic [2:0]        lanes;
  logic              write_q;
  logic              read_q;
  logic              error_first_q;
  logic              error_second_q;
  logic [4:0]        word_q;
  logic [2:0]        lanes_q;
  logic [31:0]       read_word;
  logic              register_clock;
  erft_pkg::config_t live_q;
  logic [3:0]        status_q;
  logic [3:0]        status_clear;
  logic [3:0]        event_sync;
  logic [3:0]        event_ack_q;
  logic [3:0]        event_set;
  logic              commit_write;
  logic              commit_pending_q;
  logic              commit_flight_q;
  logic              loaded_q;
  logic              cfg_req_q;
  logic              ack_sync;
  logic              wanted_sync;
  logic              start;
  logic              handover_clock;

  // Decode the address phase
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign mapped   = (ahb_haddr[11:7] == 5'd0) & (ahb_haddr[6] | ~ahb_haddr[5]);

  always_comb begin
    case (ahb_hsize)
      3'd0:    aligned = 1'b1;
      3'd1:    aligned = ~ahb_haddr[0];
      3'd2:    aligned = (ahb_haddr[1:0] == 2'd0);
      default: aligned = 1'b0;
    endcase
  end

  always_comb begin
    case (ahb_hsize[1:0])
      2'd0:    lanes = 3'(4'b0001 << ahb_haddr[1:0]);
      2'd1:    lanes = ahb_haddr[1] ? 3'b100 : 3'b011;
      default: lanes = 3'b111;
    endcase
  end

  // Register the data phase
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_q        <= 1'b0;
      read_q         <= 1'b0;
      error_first_q  <= 1'b0;
      error_second_q <= 1'b0;
      word_q         <= '0;
      lanes_q        <= '0;
    end else begin
      write_q        <= transfer & mapped & aligned & ahb_hwrite;
      read_q         <= transfer & mapped & aligned & ~ahb_hwrite;
      error_first_q  <= transfer & ~(mapped & aligned);
      error_second_q <= error_first_q;
      if (transfer) begin
        word_q  <= ahb_haddr[6:2];
        lanes_q <= lanes;
      end
    end
  end

  // Answer ERROR in two cycles, everything else at once
  assign ahb_hreadyout = ~error_first_q;
  assign ahb_hresp     = error_first_q | error_second_q;

  // Select the read word
  always_comb begin
    read_word = '0;
    case (word_q)
      WORD_CTRL: begin
        read_word[0] = live_q.enable;
        read_word[1] = commit_pending_q | commit_flight_q;
      end
      WORD_STATUS: begin
        read_word[3:0] = status_q;
      end
      WORD_RATIO: begin
        read_word[7:0] = live_q.ratio;
      end
      WORD_SAT: begin
        read_word[11:0]  = live_q.sat_knee;
        read_word[23:16] = live_q.sat_slope;
      end
      WORD_MOTION: begin
        read_word[7:0]  = live_q.motion_thresh;
        read_word[15:8] = live_q.motion_gain;
      end
      WORD_EPS: begin
        read_word[15:0] = live_q.eps;
      end
      WORD_FRAME_LINES: begin
        read_word[10:0] = live_q.frame_lines;
      end
      WORD_INFO: begin
        read_word[3:0] = INFO_VALUE;
      end
      default: begin
        if (word_q[4]) begin
          read_word[7:0] = live_q.noise[word_q[3:0]];
        end
      end
    endcase
  end

  assign ahb_hrdata = read_q ? read_word : 32'd0;

  // Clock the configuration registers only in a write data phase
  hdr_clock_gate u_register_gate (
    .clk     (hclk),
    .enable  (write_q),
    .scan_en (scan_en),
    .gclk    (register_clock)
  );

  // Write the configuration byte lanes
  always_ff @(posedge register_clock or negedge hresetn) begin
    if (!hresetn) begin
      live_q <= erft_pkg::CONFIG_DEFAULT;
    end else if (write_q) begin
      case (word_q)
        WORD_CTRL: begin
          if (lanes_q[0]) live_q.enable <= ahb_hwdata[0];
        end
        WORD_RATIO: begin
          if (lanes_q[0]) live_q.ratio <= ahb_hwdata[7:0];
        end
        WORD_SAT: begin
          if (lanes_q[0]) live_q.sat_knee[7:0]  <= ahb_hwdata[7:0];
          if (lanes_q[1]) live_q.sat_knee[11:8] <= ahb_hwdata[11:8];
          if (lanes_q[2]) live_q.sat_slope      <= ahb_hwdata[23:16];
        end
        WORD_MOTION: begin
          if (lanes_q[0]) live_q.motion_thresh <= ahb_hwdata[7:0];
          if (lanes_q[1]) live_q.motion_gain   <= ahb_hwdata[15:8];
        end
        WORD_EPS: begin
          if (lanes_q[0]) live_q.eps[7:0]  <= ahb_hwdata[7:0];
          if (lanes_q[1]) live_q.eps[15:8] <= ahb_hwdata[15:8];
        end
        WORD_FRAME_LINES: begin
          if (lanes_q[0]) live_q.frame_lines[7:0]  <= ahb_hwdata[7:0];
          if (lanes_q[1]) live_q.frame_lines[10:8] <= ahb_hwdata[10:8];
        end
        default: begin
          if (word_q[4] && lanes_q[0]) live_q.noise[word_q[3:0]] <= ahb_hwdata[7:0];
        end
      endcase
    end
  end

  // Receive the core events
  hdr_sync2 #(
    .WIDTH (4)
  ) u_event_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (event_req),
    .q     (event_sync)
  );

  assign event_set    = event_sync & ~event_ack_q;
  assign status_clear = (write_q && word_q == WORD_STATUS && lanes_q[0]) ? ahb_hwdata[3:0] : 4'd0;

  // Keep the sticky status, a new event winning over a clear
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      event_ack_q <= '0;
      status_q    <= '0;
    end else begin
      event_ack_q <= event_sync;
      status_q    <= event_set | (status_q & ~status_clear);
    end
  end

  assign event_ack = event_ack_q;

  // Synchronize the core side of the commit handshake
  hdr_sync2 u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (cfg_ack),
    .q     (ack_sync)
  );

  hdr_sync2 u_wanted_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (cfg_wanted),
    .q     (wanted_sync)
  );

  assign commit_write = write_q & (word_q == WORD_CTRL) & lanes_q[0] & ahb_hwdata[1];

  // Start a transfer once the handshake is back at rest
  assign start = (commit_pending_q | wanted_sync) & ~cfg_req_q & ~ack_sync;

  // Queue one commit behind the one in flight
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      commit_pending_q <= 1'b0;
      commit_flight_q  <= 1'b0;
      loaded_q         <= 1'b0;
      cfg_req_q        <= 1'b0;
    end else if (start) begin
      commit_pending_q <= commit_write;
      commit_flight_q  <= commit_pending_q;
      loaded_q         <= loaded_q | commit_pending_q;
      cfg_req_q        <= 1'b1;
    end else begin
      commit_pending_q <= commit_pending_q | commit_write;
      if (cfg_req_q && ack_sync) begin
        commit_flight_q <= 1'b0;
        cfg_req_q       <= 1'b0;
      end
    end
  end

  assign cfg_req = cfg_req_q;

  // Gate the hand-over registers
  hdr_clock_gate u_handover_gate (
    .clk     (hclk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (handover_clock)
  );

  // Load the hand-over registers while the handshake rests.
  // They have no reset, so a request raised before hresetn still delivers
  // a stable set. A resend asked by the core never takes the live registers
  // because software may be half-way through a setup.
  always_ff @(posedge handover_clock) begin
    if (start) begin
      if (commit_pending_q) begin
        cfg_data <= live_q;
      end else if (!loaded_q) begin
        cfg_data <= erft_pkg::CONFIG_DEFAULT;
      end
    end
  end

endmodule
