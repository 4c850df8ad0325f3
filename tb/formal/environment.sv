// Clocks and resets for the proofs

module formal_environment #(
  parameter int MIN_RESET_CYCLES = 38,
  parameter int REG_CYCLES_MIN   = 3,
  parameter int REG_CYCLES_MAX   = 5
) (
  input  logic formal_clock,
  input  logic reg_period_choice,
  input  logic core_rst_n_next,
  input  logic reg_rst_n_next,
  output logic core_clk,
  output logic reg_clk,
  output logic core_rst_n,
  output logic reg_rst_n
);

  // Toggle core_clk on every edge of the proof's clock
  // reg_clk rises only as core_clk falls, so the two rising edges never meet, and 3 to 5
  // core_clk cycles pass between reg_clk edges. The real ratio is 3.84, and the wider range
  // stands for a synchronizer that resolves a change one edge early or late.
  logic       first_q = 1'b1;
  logic       core_clk_q = 1'b0;
  logic       reg_clk_q;
  logic [2:0] reg_cycles_q;

  always_ff @(posedge formal_clock) begin
    first_q    <= 1'b0;
    core_clk_q <= !core_clk_q;
    if (core_clk_q) begin
      if (reg_cycles_q >= 3'(REG_CYCLES_MAX) ||
          (reg_cycles_q >= 3'(REG_CYCLES_MIN) && reg_period_choice)) begin
        reg_clk_q    <= 1'b1;
        reg_cycles_q <= 3'd1;
      end else begin
        reg_cycles_q <= reg_cycles_q + 3'd1;
        if (reg_cycles_q == 3'd2) begin
          reg_clk_q <= 1'b0;
        end
      end
    end
  end

  // Hold each reset pin low for the minimum length, counted in core_clk rising edges
  // Both pins are low when the proof starts, as at power-up.
  logic       core_rst_n_q;
  logic       reg_rst_n_q;
  logic [5:0] core_low_q;
  logic [5:0] reg_low_q;
  logic       core_rising;

  assign core_rising = !core_clk_q;

  always_ff @(posedge formal_clock) begin
    core_rst_n_q <= core_rst_n_next;
    reg_rst_n_q  <= reg_rst_n_next;
    if (core_rst_n_q) begin
      core_low_q <= 6'd0;
    end else if (core_rising && core_low_q != 6'd63) begin
      core_low_q <= core_low_q + 6'd1;
    end
    if (reg_rst_n_q) begin
      reg_low_q <= 6'd0;
    end else if (core_rising && reg_low_q != 6'd63) begin
      reg_low_q <= reg_low_q + 6'd1;
    end
  end

  always_comb begin
    if (first_q) begin
      assume (!core_rst_n_q && !reg_rst_n_q);
      assume (core_low_q == 6'd0 && reg_low_q == 6'd0);
      assume (reg_cycles_q >= 3'd1 && reg_cycles_q <= 3'(REG_CYCLES_MAX));
      assume (reg_clk_q == (reg_cycles_q <= 3'd2));
    end
    if (!core_rst_n_q && core_low_q < 6'(MIN_RESET_CYCLES)) begin
      assume (!core_rst_n_next);
    end
    if (!reg_rst_n_q && reg_low_q < 6'(MIN_RESET_CYCLES)) begin
      assume (!reg_rst_n_next);
    end
  end

  assign core_clk   = core_clk_q;
  assign reg_clk    = reg_clk_q;
  assign core_rst_n = core_rst_n_q;
  assign reg_rst_n  = reg_rst_n_q;

endmodule
