// Four-phase handshake receiver

module handshake_receiver (
  input  logic clk,
  input  logic reset,
  input  logic req,
  output logic pulse,
  output logic ack
);

  logic req_sync;
  logic req_seen_q;

  sync_bit u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // Take a request only on a rising edge seen after reset
  // The edge detector leaves reset as if the request were high, so a request that was
  // raised before this side's reset must fall before another one is taken.
  always_ff @(posedge clk) begin
    if (reset) begin
      req_seen_q <= 1'b1;
      pulse      <= 1'b0;
      ack        <= 1'b0;
    end else begin
      req_seen_q <= req_sync;
      pulse      <= req_sync & ~req_seen_q;
      ack        <= req_sync & (ack | pulse);
    end
  end

endmodule
