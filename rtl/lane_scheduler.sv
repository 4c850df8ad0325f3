// Lane scheduler

module lane_scheduler #(
  parameter int LANES      = 2,
  parameter int ALIGN_LOOP = 12
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_mode,

  // dequantizer
  input  logic                    group_valid,
  input  logic [1:0]              group_nc,
  output logic                    group_take,

  // lanes
  input  logic [LANES-1:0][5:0]   lane_slot_free,
  output logic [LANES-1:0]        lane_admit,
  output logic [2:0]              admit_slot,
  input  logic [LANES-1:0]        lane_retire_full,
  input  logic [LANES-1:0][1:0]   lane_retire_nc,
  input  logic [LANES-1:0]        lane_retire_first,
  input  logic [LANES-1:0][383:0] lane_retire_data,
  output logic [LANES-1:0]        lane_retire_release,

  // alignment, with the column to be loaded into the entry register at the next edge, and the
  // data's rows 2 and 3 moved down a cycle after it enters
  output logic                    align_load,
  output logic [1:0]              align_load_col,
  output logic                    align_valid,
  output logic [1:0]              align_col,
  output logic [95:0]             align_data,
  output logic                    align_first,
  output logic                    align_last,
  output logic [1:0]              align_nc,
  input  logic                    store_wr_en,
  input  logic [9:0]              store_free,

  output logic                    busy
);

  localparam int LANE_BITS = LANES > 2 ? 2 : 1;

  // the credit holds up to two 4x4 groups, so that two lanes can start together after a pause
  localparam logic [7:0] CREDIT_CAP = 8'd72;
  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES - 1);

  // column steps of a group, Nc held as Nc - 1
  function automatic logic [7:0] column_steps(input logic [1:0] nc);
    case (nc)
      2'd0:    return 8'd4;
      2'd1:    return 8'd14;
      2'd2:    return 8'd27;
      default: return 8'd36;
    endcase
  endfunction

  // Admission, paced at LANES column steps per cycle and alternating lanes
  logic [LANE_BITS-1:0] admit_lane;
  logic [7:0]           credit;
  logic [7:0]           credit_sum;
  logic [5:0]           free_slots;
  logic                 admit_now;

  assign free_slots = lane_slot_free[admit_lane];
  assign admit_now  = group_valid && credit >= column_steps(group_nc) && |free_slots;
  assign group_take = admit_now;

  always_comb begin
    admit_slot = 3'd0;
    for (int s = 5; s >= 0; s--) begin
      if (free_slots[s]) begin
        admit_slot = 3'(s);
      end
    end
    lane_admit = '0;
    lane_admit[admit_lane] = admit_now;
    credit_sum = credit + 8'(LANES) - (admit_now ? column_steps(group_nc) : 8'd0);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      admit_lane <= '0;
      credit     <= CREDIT_CAP;
    end else begin
      credit <= credit_sum > CREDIT_CAP ? CREDIT_CAP : credit_sum;
      if (admit_now) begin
        admit_lane <= admit_lane == LAST_LANE ? '0 : admit_lane + 1'b1;
      end
    end
  end

  // Retirement in admission order, one column every other cycle, because the alignment takes
  // two rows of a column per cycle
  logic [LANE_BITS-1:0] retire_lane;
  logic                 retire_active;
  logic                 retire_wait;
  logic [1:0]           retire_col;
  logic [3:0][4:0]      column_wait;
  logic [3:0]           reserved;
  logic [1:0]           written;
  logic [1:0]           next_nc;
  logic                 interlock_ok;
  logic                 ring_ok;
  logic                 retire_start;
  logic                 emit;
  logic [1:0]           emit_col;
  logic                 emit_last;

  assign next_nc = lane_retire_nc[retire_lane];

  // column c of the group enters 2c cycles after the start, so its wait may still be up to 2c
  always_comb begin
    interlock_ok = 1'b1;
    for (int c = 0; c < 4; c++) begin
      if (2'(c) <= next_nc && column_wait[c] > 5'(2 * c)) begin
        interlock_ok = 1'b0;
      end
    end
  end

  assign ring_ok      = {1'b0, store_free} > {7'd0, reserved};
  assign retire_start = !retire_active && !retire_wait && lane_retire_full[retire_lane] && interlock_ok
                        && ring_ok;
  assign emit         = retire_start || (retire_active && !retire_wait);
  assign emit_col     = retire_active ? retire_col : 2'd0;
  assign emit_last    = emit && emit_col == next_nc;

  assign align_load     = emit;
  assign align_load_col = emit_col;

  always_comb begin
    lane_retire_release = '0;
    lane_retire_release[retire_lane] = emit_last;
  end

  // A ring slot stays reserved until store_free can show the write, at most two cycles after it
  always_ff @(posedge clk) begin
    if (reset) begin
      retire_lane   <= '0;
      retire_active <= 1'b0;
      retire_wait   <= 1'b0;
      retire_col    <= '0;
      column_wait   <= '0;
      reserved      <= '0;
      written       <= '0;
      align_valid   <= 1'b0;
    end else begin
      retire_wait <= emit;
      if (emit_last) begin
        retire_active <= 1'b0;
        retire_lane   <= retire_lane == LAST_LANE ? '0 : retire_lane + 1'b1;
      end else if (emit) begin
        retire_active <= 1'b1;
        retire_col    <= emit_col + 2'd1;
      end

      for (int c = 0; c < 4; c++) begin
        if (emit && emit_col == 2'(c)) begin
          column_wait[c] <= 5'(ALIGN_LOOP - 1);
        end else if (column_wait[c] != 5'd0) begin
          column_wait[c] <= column_wait[c] - 5'd1;
        end
      end

      written  <= {written[0], store_wr_en};
      reserved <= reserved + 4'(retire_start) - 4'(written[1]);

      align_valid <= emit;
    end
  end

  // Entry register of the alignment
  logic entry_clk;
  logic data_clk;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (emit),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    align_col   <= emit_col;
    align_first <= lane_retire_first[retire_lane];
    align_last  <= emit_col == next_nc;
    align_nc    <= next_nc;
  end

  // Move rows 2 and 3 down in the column's second cycle, so that the alignment always
  // correlates the low half of align_data
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (emit || align_valid),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (emit) begin
      align_data <= lane_retire_data[retire_lane][96 * emit_col +: 96];
    end else begin
      align_data[47:0] <= align_data[95:48];
    end
  end

  assign busy = retire_active || reserved != 4'd0;

endmodule
