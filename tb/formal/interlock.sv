// Scheduler interlock miter

module interlock_check #(
  parameter int LANES      = 2,
  parameter int ALIGN_LOOP = 17
) (
  (* gclk *) input logic          formal_clock,
  input  logic                    reset_next,
  input  logic                    group_valid_next,
  input  logic [1:0]              group_nc_next,
  input  logic [LANES-1:0][5:0]   lane_slot_free_next,
  input  logic [LANES-1:0]        lane_retire_full_next,
  input  logic [LANES-1:0][1:0]   lane_retire_nc_next,
  input  logic [LANES-1:0]        lane_retire_first_next,
  input  logic [LANES-1:0][383:0] lane_retire_data_next,
  input  logic                    store_wr_en_next,
  input  logic [9:0]              store_free_next
);

  // Clock, and inputs that change after its rising edge as register outputs do
  logic                    first_q = 1'b1;
  logic                    clk = 1'b0;
  logic                    reset;
  logic                    group_valid;
  logic [1:0]              group_nc;
  logic [LANES-1:0][5:0]   lane_slot_free;
  logic [LANES-1:0]        lane_retire_full;
  logic [LANES-1:0][1:0]   lane_retire_nc;
  logic [LANES-1:0]        lane_retire_first;
  logic [LANES-1:0][383:0] lane_retire_data;
  logic                    store_wr_en;
  logic [9:0]              store_free;

  always_ff @(posedge formal_clock) begin
    first_q <= 1'b0;
    clk     <= !clk;
  end

  always_ff @(posedge clk) begin
    reset             <= reset_next;
    group_valid       <= group_valid_next;
    group_nc          <= group_nc_next;
    lane_slot_free    <= lane_slot_free_next;
    lane_retire_full  <= lane_retire_full_next;
    lane_retire_nc    <= lane_retire_nc_next;
    lane_retire_first <= lane_retire_first_next;
    lane_retire_data  <= lane_retire_data_next;
    store_wr_en       <= store_wr_en_next;
    store_free        <= store_free_next;
  end

  // The RTL and the mutant take the same inputs
  logic                    group_take [2];
  logic [LANES-1:0]        lane_admit [2];
  logic [2:0]              admit_slot [2];
  logic [LANES-1:0]        lane_retire_release [2];
  logic                    align_load [2];
  logic [1:0]              align_load_col [2];
  logic                    align_valid [2];
  logic [1:0]              align_col [2];
  logic [95:0]             align_data [2];
  logic                    align_first [2];
  logic                    align_last [2];
  logic [1:0]              align_nc [2];
  logic                    busy [2];

  lane_scheduler #(
    .LANES      (LANES),
    .ALIGN_LOOP (ALIGN_LOOP)
  ) u_rtl (
    .clk                 (clk),
    .reset               (reset),
    .test_mode           (1'b0),
    .group_valid         (group_valid),
    .group_nc            (group_nc),
    .group_take          (group_take[0]),
    .lane_slot_free      (lane_slot_free),
    .lane_admit          (lane_admit[0]),
    .admit_slot          (admit_slot[0]),
    .lane_retire_full    (lane_retire_full),
    .lane_retire_nc      (lane_retire_nc),
    .lane_retire_first   (lane_retire_first),
    .lane_retire_data    (lane_retire_data),
    .lane_retire_release (lane_retire_release[0]),
    .align_load          (align_load[0]),
    .align_load_col      (align_load_col[0]),
    .align_valid         (align_valid[0]),
    .align_col           (align_col[0]),
    .align_data          (align_data[0]),
    .align_first         (align_first[0]),
    .align_last          (align_last[0]),
    .align_nc            (align_nc[0]),
    .store_wr_en         (store_wr_en),
    .store_free          (store_free),
    .busy                (busy[0])
  );

  lane_scheduler_mutant #(
    .LANES      (LANES),
    .ALIGN_LOOP (ALIGN_LOOP)
  ) u_mutant (
    .clk                 (clk),
    .reset               (reset),
    .test_mode           (1'b0),
    .group_valid         (group_valid),
    .group_nc            (group_nc),
    .group_take          (group_take[1]),
    .lane_slot_free      (lane_slot_free),
    .lane_admit          (lane_admit[1]),
    .admit_slot          (admit_slot[1]),
    .lane_retire_full    (lane_retire_full),
    .lane_retire_nc      (lane_retire_nc),
    .lane_retire_first   (lane_retire_first),
    .lane_retire_data    (lane_retire_data),
    .lane_retire_release (lane_retire_release[1]),
    .align_load          (align_load[1]),
    .align_load_col      (align_load_col[1]),
    .align_valid         (align_valid[1]),
    .align_col           (align_col[1]),
    .align_data          (align_data[1]),
    .align_first         (align_first[1]),
    .align_last          (align_last[1]),
    .align_nc            (align_nc[1]),
    .store_wr_en         (store_wr_en),
    .store_free          (store_free),
    .busy                (busy[1])
  );

  `define SAME(path) (u_rtl.path == u_mutant.path)

  logic same_reset_state;
  logic same_state;

  assign same_reset_state =
    `SAME(admit_lane) && `SAME(credit) && `SAME(retire_lane) && `SAME(retire_active) &&
    `SAME(retire_wait) && `SAME(retire_col) && `SAME(column_wait) && `SAME(reserved) &&
    `SAME(written) && `SAME(align_valid);

  assign same_state =
    same_reset_state && `SAME(align_col) && `SAME(align_first) &&
    `SAME(align_last) && `SAME(align_nc) &&
    `SAME(u_entry_gate.u_icg.enable_q) && `SAME(u_data_gate.u_icg.enable_q);

  // Start both copies alike and hold the first reset for two edges
  // The first edge sets the interlock's waits, and the gated entry and data registers load at
  // the second one from the same state in both copies.
  logic [1:0] reset_edges_q = 2'd0;
  logic       ready;

  always_ff @(posedge clk) begin
    if (reset && reset_edges_q != 2'd2) begin
      reset_edges_q <= reset_edges_q + 2'd1;
    end
  end

  assign ready = reset_edges_q == 2'd2;

  // Track the first load of the alignment's data after reset
  // Until then the data register holds what random flops made of it, which differs between
  // the copies and is never read, since the alignment takes it only with align_valid.
  logic data_loaded_q = 1'b0;

  always_ff @(posedge clk) begin
    data_loaded_q <= data_loaded_q || (ready && align_load[0]);
  end

  always_comb begin
    if (first_q) begin
      assume (same_state);
      assume (reset_edges_q == 2'd0);
    end
    if (!ready) begin
      assume (reset && reset_next);
    end
  end

  // Tie each clock gate's enable to its source while the clock is low
  logic fallen_q = 1'b0;

  always_ff @(negedge clk) begin
    fallen_q <= 1'b1;
  end

  always_comb begin
    assert (!ready || fallen_q);
    assert (reset_edges_q == 2'd0 || fallen_q || clk);
    if (fallen_q && !clk) begin
      assert (u_rtl.u_entry_gate.u_icg.enable_q == (u_rtl.emit || reset));
      assert (u_rtl.u_data_gate.u_icg.enable_q == (u_rtl.emit || u_rtl.align_valid || reset));
    end
  end

  // Bound each column's wait by the column before, which the proof needs as a lemma
  // A column follows the one before by two cycles within a group.
  always_comb begin
    assert (!first_q || !ready);
    assert (ready || !data_loaded_q);
    assert (reset_edges_q == 2'd0 || same_reset_state);
    if (ready) begin
      assert (same_state);
      assert (!data_loaded_q || `SAME(align_data));
      for (int c = 1; c < 4; c++) begin
        assert (u_rtl.column_wait[c] <= u_rtl.column_wait[c - 1] + 5'd2);
      end
      assert (u_rtl.column_wait[0] <= 5'(ALIGN_LOOP - 1));
      if (u_rtl.retire_active) begin
        assert (u_rtl.column_wait[u_rtl.retire_col - 2'd1] ==
                5'(ALIGN_LOOP - 1) - 5'(!u_rtl.retire_wait));
      end
    end
  end

  // Compare the outputs
  always_comb begin
    if (ready) begin
      assert (group_take[1] == group_take[0]);
      assert (lane_admit[1] == lane_admit[0]);
      assert (admit_slot[1] == admit_slot[0]);
      assert (lane_retire_release[1] == lane_retire_release[0]);
      assert (align_load[1] == align_load[0]);
      assert (align_load_col[1] == align_load_col[0]);
      assert (align_valid[1] == align_valid[0]);
      assert (align_col[1] == align_col[0]);
      assert (!data_loaded_q || align_data[1] == align_data[0]);
      assert (align_first[1] == align_first[0]);
      assert (align_last[1] == align_last[0]);
      assert (align_nc[1] == align_nc[0]);
      assert (busy[1] == busy[0]);
    end
  end

endmodule
