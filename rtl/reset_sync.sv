// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  // no kit scan flop has an asynchronous reset, so assertion is synchronous too
  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign reset = stage3;

endmodule
