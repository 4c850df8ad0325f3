// Matrix store

module matrix_store (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     check_enable,   // enables the design assertions; no logic reads it
  input  logic                     scan_enable,

  // phase alignment and scheduler
  output logic [9:0]               store_free,
  input  logic                     store_wr_en,
  input  logic                     store_wr_en_next,
  input  logic [383:0]             store_wr_data,

  // interpolator
  output logic [9:0]               store_wr_count,
  input  logic                     store_rd_en,
  input  logic [8:0]               store_rd_slot,
  output logic                     store_rd_grant,
  output logic [383:0]             store_rd_data,
  input  logic                     store_release,

  // memory BIST, macro i is u_ram_i
  input  logic                     bist_select,
  input  logic [5:0]               bist_ce,
  input  logic [5:0]               bist_we,
  input  logic [5:0][7:0]          bist_addr,
  input  logic [5:0][127:0]        bist_wdata,
  output logic [5:0][127:0]        bist_rdata,

  // status
  output logic                     store_empty
);

  localparam logic [9:0] SLOTS = 10'd512;

  // Ring pointers
  // The write pointer is the low nine bits of the write count. Free slots are counted directly
  // so that the scheduler sees a register.
  logic [9:0] wr_count_q;
  logic [9:0] free_q;
  logic [9:0] free_d;
  logic       empty_q;

  assign free_d = free_q - {9'd0, store_wr_en} + {9'd0, store_release};

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_count_q <= 10'd0;
      free_q     <= SLOTS;
      empty_q    <= 1'b1;
    end else begin
      wr_count_q <= wr_count_q + {9'd0, store_wr_en};
      free_q     <= free_d;
      empty_q    <= free_d == SLOTS;
    end
  end

  assign store_wr_count = wr_count_q;
  assign store_free     = free_q;
  assign store_empty    = empty_q;

  // Arbitrate each depth half, write first
  // Slot bit 8 picks the depth half, and macro 3d + w holds bits 128w to 128w + 127.
  assign store_rd_grant = store_rd_en & ~(store_wr_en & wr_count_q[8] == store_rd_slot[8]);

  logic [1:0]        write_hit;
  logic [1:0]        read_hit;
  logic [5:0]        macro_ce;
  logic [5:0]        macro_we;
  logic [5:0][7:0]   macro_addr;
  logic [5:0][127:0] macro_wdata;
  logic [5:0][127:0] macro_rdata;
  logic [5:0]        wdata_select_q;

  for (genvar half = 0; half < 2; half++) begin : g_half
    assign write_hit[half] = store_wr_en & wr_count_q[8] == 1'(half);
    assign read_hit[half]  = store_rd_grant & store_rd_slot[8] == 1'(half);

    for (genvar word = 0; word < 3; word++) begin : g_word
      assign macro_ce[3 * half + word]   = write_hit[half] | read_hit[half];
      assign macro_we[3 * half + word]   = write_hit[half];
      assign macro_addr[3 * half + word] = write_hit[half] ? wr_count_q[7:0] : store_rd_slot[7:0];

      // A copy of the store write enable for each macro, loaded from the enable's next value, so
      // that the enable's own register does not drive all 768 write-data multiplexers across the
      // six macros; each copy equals store_wr_en in every cycle. Kept, so that synthesis does not
      // merge the copies.
      (* keep *) always_ff @(posedge clk) begin
        if (reset) begin
          wdata_select_q[3 * half + word] <= 1'b0;
        end else begin
          wdata_select_q[3 * half + word] <= store_wr_en_next;
        end
      end

      // Merge the BIST's write data by the store write, which never meets a BIST run
      assign macro_wdata[3 * half + word] = wdata_select_q[3 * half + word]
                                            ? store_wr_data[128 * word +: 128]
                                            : bist_wdata[3 * half + word];
    end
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

  sram_256x128 u_ram_4 (
    .clk         (clk),
    .reset       (reset),
    .check_enable (check_enable),
    .scan_enable (scan_enable),
    .ce          (macro_ce[4]),
    .we          (macro_we[4]),
    .addr        (macro_addr[4]),
    .wdata       (macro_wdata[4]),
    .rdata       (macro_rdata[4]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce[4]),
    .bist_we     (bist_we[4]),
    .bist_addr   (bist_addr[4])
  );

  sram_256x128 u_ram_5 (
    .clk         (clk),
    .reset       (reset),
    .check_enable (check_enable),
    .scan_enable (scan_enable),
    .ce          (macro_ce[5]),
    .we          (macro_we[5]),
    .addr        (macro_addr[5]),
    .wdata       (macro_wdata[5]),
    .rdata       (macro_rdata[5]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce[5]),
    .bist_we     (bist_we[5]),
    .bist_addr   (bist_addr[5])
  );

  assign bist_rdata = macro_rdata;

  // Return the group two cycles after the grant
  logic [1:0] read_half_q;

  always_ff @(posedge clk) begin
    read_half_q <= {read_half_q[0], store_rd_slot[8]};
  end

  assign store_rd_data = read_half_q[1] ? {macro_rdata[5], macro_rdata[4], macro_rdata[3]}
                                        : {macro_rdata[2], macro_rdata[1], macro_rdata[0]};

  // Check the ring bounds
  always_ff @(posedge clk) begin
    if (check_enable && !reset) begin
      assert (!(store_wr_en && free_q == 10'd0));
      assert (wdata_select_q == {6{store_wr_en}});
      assert (!(store_release && !store_wr_en && free_q == SLOTS));
    end
  end

endmodule
