// Phase alignment

module phase_align (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  // columns from the retire path, with the column to be loaded next
  input  logic         load,
  input  logic [1:0]   load_col,
  input  logic         in_valid,
  input  logic [1:0]   in_col,
  input  logic [95:0]  in_data,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [1:0]   in_nc,

  // matrix store
  output logic         store_wr_en,
  output logic [383:0] store_wr_data,

  output logic         busy
);

  localparam int CORDIC_STAGES = 5;

  // A[i] = floor(65536 atan(2^-i) / (2 pi) + 0.5)
  localparam logic signed [15:0] ATAN [12] = '{
    16'sd8192, 16'sd4836, 16'sd2555, 16'sd1297, 16'sd651, 16'sd326,
    16'sd163, 16'sd81, 16'sd41, 16'sd20, 16'sd10, 16'sd5
  };

  typedef struct packed {
    logic signed [29:0] x;
    logic signed [29:0] y;
    logic signed [15:0] z;
  } cordic_t;

  // control that travels with a column
  typedef struct packed {
    logic [1:0] col;
    logic       last;
    logic [1:0] nc;
  } tag_t;

  function automatic cordic_t cordic_iteration(input cordic_t state, input int i);
    cordic_t next;
    if (!state.y[29]) begin
      next.x = state.x + (state.y >>> i);
      next.y = state.y - (state.x >>> i);
      next.z = state.z + ATAN[i];
    end else begin
      next.x = state.x - (state.y >>> i);
      next.y = state.y + (state.x >>> i);
      next.z = state.z - ATAN[i];
    end
    return next;
  endfunction

  function automatic logic [11:0] sat12(input logic signed [27:0] value);
    if (value > 28'sd2047) begin
      return 12'h7ff;
    end
    if (value < -28'sd2048) begin
      return 12'h800;
    end
    return 12'(value);
  endfunction

  // Aligned columns of the group before, and the columns waiting to be derotated
  logic [3:0][95:0] aligned;
  logic [3:0][95:0] held;
  logic             result_valid;
  logic [1:0]       result_col;
  logic [95:0]      result_column;

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic        aligned_clk;
    logic        held_clk;
    logic [95:0] aligned_column;
    logic [95:0] held_column;

    clock_gate u_aligned_gate (
      .clk         (clk),
      .enable      (result_valid && result_col == 2'(c)),
      .reset       (reset),
      .test_enable (test_mode),
      .gated_clk   (aligned_clk)
    );

    always_ff @(posedge aligned_clk) begin
      aligned_column <= result_column;
    end

    clock_gate u_held_gate (
      .clk         (clk),
      .enable      (in_valid && in_col == 2'(c)),
      .reset       (reset),
      .test_enable (test_mode),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_column <= in_data;
    end

    assign aligned[c] = aligned_column;
    assign held[c]    = held_column;
  end

  // Pick the reference column as the column is loaded, taking a result written in that cycle
  logic        reference_clk;
  logic [95:0] reference;

  clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (load),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    if (result_valid && result_col == load_col) begin
      reference <= result_column;
    end else begin
      reference <= aligned[load_col];
    end
  end

  // Correlate: partial products of conj(a) u, with u split at bit 6
  logic                   corr_valid;
  logic                   corr_clk;
  tag_t                   corr_tag;
  logic                   corr_first;
  logic [3:0][3:0][17:0]  corr_low;
  logic [3:0][3:0][17:0]  corr_high;

  clock_gate u_corr_gate (
    .clk         (clk),
    .enable      (in_valid),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (corr_clk)
  );

  // products in the order a_I u_I, a_Q u_Q, a_I u_Q, a_Q u_I
  always_ff @(posedge corr_clk) begin
    corr_tag   <= '{col: in_col, last: in_last, nc: in_nc};
    corr_first <= in_first;
    for (int r = 0; r < 4; r++) begin
      logic signed [11:0] a_i;
      logic signed [11:0] a_q;
      logic signed [6:0]  u_i_low;
      logic signed [6:0]  u_q_low;
      logic signed [5:0]  u_i_high;
      logic signed [5:0]  u_q_high;
      a_i      = reference[24 * r +: 12];
      a_q      = reference[24 * r + 12 +: 12];
      u_i_low  = {1'b0, in_data[24 * r +: 6]};
      u_q_low  = {1'b0, in_data[24 * r + 12 +: 6]};
      u_i_high = in_data[24 * r + 6 +: 6];
      u_q_high = in_data[24 * r + 18 +: 6];
      corr_low[r][0]  <= 18'(a_i * u_i_low);
      corr_low[r][1]  <= 18'(a_q * u_q_low);
      corr_low[r][2]  <= 18'(a_i * u_q_low);
      corr_low[r][3]  <= 18'(a_q * u_i_low);
      corr_high[r][0] <= 18'(a_i * u_i_high);
      corr_high[r][1] <= 18'(a_q * u_q_high);
      corr_high[r][2] <= 18'(a_i * u_q_high);
      corr_high[r][3] <= 18'(a_q * u_i_high);
    end
  end

  // Sum the rows
  logic                   sum_valid;
  logic                   sum_clk;
  tag_t                   sum_tag;
  logic                   sum_first;
  logic signed [27:0]     sum_i;
  logic signed [27:0]     sum_q;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (corr_valid),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    logic signed [27:0] low_i;
    logic signed [27:0] high_i;
    logic signed [27:0] low_q;
    logic signed [27:0] high_q;
    low_i  = '0;
    high_i = '0;
    low_q  = '0;
    high_q = '0;
    for (int r = 0; r < 4; r++) begin
      low_i  = low_i + 28'(signed'(corr_low[r][0])) + 28'(signed'(corr_low[r][1]));
      high_i = high_i + 28'(signed'(corr_high[r][0])) + 28'(signed'(corr_high[r][1]));
      low_q  = low_q + 28'(signed'(corr_low[r][2])) - 28'(signed'(corr_low[r][3]));
      high_q = high_q + 28'(signed'(corr_high[r][2])) - 28'(signed'(corr_high[r][3]));
    end
    sum_tag   <= corr_tag;
    sum_first <= corr_first;
    sum_i     <= (high_i <<< 6) + low_i;
    sum_q     <= (high_q <<< 6) + low_q;
  end

  // CORDIC: fold into the right half-plane and take iteration 0
  logic                   fold_neg;
  logic                   fold_y_positive;
  logic signed [29:0]     fold_i;
  logic signed [29:0]     fold_q;
  logic signed [29:0]     fold_sum;
  logic                   fold_zero;

  // with x0 = |r_I| and y0 = +-r_Q, x0 + y0 and x0 - y0 need one carry chain each
  assign fold_neg        = sum_i[27];
  assign fold_i          = 30'(sum_i) ^ {30{fold_neg}};
  assign fold_q          = 30'(sum_q) ^ {30{fold_neg}};
  assign fold_sum        = fold_i + fold_q + 30'({fold_neg, 1'b0});
  assign fold_y_positive = fold_neg ? (sum_q[27] || sum_q == 28'sd0) : !sum_q[27];

  // The first group of a report is passed unchanged by forcing the angle to zero, because
  // (16383 u + 8192) >> 14 gives back u for every 12-bit u.
  assign fold_zero = sum_first || (sum_i == 28'sd0 && sum_q == 28'sd0);

  logic [CORDIC_STAGES:0] cordic_valid;
  cordic_t                cordic_state [CORDIC_STAGES + 1];
  tag_t                   cordic_tag   [CORDIC_STAGES + 1];
  logic                   cordic_base  [CORDIC_STAGES + 1];
  logic                   cordic_zero  [CORDIC_STAGES + 1];
  logic                   fold_clk;
  cordic_t                fold_state;
  tag_t                   fold_tag;
  logic                   fold_base;
  logic                   fold_zero_q;

  clock_gate u_fold_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    fold_state.x <= fold_y_positive ? fold_sum : fold_i - fold_q;
    fold_state.y <= fold_y_positive ? fold_q - fold_i : fold_sum;
    fold_state.z <= fold_y_positive ? ATAN[0] : -ATAN[0];
    fold_tag     <= sum_tag;
    fold_base    <= fold_neg;
    fold_zero_q  <= fold_zero;
  end

  assign cordic_state[0] = fold_state;
  assign cordic_tag[0]   = fold_tag;
  assign cordic_base[0]  = fold_base;
  assign cordic_zero[0]  = fold_zero_q;

  // Iterations 1 to 10, two per stage
  for (genvar s = 1; s <= CORDIC_STAGES; s++) begin : g_cordic
    logic    stage_clk;
    cordic_t state;
    tag_t    tag;
    logic    base;
    logic    zero;

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (cordic_valid[s - 1]),
      .reset       (reset),
      .test_enable (test_mode),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      state <= cordic_iteration(cordic_iteration(cordic_state[s - 1], 2 * s - 1), 2 * s);
      tag   <= cordic_tag[s - 1];
      base  <= cordic_base[s - 1];
      zero  <= cordic_zero[s - 1];
    end

    assign cordic_state[s] = state;
    assign cordic_tag[s]   = tag;
    assign cordic_base[s]  = base;
    assign cordic_zero[s]  = zero;
  end

  // Iteration 11 on z alone, round to a phase index and look it up
  logic                   angle_valid;
  logic                   angle_clk;
  tag_t                   angle_tag;
  logic [13:0]            angle_sine;
  logic [13:0]            angle_cosine;
  logic [1:0]             angle_quadrant;
  logic                   last_y_negative;
  logic signed [15:0]     last_z;
  logic signed [15:0]     z_final;
  logic [9:0]             z_rounded;
  logic [9:0]             theta;
  logic [13:0]            table_sine;
  logic [13:0]            table_cosine;

  assign last_y_negative = cordic_state[CORDIC_STAGES].y[29];
  assign last_z          = cordic_state[CORDIC_STAGES].z;
  assign z_final         = last_y_negative ? last_z - ATAN[11] : last_z + ATAN[11];
  assign z_rounded       = 10'((z_final + 16'sd32) >>> 6);
  assign theta           = cordic_zero[CORDIC_STAGES]
                           ? 10'd0
                           : {z_rounded[9] ^ cordic_base[CORDIC_STAGES], z_rounded[8:0]};

  sine_table u_table (
    .index  (theta[7:0]),
    .sine   (table_sine),
    .cosine (table_cosine)
  );

  clock_gate u_angle_gate (
    .clk         (clk),
    .enable      (cordic_valid[CORDIC_STAGES]),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (angle_clk)
  );

  always_ff @(posedge angle_clk) begin
    angle_tag      <= cordic_tag[CORDIC_STAGES];
    angle_sine     <= table_sine;
    angle_cosine   <= table_cosine;
    angle_quadrant <= theta[9:8];
  end

  // Fold the quadrant into signed cosine and sine, and fetch the column
  logic                   trig_valid;
  logic                   trig_clk;
  tag_t                   trig_tag;
  logic [95:0]            trig_column;
  logic signed [14:0]     trig_cos;
  logic signed [14:0]     trig_sin;
  logic signed [14:0]     pos_sine;
  logic signed [14:0]     pos_cosine;

  assign pos_sine   = {1'b0, angle_sine};
  assign pos_cosine = {1'b0, angle_cosine};

  clock_gate u_trig_gate (
    .clk         (clk),
    .enable      (angle_valid),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (trig_clk)
  );

  always_ff @(posedge trig_clk) begin
    trig_tag    <= angle_tag;
    trig_column <= held[angle_tag.col];
    case (angle_quadrant)
      2'd0: begin
        trig_cos <= pos_cosine;
        trig_sin <= pos_sine;
      end
      2'd1: begin
        trig_cos <= -pos_sine;
        trig_sin <= pos_cosine;
      end
      2'd2: begin
        trig_cos <= -pos_cosine;
        trig_sin <= -pos_sine;
      end
      default: begin
        trig_cos <= pos_sine;
        trig_sin <= -pos_cosine;
      end
    endcase
  end

  // Derotate: partial products, with the angle split at bit 7
  logic                   derot_valid;
  logic                   derot_clk;
  tag_t                   derot_tag;
  logic [3:0][3:0][18:0]  derot_low;
  logic [3:0][3:0][19:0]  derot_high;
  logic signed [7:0]      cos_high;
  logic signed [7:0]      sin_high;
  logic signed [7:0]      cos_low;
  logic signed [7:0]      sin_low;

  assign cos_high = trig_cos[14:7];
  assign sin_high = trig_sin[14:7];
  assign cos_low  = {1'b0, trig_cos[6:0]};
  assign sin_low  = {1'b0, trig_sin[6:0]};

  clock_gate u_derot_gate (
    .clk         (clk),
    .enable      (trig_valid),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (derot_clk)
  );

  // products in the order c u_I, s u_Q, c u_Q, s u_I
  always_ff @(posedge derot_clk) begin
    derot_tag <= trig_tag;
    for (int r = 0; r < 4; r++) begin
      logic signed [11:0] u_i;
      logic signed [11:0] u_q;
      u_i = trig_column[24 * r +: 12];
      u_q = trig_column[24 * r + 12 +: 12];
      derot_low[r][0]  <= 19'(cos_low * u_i);
      derot_low[r][1]  <= 19'(sin_low * u_q);
      derot_low[r][2]  <= 19'(cos_low * u_q);
      derot_low[r][3]  <= 19'(sin_low * u_i);
      derot_high[r][0] <= 20'(cos_high * u_i);
      derot_high[r][1] <= 20'(sin_high * u_q);
      derot_high[r][2] <= 20'(cos_high * u_q);
      derot_high[r][3] <= 20'(sin_high * u_i);
    end
  end

  // Round to 12 bits and write back
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic signed [27:0] high_i;
      logic signed [27:0] high_q;
      logic signed [27:0] total_i;
      logic signed [27:0] total_q;
      high_i  = 28'(signed'(derot_high[r][0])) + 28'(signed'(derot_high[r][1]));
      high_q  = 28'(signed'(derot_high[r][2])) - 28'(signed'(derot_high[r][3]));
      total_i = (high_i <<< 7) + 28'(signed'(derot_low[r][0])) + 28'(signed'(derot_low[r][1])) + 28'sd8192;
      total_q = (high_q <<< 7) + 28'(signed'(derot_low[r][2])) - 28'(signed'(derot_low[r][3])) + 28'sd8192;
      result_column[24 * r +: 24] = {sat12(total_q >>> 14), sat12(total_i >>> 14)};
    end
  end

  assign result_valid = derot_valid;
  assign result_col   = derot_tag.col;

  // Valid bits, and the columns in flight for the interlock check
  logic [3:0] pending;
  logic [1:0] store_nc;

  always_ff @(posedge clk) begin
    if (reset) begin
      corr_valid   <= 1'b0;
      sum_valid    <= 1'b0;
      cordic_valid <= '0;
      angle_valid  <= 1'b0;
      trig_valid   <= 1'b0;
      derot_valid  <= 1'b0;
      store_wr_en  <= 1'b0;
      store_nc     <= '0;
      pending      <= '0;
    end else begin
      corr_valid   <= in_valid;
      sum_valid    <= corr_valid;
      cordic_valid <= {cordic_valid[CORDIC_STAGES - 1:0], sum_valid};
      angle_valid  <= cordic_valid[CORDIC_STAGES];
      trig_valid   <= angle_valid;
      derot_valid  <= trig_valid;
      store_wr_en  <= derot_valid && derot_tag.last;
      if (derot_valid && derot_tag.last) begin
        store_nc <= derot_tag.nc;
      end
      for (int c = 0; c < 4; c++) begin
        if (in_valid && in_col == 2'(c)) begin
          pending[c] <= 1'b1;
        end else if (derot_valid && derot_tag.col == 2'(c)) begin
          pending[c] <= 1'b0;
        end
      end
    end
  end

  // A column must not enter before the same column of the group before has been written back
  always_ff @(posedge clk) begin
    if (!reset && in_valid) begin
      assert (!pending[in_col]);
    end
  end

  // The group's columns in store order, unused columns zero
  assign store_wr_data = {
    store_nc == 2'd3 ? aligned[3] : 96'd0,
    store_nc >= 2'd2 ? aligned[2] : 96'd0,
    store_nc != 2'd0 ? aligned[1] : 96'd0,
    aligned[0]
  };

  assign busy = in_valid || corr_valid || sum_valid || |cordic_valid || angle_valid || trig_valid || derot_valid
                || store_wr_en;

endmodule
