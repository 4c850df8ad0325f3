// SRAM macro wrapper

module sram_256x128 (
  input  logic         clk,
  input  logic         reset,
  input  logic         check_enable,   // enables the design assertions; no logic reads it
  input  logic         scan_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_select,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr
);

  // Select the BIST or the functional port
  // The BIST's write data comes in on wdata, merged by the unit under its own write enable, so
  // the BIST select reaches only the controls and the address of the ten macros.
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_rdata;

  assign macro_ce   = bist_select ? bist_ce : ce;
  assign macro_we   = bist_select ? bist_we : we;
  assign macro_addr = bist_select ? bist_addr : addr;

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
    .wd_in   (wdata),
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

  // Check that the functional port is idle while the BIST runs
  always_ff @(posedge clk) begin
    if (check_enable && !reset) begin
      assert (!(bist_select && ce));
    end
  end

endmodule
