// Snapshot receiver reset check

// Beside the snapshot receiver of the RTL, a mutated copy takes the same inputs. The RTL copy
// drives the register port, so the two agree as long as the assertion holds.
module snapshot_receiver_pair (
  input  logic clk,
  input  logic reset,
  input  logic req,
  output logic pulse,
  output logic ack
);

  logic pulse_mutant;
  logic ack_mutant;

  handshake_receiver u_rtl (
    .clk   (clk),
    .reset (reset),
    .req   (req),
    .pulse (pulse),
    .ack   (ack)
  );

  handshake_receiver_mutant u_mutant (
    .clk   (clk),
    .reset (reset),
    .req   (req),
    .pulse (pulse_mutant),
    .ack   (ack_mutant)
  );

  // Compare from the third edge of the first reset
  // Flops start at random, so the reset synchronizer may release the reset for a cycle or
  // two before the pin's value has passed all three stages. The interface defines the block
  // only from the fourth edge after the pin falls.
  logic [1:0] reset_edges_q = 2'd0;
  logic       compare_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      reset_edges_q <= 2'd0;
    end else if (reset_edges_q != 2'd3) begin
      reset_edges_q <= reset_edges_q + 2'd1;
    end
    if (reset_edges_q == 2'd3) begin
      compare_q <= 1'b1;
    end
  end

  always_comb begin
    if (compare_q) begin
      assert (pulse_mutant == pulse);
      assert (ack_mutant == ack);
    end
  end

endmodule

module snapshot_reset_check #(
  parameter int MIN_RESET_CYCLES = 38
) (
  (* gclk *) input logic        formal_clock,
  input  logic                 reg_period_choice,
  input  logic                 core_rst_n_next,
  input  logic                 reg_rst_n_next,
  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [5:0]           reg_addr,
  input  logic [31:0]          reg_wdata,
  input  logic                 evt_report_done,
  input  logic                 evt_report_dropped,
  input  logic                 evt_start_refused,
  input  logic                 evt_bist_done,
  input  logic                 evt_bist_refused,
  input  logic                 ingest_armed,
  input  logic                 decode_busy,
  input  logic                 output_busy,
  input  logic                 bist_running,
  input  logic [15:0]          reports_done,
  input  logic [15:0]          reports_dropped,
  input  logic                 bist_done,
  input  logic                 bist_fail,
  input  logic [9:0]           bist_fail_map,
  input  logic [31:0]          avg_snr
);

  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;
  logic core_reset;
  logic reg_reset;

  formal_environment #(
    .MIN_RESET_CYCLES (MIN_RESET_CYCLES)
  ) u_environment (
    .formal_clock      (formal_clock),
    .reg_period_choice (reg_period_choice),
    .core_rst_n_next   (core_rst_n_next),
    .reg_rst_n_next    (reg_rst_n_next),
    .core_clk          (core_clk),
    .reg_clk           (reg_clk),
    .core_rst_n        (core_rst_n),
    .reg_rst_n         (reg_rst_n)
  );

  reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (core_reset)
  );

  reset_sync u_reg_reset_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .reset (reg_reset)
  );

  register_port u_register_port (
    .reg_clk            (reg_clk),
    .reg_reset          (reg_reset),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (),
    .reg_rdata          (),
    .reg_irq            (),
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .check_enable       (1'b0),
    .start_pulse        (),
    .start_format       (),
    .bist_pulse         (),
    .evt_report_done    (evt_report_done),
    .evt_report_dropped (evt_report_dropped),
    .evt_start_refused  (evt_start_refused),
    .evt_bist_done      (evt_bist_done),
    .evt_bist_refused   (evt_bist_refused),
    .ingest_armed       (ingest_armed),
    .decode_busy        (decode_busy),
    .output_busy        (output_busy),
    .bist_running       (bist_running),
    .reports_done       (reports_done),
    .reports_dropped    (reports_dropped),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_fail_map      (bist_fail_map),
    .avg_snr            (avg_snr)
  );

endmodule
