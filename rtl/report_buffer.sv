// Report buffer

module report_buffer (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     check_enable,   // enables the design assertions; no logic reads it
  input  logic                     scan_enable,

  // ingest
  output logic                     fill_bank,
  output logic                     bank_free,
  input  logic                     fill_start,
  input  triglav_pkg::format_t     fill_format,
  input  logic                     fill_wr_en,
  input  logic [8:0]               fill_wr_addr,
  input  logic [127:0]             fill_wr_data,
  input  logic                     fill_done,
  input  logic                     fill_drop,

  // dequantizer
  output logic                     job_valid,
  output logic                     job_bank,
  output triglav_pkg::format_t     job_format,
  input  logic                     job_take,
  input  logic                     job_done,
  input  logic                     dq_rd_en,
  input  logic                     dq_rd_bank,
  input  logic [8:0]               dq_rd_addr,
  output logic [127:0]             dq_rd_data,

  // interpolator
  output logic                     out_valid,
  output logic                     out_bank,
  output triglav_pkg::format_t     out_format,
  input  logic                     out_done,
  input  logic                     snr_rd_en,
  input  logic                     snr_rd_bank,
  input  logic [8:0]               snr_rd_addr,
  output logic                     snr_rd_grant,
  output logic [127:0]             snr_rd_data,

  // memory BIST, macro i is u_ram_i
  input  logic                     bist_select,
  input  logic [3:0]               bist_ce,
  input  logic [3:0]               bist_we,
  input  logic [3:0][7:0]          bist_addr,
  input  logic [3:0][127:0]        bist_wdata,
  output logic [3:0][127:0]        bist_rdata,

  // status
  output logic [1:0]               bank_busy,
  output logic [1:0]               bank_full
);

  import triglav_pkg::*;

  typedef enum logic [2:0] {
    FREE,
    FILLING,
    FULL,
    DECODING,
    DECODED
  } bank_state_t;

  // Bank pointers, each stepping through the banks in report order
  logic fill_ptr_q;
  logic take_ptr_q;
  logic decode_ptr_q;
  logic out_ptr_q;
  logic fill_ptr_d;
  logic take_ptr_d;
  logic decode_ptr_d;
  logic out_ptr_d;

  assign fill_ptr_d   = fill_ptr_q ^ fill_done;
  assign take_ptr_d   = take_ptr_q ^ job_take;
  assign decode_ptr_d = decode_ptr_q ^ job_done;
  assign out_ptr_d    = out_ptr_q ^ out_done;

  // Bank states
  // The output can finish before the dequantizer has read the last word, when the tone map
  // leaves the last groups unused. Such a bank is marked and freed at job_done.
  bank_state_t state_q [2];
  bank_state_t state_d [2];
  logic [1:0]  sent_q;
  logic [1:0]  sent_d;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic decode_end;
      logic output_end;

      state_d[bank] = state_q[bank];
      sent_d[bank]  = sent_q[bank];
      decode_end    = job_done && decode_ptr_q == 1'(bank);
      output_end    = out_done && out_ptr_q == 1'(bank);

      if (fill_start && fill_ptr_q == 1'(bank)) begin
        state_d[bank] = FILLING;
      end
      if (fill_done && fill_ptr_q == 1'(bank)) begin
        state_d[bank] = FULL;
      end
      if (fill_drop && fill_ptr_q == 1'(bank)) begin
        state_d[bank] = FREE;
      end
      if (job_take && take_ptr_q == 1'(bank)) begin
        state_d[bank] = DECODING;
      end

      if (decode_end && (output_end || sent_q[bank])) begin
        state_d[bank] = FREE;
        sent_d[bank]  = 1'b0;
      end else if (decode_end) begin
        state_d[bank] = DECODED;
      end else if (output_end && state_q[bank] == DECODED) begin
        state_d[bank] = FREE;
      end else if (output_end) begin
        sent_d[bank] = 1'b1;
      end
    end
  end

  logic bank_free_q;
  logic job_valid_q;
  logic out_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q      <= '{FREE, FREE};
      sent_q       <= 2'b00;
      fill_ptr_q   <= 1'b0;
      take_ptr_q   <= 1'b0;
      decode_ptr_q <= 1'b0;
      out_ptr_q    <= 1'b0;
      bank_free_q  <= 1'b0;
      job_valid_q  <= 1'b0;
      out_valid_q  <= 1'b0;
    end else begin
      state_q      <= state_d;
      sent_q       <= sent_d;
      fill_ptr_q   <= fill_ptr_d;
      take_ptr_q   <= take_ptr_d;
      decode_ptr_q <= decode_ptr_d;
      out_ptr_q    <= out_ptr_d;
      bank_free_q  <= state_d[fill_ptr_d] == FREE;
      job_valid_q  <= state_d[take_ptr_d] == FULL;
      out_valid_q  <= (state_d[out_ptr_d] == DECODING || state_d[out_ptr_d] == DECODED)
                      && !sent_d[out_ptr_d];
    end
  end

  assign fill_bank = fill_ptr_q;
  assign bank_free = bank_free_q;
  assign job_valid = job_valid_q;
  assign job_bank  = take_ptr_q;
  assign out_valid = out_valid_q;
  assign out_bank  = out_ptr_q;

  for (genvar bank = 0; bank < 2; bank++) begin : g_status
    assign bank_busy[bank] = state_q[bank] != FREE;
    assign bank_full[bank] = state_q[bank] == FULL || state_q[bank] == DECODING;
  end

  // Capture the format with the bank
  format_t format_q [2];

  always_ff @(posedge clk) begin
    if (fill_start) begin
      format_q[fill_ptr_q] <= fill_format;
    end
  end

  assign job_format = format_q[take_ptr_q];
  assign out_format = format_q[out_ptr_q];

  // Arbitrate the macro ports
  // Bank b is macros 2b and 2b + 1, and word address bit 8 picks the macro. Ingest writes only
  // the bank that it fills, which no reader uses, and the dequantizer wins over the SNR read.
  assign snr_rd_grant = snr_rd_en & ~(dq_rd_en & dq_rd_bank == snr_rd_bank);

  logic [3:0]        fill_hit;
  logic [3:0]        dq_hit;
  logic [3:0]        snr_hit;
  logic [3:0]        macro_ce;
  logic [3:0]        macro_we;
  logic [3:0][7:0]   macro_addr;
  logic [3:0][127:0] macro_wdata;
  logic [3:0][127:0] macro_rdata;

  for (genvar macro = 0; macro < 4; macro++) begin : g_port
    localparam logic BANK = 1'(macro / 2);
    localparam logic HALF = 1'(macro % 2);

    assign fill_hit[macro] = fill_wr_en & fill_ptr_q == BANK & fill_wr_addr[8] == HALF;
    assign dq_hit[macro]   = dq_rd_en & dq_rd_bank == BANK & dq_rd_addr[8] == HALF;
    assign snr_hit[macro]  = snr_rd_grant & snr_rd_bank == BANK & snr_rd_addr[8] == HALF;

    assign macro_ce[macro]   = fill_hit[macro] | dq_hit[macro] | snr_hit[macro];
    assign macro_we[macro]   = fill_hit[macro];
    assign macro_addr[macro] = fill_hit[macro] ? fill_wr_addr[7:0]
                             : dq_hit[macro]   ? dq_rd_addr[7:0]
                             : snr_rd_addr[7:0];

    // Merge the BIST's write data by the ingest write, which never meets a BIST run
    assign macro_wdata[macro] = fill_wr_en ? fill_wr_data : bist_wdata[macro];
  end

  sram_256x128 u_ram_0 (
    .clk         (clk),
    .reset       (reset),
    .check_enable (check_enable),
    .scan_enable (scan_enable),
    .ce          (macro_ce[0]),
    .we          (macro_we[0]),
    .addr        (macro_addr[0]),
    .wdata       (macro_wdata[0]),
    .rdata       (macro_rdata[0]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce[0]),
    .bist_we     (bist_we[0]),
    .bist_addr   (bist_addr[0])
  );

  sram_256x128 u_ram_1 (
    .clk         (clk),
    .reset       (reset),
    .check_enable (check_enable),
    .scan_enable (scan_enable),
    .ce          (macro_ce[1]),
    .we          (macro_we[1]),
    .addr        (macro_addr[1]),
    .wdata       (macro_wdata[1]),
    .rdata       (macro_rdata[1]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce[1]),
    .bist_we     (bist_we[1]),
    .bist_addr   (bist_addr[1])
  );

  sram_256x128 u_ram_2 (
    .clk         (clk),
    .reset       (reset),
    .check_enable (check_enable),
    .scan_enable (scan_enable),
    .ce          (macro_ce[2]),
    .we          (macro_we[2]),
    .addr        (macro_addr[2]),
    .wdata       (macro_wdata[2]),
    .rdata       (macro_rdata[2]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce[2]),
    .bist_we     (bist_we[2]),
    .bist_addr   (bist_addr[2])
  );

  sram_256x128 u_ram_3 (
    .clk         (clk),
    .reset       (reset),
    .check_enable (check_enable),
    .scan_enable (scan_enable),
    .ce          (macro_ce[3]),
    .we          (macro_we[3]),
    .addr        (macro_addr[3]),
    .wdata       (macro_wdata[3]),
    .rdata       (macro_rdata[3]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce[3]),
    .bist_we     (bist_we[3]),
    .bist_addr   (bist_addr[3])
  );

  assign bist_rdata = macro_rdata;

  // Return read data two cycles after the access
  logic [1:0] dq_macro_q [2];
  logic [1:0] snr_macro_q [2];

  always_ff @(posedge clk) begin
    dq_macro_q[0]  <= {dq_rd_bank, dq_rd_addr[8]};
    dq_macro_q[1]  <= dq_macro_q[0];
    snr_macro_q[0] <= {snr_rd_bank, snr_rd_addr[8]};
    snr_macro_q[1] <= snr_macro_q[0];
  end

  assign dq_rd_data  = macro_rdata[dq_macro_q[1]];
  assign snr_rd_data = macro_rdata[snr_macro_q[1]];

  // Check that no reader meets the bank being filled
  always_ff @(posedge clk) begin
    if (check_enable && !reset) begin
      assert ((fill_hit & (dq_hit | snr_hit)) == 4'b0000);
      assert (!(fill_wr_en && state_q[fill_ptr_q] != FILLING));
      assert (!(dq_rd_en && (state_q[dq_rd_bank] == FREE || state_q[dq_rd_bank] == FILLING)));
      assert (!(snr_rd_grant && (state_q[snr_rd_bank] == FREE || state_q[snr_rd_bank] == FILLING)));
      assert (!(fill_start && state_q[fill_ptr_q] != FREE));
      assert (!(job_take && state_q[take_ptr_q] != FULL));
      assert (!(job_done && state_q[decode_ptr_q] != DECODING));
      assert (!(out_done && state_q[out_ptr_q] != DECODING && state_q[out_ptr_q] != DECODED));
    end
  end

endmodule
