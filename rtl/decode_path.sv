// Decode path

module decode_path #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 check_enable,   // enables the design assertions; no logic reads it
  input  logic                 test_mode,

  // report buffer
  input  logic                 job_valid,
  input  logic                 job_bank,
  input  triglav_pkg::format_t job_format,
  output logic                 job_take,
  output logic                 job_done,
  output logic                 dq_rd_en,
  output logic                 dq_rd_bank,
  output logic [8:0]           dq_rd_addr,
  input  logic [127:0]         dq_rd_data,

  // matrix store
  input  logic [9:0]           store_free,
  output logic                 store_wr_en,
  output logic                 store_wr_en_next,
  output logic [383:0]         store_wr_data,

  // status
  output logic                 decode_busy
);

  // cycles from a column entering the alignment to the next entry of that column
  localparam int ALIGN_LOOP = 17;

  // Dequantizer
  logic         group_valid;
  logic [1:0]   group_nc;
  logic         group_first;
  logic [359:0] group_trig;
  logic         group_take;
  logic         dequantizer_busy;

  angle_dequantizer u_dequantizer (
    .clk         (clk),
    .reset       (reset),
    .test_mode   (test_mode),
    .job_valid   (job_valid),
    .job_bank    (job_bank),
    .job_format  (job_format),
    .job_take    (job_take),
    .job_done    (job_done),
    .dq_rd_en    (dq_rd_en),
    .dq_rd_bank  (dq_rd_bank),
    .dq_rd_addr  (dq_rd_addr),
    .dq_rd_data  (dq_rd_data),
    .group_valid (group_valid),
    .group_nc    (group_nc),
    .group_first (group_first),
    .group_trig  (group_trig),
    .group_take  (group_take),
    .busy        (dequantizer_busy)
  );

  // Scheduler
  logic [LANES-1:0][5:0]   lane_slot_free;
  logic [LANES-1:0]        lane_admit;
  logic [2:0]              admit_slot;
  logic [LANES-1:0]        lane_retire_full;
  logic [LANES-1:0][1:0]   lane_retire_nc;
  logic [LANES-1:0]        lane_retire_first;
  logic [LANES-1:0][383:0] lane_retire_data;
  logic [LANES-1:0]        lane_retire_release;
  logic [LANES-1:0]        lane_busy;
  logic                    align_load;
  logic [1:0]              align_load_col;
  logic                    align_valid;
  logic [1:0]              align_col;
  logic [95:0]             align_data;
  logic                    align_first;
  logic                    align_last;
  logic [1:0]              align_nc;
  logic                    scheduler_busy;
  logic                    align_busy;

  lane_scheduler #(
    .LANES      (LANES),
    .ALIGN_LOOP (ALIGN_LOOP)
  ) u_scheduler (
    .clk                 (clk),
    .reset               (reset),
    .test_mode           (test_mode),
    .group_valid         (group_valid),
    .group_nc            (group_nc),
    .group_take          (group_take),
    .lane_slot_free      (lane_slot_free),
    .lane_admit          (lane_admit),
    .admit_slot          (admit_slot),
    .lane_retire_full    (lane_retire_full),
    .lane_retire_nc      (lane_retire_nc),
    .lane_retire_first   (lane_retire_first),
    .lane_retire_data    (lane_retire_data),
    .lane_retire_release (lane_retire_release),
    .align_load          (align_load),
    .align_load_col      (align_load_col),
    .align_valid         (align_valid),
    .align_col           (align_col),
    .align_data          (align_data),
    .align_first         (align_first),
    .align_last          (align_last),
    .align_nc            (align_nc),
    .store_wr_en         (store_wr_en),
    .store_free          (store_free),
    .busy                (scheduler_busy)
  );

  // Rotation lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    rotation_lane u_lane (
      .clk            (clk),
      .reset          (reset),
      .test_mode      (test_mode),
      .admit          (lane_admit[l]),
      .admit_slot     (admit_slot),
      .admit_nc       (group_nc),
      .admit_first    (group_first),
      .admit_trig     (group_trig),
      .slot_free      (lane_slot_free[l]),
      .retire_full    (lane_retire_full[l]),
      .retire_nc      (lane_retire_nc[l]),
      .retire_first   (lane_retire_first[l]),
      .retire_data    (lane_retire_data[l]),
      .retire_release (lane_retire_release[l]),
      .busy           (lane_busy[l])
    );
  end

  // Phase alignment
  phase_align u_align (
    .clk           (clk),
    .reset         (reset),
    .check_enable  (check_enable),
    .test_mode     (test_mode),
    .load          (align_load),
    .load_col      (align_load_col),
    .in_valid      (align_valid),
    .in_col        (align_col),
    .in_data       (align_data),
    .in_first      (align_first),
    .in_last       (align_last),
    .in_nc         (align_nc),
    .store_wr_en      (store_wr_en),
    .store_wr_en_next (store_wr_en_next),
    .store_wr_data    (store_wr_data),
    .busy          (align_busy)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_busy <= 1'b0;
    end else begin
      decode_busy <= dequantizer_busy || scheduler_busy || |lane_busy || align_busy;
    end
  end

endmodule
