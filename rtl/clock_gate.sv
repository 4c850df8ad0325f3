// Clock gate wrapper

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // open during reset so that synchronous resets reach the gated flops
  logic open_request;
  assign open_request = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open_request),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
