// Triglav-BFD top level

module triglav_bfd #(
  parameter int LANES = 2
) (
  // core
  input  logic         core_clk,
  input  logic         core_rst_n,

  // report stream
  input  logic [127:0] rpt_data,
  input  logic         rpt_valid,
  input  logic         rpt_last,
  output logic         rpt_ready,

  // matrix stream
  output logic [255:0] mtx_data,
  output logic [12:0]  mtx_index,
  output logic [1:0]   mtx_beat,
  output logic [15:0]  mtx_snr,
  output logic         mtx_last,
  output logic         mtx_valid,
  input  logic         mtx_ready,

  // register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  // test
  input  logic         test_mode,
  input  logic         scan_enable,
  input  logic         scan_clk0,
  input  logic         scan_clk1,
  input  logic         scan_clk2,
  input  logic         scan_clk3,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import triglav_pkg::*;

  // Select the functional or scan clocks
  // Every core register is on phase 0 here. The back end moves flip-flops and cloned clock
  // gates to the phase 1 to 3 trees by placement stripe, so those muxes stay unloaded until
  // then. Synthesis drops a flattened cell with an unread output, so their nets are kept too.
  logic core_clock;
  logic reg_clock;

  (* keep *) logic core_clock_phase1;
  (* keep *) logic core_clock_phase2;
  (* keep *) logic core_clock_phase3;

  clock_mux u_core_clock_mux_0 (
    .clk_func    (core_clk),
    .clk_test    (scan_clk0),
    .select_test (test_mode),
    .clk_out     (core_clock)
  );

  (* keep *)
  clock_mux u_core_clock_mux_1 (
    .clk_func    (core_clk),
    .clk_test    (scan_clk1),
    .select_test (test_mode),
    .clk_out     (core_clock_phase1)
  );

  (* keep *)
  clock_mux u_core_clock_mux_2 (
    .clk_func    (core_clk),
    .clk_test    (scan_clk2),
    .select_test (test_mode),
    .clk_out     (core_clock_phase2)
  );

  (* keep *)
  clock_mux u_core_clock_mux_3 (
    .clk_func    (core_clk),
    .clk_test    (scan_clk3),
    .select_test (test_mode),
    .clk_out     (core_clock_phase3)
  );

  clock_mux u_reg_clock_mux (
    .clk_func    (reg_clk),
    .clk_test    (scan_clk0),
    .select_test (test_mode),
    .clk_out     (reg_clock)
  );

  // Synchronize the resets
  logic core_reset;
  logic reg_reset;

  reset_sync u_core_reset_sync (
    .clk   (core_clock),
    .rst_n (core_rst_n),
    .reset (core_reset)
  );

  reset_sync u_reg_reset_sync (
    .clk   (reg_clock),
    .rst_n (reg_rst_n),
    .reset (reg_reset)
  );

  // Enable the design assertions
  // They state functional invariants, which hold only from a core reset in functional mode:
  // test mode clocks the functional logic on the scan clocks. So they are off while test_mode is
  // high and until the core reset after it has acted. Only assertions read this, and synthesis,
  // which drops assertions, removes it.
  logic check_enable;
  logic check_enable_q;

  always_ff @(posedge core_clock) begin
    if (test_mode) begin
      check_enable_q <= 1'b0;
    end else if (core_reset) begin
      check_enable_q <= 1'b1;
    end
  end

  assign check_enable = check_enable_q & ~test_mode;

  // Ingest
  logic         start_pulse;
  format_t      start_format;
  logic         start_refused;
  logic         fill_bank;
  logic         bank_free;
  logic         fill_start;
  format_t      fill_format;
  logic         fill_wr_en;
  logic [8:0]   fill_wr_addr;
  logic [127:0] fill_wr_data;
  logic         fill_done;
  logic         fill_drop;
  logic         ingest_armed;
  logic         evt_report_dropped;
  logic [31:0]  avg_snr;
  logic         bist_running;

  report_ingest u_report_ingest (
    .clk                (core_clock),
    .reset              (core_reset),
    .check_enable       (check_enable),
    .bist_running       (bist_running),
    .rpt_data           (rpt_data),
    .rpt_valid          (rpt_valid),
    .rpt_last           (rpt_last),
    .rpt_ready          (rpt_ready),
    .start_pulse        (start_pulse),
    .start_format       (start_format),
    .start_refused      (start_refused),
    .fill_bank          (fill_bank),
    .bank_free          (bank_free),
    .fill_start         (fill_start),
    .fill_format        (fill_format),
    .fill_wr_en         (fill_wr_en),
    .fill_wr_addr       (fill_wr_addr),
    .fill_wr_data       (fill_wr_data),
    .fill_done          (fill_done),
    .fill_drop          (fill_drop),
    .ingest_armed       (ingest_armed),
    .evt_report_dropped (evt_report_dropped),
    .avg_snr            (avg_snr)
  );

  // Report buffer
  logic         job_valid;
  logic         job_bank;
  format_t      job_format;
  logic         job_take;
  logic         job_done;
  logic         dq_rd_en;
  logic         dq_rd_bank;
  logic [8:0]   dq_rd_addr;
  logic [127:0] dq_rd_data;
  logic         out_valid;
  logic         out_bank;
  format_t      out_format;
  logic         out_done;
  logic         snr_rd_en;
  logic         snr_rd_bank;
  logic [8:0]   snr_rd_addr;
  logic         snr_rd_grant;
  logic [127:0] snr_rd_data;
  logic [1:0]   bank_busy;
  logic [1:0]   bank_full;

  logic              bist_select;
  logic              bist_ce;
  logic              bist_we;
  logic [7:0]        bist_addr;
  logic [127:0]      bist_wdata;
  logic [3:0][127:0] buffer_bist_rdata;
  logic [5:0][127:0] store_bist_rdata;

  report_buffer u_report_buffer (
    .clk          (core_clock),
    .reset        (core_reset),
    .check_enable (check_enable),
    .scan_enable  (scan_enable),
    .fill_bank    (fill_bank),
    .bank_free    (bank_free),
    .fill_start   (fill_start),
    .fill_format  (fill_format),
    .fill_wr_en   (fill_wr_en),
    .fill_wr_addr (fill_wr_addr),
    .fill_wr_data (fill_wr_data),
    .fill_done    (fill_done),
    .fill_drop    (fill_drop),
    .job_valid    (job_valid),
    .job_bank     (job_bank),
    .job_format   (job_format),
    .job_take     (job_take),
    .job_done     (job_done),
    .dq_rd_en     (dq_rd_en),
    .dq_rd_bank   (dq_rd_bank),
    .dq_rd_addr   (dq_rd_addr),
    .dq_rd_data   (dq_rd_data),
    .out_valid    (out_valid),
    .out_bank     (out_bank),
    .out_format   (out_format),
    .out_done     (out_done),
    .snr_rd_en    (snr_rd_en),
    .snr_rd_bank  (snr_rd_bank),
    .snr_rd_addr  (snr_rd_addr),
    .snr_rd_grant (snr_rd_grant),
    .snr_rd_data  (snr_rd_data),
    .bist_select  (bist_select),
    .bist_ce      ({4{bist_ce}}),
    .bist_we      ({4{bist_we}}),
    .bist_addr    ({4{bist_addr}}),
    .bist_wdata   ({4{bist_wdata}}),
    .bist_rdata   (buffer_bist_rdata),
    .bank_busy    (bank_busy),
    .bank_full    (bank_full)
  );

  // Decode path
  logic [9:0]   store_free;
  logic         store_wr_en;
  logic         store_wr_en_next;
  logic [383:0] store_wr_data;
  logic         decode_busy;

  decode_path #(
    .LANES (LANES)
  ) u_decode_path (
    .clk           (core_clock),
    .reset         (core_reset),
    .check_enable  (check_enable),
    .test_mode     (test_mode),
    .job_valid     (job_valid),
    .job_bank      (job_bank),
    .job_format    (job_format),
    .job_take      (job_take),
    .job_done      (job_done),
    .dq_rd_en      (dq_rd_en),
    .dq_rd_bank    (dq_rd_bank),
    .dq_rd_addr    (dq_rd_addr),
    .dq_rd_data    (dq_rd_data),
    .store_free    (store_free),
    .store_wr_en      (store_wr_en),
    .store_wr_en_next (store_wr_en_next),
    .store_wr_data    (store_wr_data),
    .decode_busy      (decode_busy)
  );

  // Matrix store
  logic [9:0]   store_wr_count;
  logic         store_rd_en;
  logic [8:0]   store_rd_slot;
  logic         store_rd_grant;
  logic [383:0] store_rd_data;
  logic         store_release;
  logic         store_empty;

  matrix_store u_matrix_store (
    .clk            (core_clock),
    .reset          (core_reset),
    .check_enable   (check_enable),
    .scan_enable    (scan_enable),
    .store_free     (store_free),
    .store_wr_en      (store_wr_en),
    .store_wr_en_next (store_wr_en_next),
    .store_wr_data    (store_wr_data),
    .store_wr_count   (store_wr_count),
    .store_rd_en    (store_rd_en),
    .store_rd_slot  (store_rd_slot),
    .store_rd_grant (store_rd_grant),
    .store_rd_data  (store_rd_data),
    .store_release  (store_release),
    .bist_select    (bist_select),
    .bist_ce        ({6{bist_ce}}),
    .bist_we        ({6{bist_we}}),
    .bist_addr      ({6{bist_addr}}),
    .bist_wdata     ({6{bist_wdata}}),
    .bist_rdata     (store_bist_rdata),
    .store_empty    (store_empty)
  );

  // Interpolator
  logic output_busy;
  logic evt_report_done;

  interpolator u_interpolator (
    .clk             (core_clock),
    .reset           (core_reset),
    .check_enable    (check_enable),
    .test_mode       (test_mode),
    .bist_running    (bist_running),
    .out_valid       (out_valid),
    .out_bank        (out_bank),
    .out_format      (out_format),
    .out_done        (out_done),
    .snr_rd_en       (snr_rd_en),
    .snr_rd_bank     (snr_rd_bank),
    .snr_rd_addr     (snr_rd_addr),
    .snr_rd_grant    (snr_rd_grant),
    .snr_rd_data     (snr_rd_data),
    .store_wr_count  (store_wr_count),
    .store_rd_en     (store_rd_en),
    .store_rd_slot   (store_rd_slot),
    .store_rd_grant  (store_rd_grant),
    .store_rd_data   (store_rd_data),
    .store_release   (store_release),
    .mtx_data        (mtx_data),
    .mtx_index       (mtx_index),
    .mtx_beat        (mtx_beat),
    .mtx_snr         (mtx_snr),
    .mtx_last        (mtx_last),
    .mtx_valid       (mtx_valid),
    .mtx_ready       (mtx_ready),
    .output_busy     (output_busy),
    .evt_report_done (evt_report_done)
  );

  // Memory BIST
  // A START and a BIST_START that reach the core in the same cycle would both be taken, so
  // the BIST counts a START pulse as armed ingest and refuses.
  logic       bist_pulse;
  logic       bist_refused;
  logic       evt_bist_done;
  logic       bist_done;
  logic       bist_fail;
  logic [9:0] bist_fail_map;

  memory_bist u_memory_bist (
    .clk             (core_clock),
    .reset           (core_reset),
    .test_mode       (test_mode),
    .bist_pulse      (bist_pulse),
    .bist_refused    (bist_refused),
    .ingest_armed    (ingest_armed | start_pulse),
    .bank_busy       (|bank_busy),
    .decode_busy     (decode_busy),
    .store_empty     (store_empty),
    .output_busy     (output_busy),
    .bist_select     (bist_select),
    .bist_running    (bist_running),
    .evt_bist_done   (evt_bist_done),
    .result_done     (bist_done),
    .result_fail     (bist_fail),
    .result_fail_map (bist_fail_map),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_rdata      ({store_bist_rdata, buffer_bist_rdata})
  );

  // Count reports
  logic [15:0] reports_done_q;
  logic [15:0] reports_dropped_q;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      reports_done_q    <= '0;
      reports_dropped_q <= '0;
    end else begin
      if (evt_report_done) begin
        reports_done_q <= reports_done_q + 16'd1;
      end
      if (evt_report_dropped) begin
        reports_dropped_q <= reports_dropped_q + 16'd1;
      end
    end
  end

  // Register port
  // Hand each report over between the STATUS bits with a cycle of overlap
  // The bits cross in separate synchronizers, so a bit that rises in the cycle in which another
  // falls can be seen late, and STATUS would read idle. INGEST_ARMED stays high, and
  // DECODE_BUSY is already high, in the cycle after a report's last beat, before its bank is
  // full. OUTPUT_BUSY is high while the matrix store holds groups or the interpolator holds or
  // sends a report's groups, which it does from before decoding ends.
  register_port u_register_port (
    .reg_clk            (reg_clock),
    .reg_reset          (reg_reset),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .reg_irq            (reg_irq),
    .core_clk           (core_clock),
    .core_reset         (core_reset),
    .check_enable       (check_enable),
    .start_pulse        (start_pulse),
    .start_format       (start_format),
    .bist_pulse         (bist_pulse),
    .evt_report_done    (evt_report_done),
    .evt_report_dropped (evt_report_dropped),
    .evt_start_refused  (start_refused),
    .evt_bist_done      (evt_bist_done),
    .evt_bist_refused   (bist_refused),
    .ingest_armed       (ingest_armed | fill_done),
    .decode_busy        (decode_busy | (|bank_full) | fill_done),
    .output_busy        (output_busy | ~store_empty),
    .bist_running       (bist_running),
    .reports_done       (reports_done_q),
    .reports_dropped    (reports_dropped_q),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_fail_map      (bist_fail_map),
    .avg_snr            (avg_snr)
  );

  // Leave the scan chains to the back end
  assign scan_out = '0;

endmodule
