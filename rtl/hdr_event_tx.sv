// Core event sender

module hdr_event_tx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] event_pulse,
  input  logic [3:0] event_ack,
  output logic [3:0] event_req
);

  logic [3:0] ack_sync;
  logic [3:0] pending_q;
  logic [3:0] request_q;
  logic [3:0] launch;

  // Synchronize the acknowledges
  hdr_sync2 #(
    .WIDTH (4)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (event_ack),
    .q     (ack_sync)
  );

  // Start a request once the previous handshake is back at rest
  assign launch = pending_q & ~request_q & ~ack_sync;

  // Keep one pending flag per event, merging pulses during a flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
      request_q <= '0;
    end else begin
      pending_q <= (pending_q & ~launch) | event_pulse;
      request_q <= launch | (request_q & ~ack_sync);
    end
  end

  assign event_req = request_q;

endmodule
