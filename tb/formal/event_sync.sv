// Register port miter

module event_sync_check #(
  parameter bit COMPARE_FROM_START = 1'b0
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

  import triglav_pkg::*;

  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;
  logic core_reset;
  logic reg_reset;

  formal_environment u_environment (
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

  // The RTL and the mutant take the same inputs
  logic        reg_ack [2];
  logic [31:0] reg_rdata [2];
  logic        reg_irq [2];
  logic        start_pulse [2];
  format_t     start_format [2];
  logic        bist_pulse [2];

  register_port u_rtl (
    .reg_clk            (reg_clk),
    .reg_reset          (reg_reset),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack[0]),
    .reg_rdata          (reg_rdata[0]),
    .reg_irq            (reg_irq[0]),
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .check_enable       (1'b0),
    .start_pulse        (start_pulse[0]),
    .start_format       (start_format[0]),
    .bist_pulse         (bist_pulse[0]),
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

  register_port_mutant u_mutant (
    .reg_clk            (reg_clk),
    .reg_reset          (reg_reset),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack[1]),
    .reg_rdata          (reg_rdata[1]),
    .reg_irq            (reg_irq[1]),
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .check_enable       (1'b0),
    .start_pulse        (start_pulse[1]),
    .start_format       (start_format[1]),
    .bist_pulse         (bist_pulse[1]),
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

  // Start both copies from the same state
  // The mutant's copy of stage 2 is the same flop as the RTL's, with its output inverted.
  logic first_q = 1'b1;
  logic same_state;

  always_ff @(posedge core_clk) begin
    first_q <= 1'b0;
  end

  `define SAME(path) (u_rtl.path == u_mutant.path)

  assign same_state =
    `SAME(core_status_q) && `SAME(event_toggle_q) && `SAME(snapshot_req_q) && `SAME(snapshot_q) &&
    `SAME(u_start_receiver.u_req_sync.stage1) && `SAME(u_start_receiver.u_req_sync.stage2) &&
    `SAME(u_start_receiver.req_seen_q) && `SAME(u_start_receiver.pulse) &&
    `SAME(u_start_receiver.ack) &&
    `SAME(u_bist_receiver.u_req_sync.stage1) && `SAME(u_bist_receiver.u_req_sync.stage2) &&
    `SAME(u_bist_receiver.req_seen_q) && `SAME(u_bist_receiver.pulse) &&
    `SAME(u_bist_receiver.ack) &&
    `SAME(u_snapshot_receiver.u_req_sync.stage1) && `SAME(u_snapshot_receiver.u_req_sync.stage2) &&
    `SAME(u_snapshot_receiver.req_seen_q) && `SAME(u_snapshot_receiver.pulse) &&
    `SAME(u_snapshot_receiver.ack) &&
    `SAME(u_core_reset_sync.stage1) && `SAME(u_core_reset_sync.stage2) &&
    `SAME(u_event_reset_sync.stage1) && `SAME(u_event_reset_sync.stage2) &&
    `SAME(g_status_sync[0].u_sync.stage1) && `SAME(g_status_sync[0].u_sync.stage2) &&
    `SAME(g_status_sync[1].u_sync.stage1) && `SAME(g_status_sync[1].u_sync.stage2) &&
    `SAME(g_status_sync[2].u_sync.stage1) && `SAME(g_status_sync[2].u_sync.stage2) &&
    `SAME(g_status_sync[3].u_sync.stage1) && `SAME(g_status_sync[3].u_sync.stage2) &&
    `SAME(g_event_sync[0].u_sync.stage1) && `SAME(g_event_sync[0].u_sync.stage2) &&
    `SAME(g_event_sync[1].u_sync.stage1) && `SAME(g_event_sync[1].u_sync.stage2) &&
    `SAME(g_event_sync[2].u_sync.stage1) && `SAME(g_event_sync[2].u_sync.stage2) &&
    `SAME(g_event_sync[3].u_sync.stage1) && `SAME(g_event_sync[3].u_sync.stage2) &&
    `SAME(g_event_sync[4].u_sync.stage1) && `SAME(g_event_sync[4].u_sync.stage2) &&
    `SAME(event_toggle_seen_q[4:3]) && `SAME(event_toggle_seen_q[1:0]) &&
    `SAME(reg_ack) && `SAME(format_q) && `SAME(format_valid_q) &&
    `SAME(u_start_sender.u_ack_sync.stage1) && `SAME(u_start_sender.u_ack_sync.stage2) &&
    `SAME(u_start_sender.req) &&
    `SAME(u_bist_sender.u_ack_sync.stage1) && `SAME(u_bist_sender.u_ack_sync.stage2) &&
    `SAME(u_bist_sender.req) && `SAME(held_format_q) &&
    `SAME(u_snapshot_ack_sync.stage1) && `SAME(u_snapshot_ack_sync.stage2) &&
    `SAME(report_count_q) && `SAME(bist_result_q) && `SAME(avg_snr_q) && `SAME(irq_enable_q);

  always_comb begin
    if (first_q) begin
      assume (same_state);
      assume (`SAME(event_toggle_seen_q[2]) && `SAME(events_q) && `SAME(reg_irq) &&
              `SAME(reg_rdata));
    end
  end

  // Track the register port's first edge and its first reset
  // The block is defined only from the fourth edge after the pin falls, so the reset counts
  // once it has been high for three edges in a row.
  logic       reg_edge_q = 1'b0;
  logic [1:0] reset_edges_q = 2'd0;
  logic       reset_done_q = 1'b0;

  always_ff @(posedge reg_clk) begin
    reg_edge_q    <= 1'b1;
    reset_edges_q <= !reg_reset ? 2'd0 : reset_edges_q + 2'(reset_edges_q != 2'd3);
    reset_done_q  <= reset_done_q || reset_edges_q == 2'd3;
  end

  // Check the state that the mutation leaves alone, then the outputs
  // Read data is defined only with reg_ack, and the held format only with start_pulse.
  always_comb begin
    assert (same_state);
    assert (!first_q || !reg_edge_q);
    assert (reg_edge_q || (reset_edges_q == 2'd0 && !reset_done_q));
    assert (reset_edges_q == 2'd0 || `SAME(events_q));
    if (reg_edge_q) begin
      assert (u_mutant.event_toggle_seen_q[2] == !u_rtl.event_toggle_seen_q[2]);
    end
    if (reset_done_q || COMPARE_FROM_START) begin
      assert (`SAME(events_q));
      assert (reg_ack[1] == reg_ack[0]);
      assert (reg_irq[1] == reg_irq[0]);
      assert (!reg_ack[0] || reg_rdata[1] == reg_rdata[0]);
      assert (start_pulse[1] == start_pulse[0]);
      assert (bist_pulse[1] == bist_pulse[0]);
      assert (!start_pulse[0] || start_format[1] == start_format[0]);
    end
  end

endmodule
