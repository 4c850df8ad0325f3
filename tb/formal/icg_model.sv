// Clock gate cell model for the proofs

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // Take the enable on the falling edge in place of the cell's latch
  // Every enable in the proofs comes from registers on the rising edge, so it holds through
  // the low phase and the falling edge sees what the latch would pass at its close.
  logic enable_q;

  always_ff @(negedge CLK) begin
    enable_q <= ENA | SE;
  end

  assign GCLK = CLK & enable_q;

endmodule
