// Four-phase handshake sender

module handshake_sender (
  input  logic clk,
  input  logic reset,
  input  logic launch,
  input  logic cancel,
  input  logic ack,
  output logic req,
  output logic busy,
  output logic cancelled
);

  logic ack_sync;

  sync_bit u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // Hold the request until the receiver answers or the far side goes into reset
  // The caller launches only while the sender is not busy.
  always_ff @(posedge clk) begin
    if (reset) begin
      req <= 1'b0;
    end else if (req) begin
      req <= ~ack_sync & ~cancel;
    end else begin
      req <= launch;
    end
  end

  // Stay busy until the acknowledge has fallen
  assign busy      = req | ack_sync;
  assign cancelled = req & cancel;

endmodule
