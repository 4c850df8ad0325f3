// Decode path

module decode_path #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 reset,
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
  output logic [383:0]         store_wr_data,

  // status
  output logic                 decode_busy
);

endmodule
