// SRAM macro wrapper

module sram_256x128 (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_select,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata
);

  // Select the BIST or the functional port
  // The select is registered beside the macro, since one net from the BIST to all ten macros
  // is too slow. Both ports are idle in the cycle before a BIST run issues its first access and
  // in the cycle after its last, so the copy may follow the BIST a cycle late.
  logic         bist_select_q;
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_select_q <= 1'b0;
    end else begin
      bist_select_q <= bist_select;
    end
  end

  assign macro_ce    = bist_select_q ? bist_ce : ce;
  assign macro_we    = bist_select_q ? bist_we : we;
  assign macro_addr  = bist_select_q ? bist_addr : addr;
  assign macro_wdata = bist_select_q ? bist_wdata : wdata;

  // Clock the macro only on an access
  // The gate ignores reset and test mode. The macro holds no state to clear, and a clocked
  // cycle without ce_in corrupts its output, so it must see an edge only with ce_in high.
  logic macro_access;
  logic macro_clk;

  assign macro_access = macro_ce & ~scan_enable;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_access),
    .reset       (1'b0),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (macro_clk),
    .ce_in   (macro_ce)
  );

  // Register the read data every cycle
  // The macro output changes only after an access, and readers take the word two cycles after
  // their read, so the register needs no load enable.
  logic [127:0] rdata_q;

  always_ff @(posedge clk) begin
    rdata_q <= macro_rdata;
  end

  assign rdata = rdata_q;

  // Check that neither port is used while the select copy lags
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(bist_select_q != bist_select && (ce || bist_ce)));
    end
  end

endmodule
