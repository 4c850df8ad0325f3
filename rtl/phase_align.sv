// Phase alignment

module phase_align (
  input  logic         clk,
  input  logic         reset,
  input  logic         check_enable,   // enables the design assertions; no logic reads it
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
  output logic         store_wr_en_next,
  output logic [383:0] store_wr_data,

  output logic         busy
);

  // one CORDIC iteration per stage, iterations 1 to 9
  localparam int CORDIC_STAGES = 9;

  // |r_I| and |r_Q| are at most 2^25, and the CORDIC gain of 1.65 keeps x and y below 2^27
  localparam int CORDIC_BITS = 28;

  // A[i] = floor(65536 atan(2^-i) / (2 pi) + 0.5)
  localparam logic signed [15:0] ATAN [12] = '{
    16'sd8192, 16'sd4836, 16'sd2555, 16'sd1297, 16'sd651, 16'sd326,
    16'sd163, 16'sd81, 16'sd41, 16'sd20, 16'sd10, 16'sd5
  };

  // Carry-save sums are kept modulo 2^28, which holds every sum of the alignment
  localparam int SUM_BITS = 28;
  localparam int MAX_ROWS = 28;

  typedef logic [SUM_BITS-1:0]  row_t;
  typedef row_t [MAX_ROWS-1:0]  rows_t;
  typedef row_t [1:0]           pair_t;

  typedef struct packed {
    logic signed [CORDIC_BITS-1:0] x;
    logic signed [CORDIC_BITS-1:0] y;
    logic signed [15:0]            z;
  } cordic_t;

  // control that travels with a column
  typedef struct packed {
    logic [1:0] col;
    logic       last;
    logic [1:0] nc;
  } tag_t;

  // Partial products of m q for a signed multiplier q of q_bits bits, one row per bit of q, all of
  // positive weight (Baugh-Wooley). The multiplicand m has m_bits bits and is signed if m_signed.
  // The sum of the rows is m q - product_offset(m_bits, q_bits, m_signed) modulo 2^28.
  function automatic rows_t product_rows(input rows_t rows, input int first, input logic [15:0] m,
                                         input int m_bits, input logic m_signed, input logic [15:0] q,
                                         input int q_bits);
    for (int j = 0; j < q_bits; j++) begin
      row_t row;
      row = '0;
      for (int i = 0; i < m_bits; i++) begin
        logic sign_m;
        logic sign_q;
        sign_m = m_signed && i == m_bits - 1;
        sign_q = j == q_bits - 1;
        row[i + j] = (sign_m != sign_q) ? !(m[i] && q[j]) : m[i] && q[j];
      end
      rows[first + j] = row;
    end
    return rows;
  endfunction

  function automatic row_t product_offset(input int m_bits, input int q_bits, input logic m_signed);
    if (m_signed) begin
      return row_t'((1 << (m_bits - 1)) + (1 << (q_bits - 1)) - (1 << (m_bits + q_bits - 1)));
    end
    return row_t'((1 << (q_bits - 1)) - (1 << (m_bits + q_bits - 1)));
  endfunction

  // Reduce rows to a sum and a carry row with 3:2 compressors
  function automatic pair_t compress(input rows_t rows, input int count);
    int left;
    left = count;
    for (int level = 0; level < 8; level++) begin
      if (left > 2) begin
        rows_t next;
        int kept;
        next = '0;
        kept = 0;
        for (int k = 0; k < MAX_ROWS / 3; k++) begin
          if (3 * k + 2 < left) begin
            row_t a;
            row_t b;
            row_t c;
            a = rows[3 * k];
            b = rows[3 * k + 1];
            c = rows[3 * k + 2];
            next[kept] = a ^ b ^ c;
            next[kept + 1] = ((a & b) | (a & c) | (b & c)) << 1;
            kept += 2;
          end
        end
        for (int k = 3 * (left / 3); k < left; k++) begin
          next[kept] = rows[k];
          kept += 1;
        end
        rows = next;
        left = kept;
      end
    end
    return {rows[1], rows[0]};
  endfunction

  // The sign of y picks between adding and subtracting, and the carry for the subtraction
  // enters at a spare low bit, so that each step is one carry chain.
  function automatic logic [CORDIC_BITS-1:0] add_or_subtract(input logic [CORDIC_BITS-1:0] a,
                                                             input logic [CORDIC_BITS-1:0] b,
                                                             input logic subtract);
    return CORDIC_BITS'(({a, 1'b1} + {b ^ {CORDIC_BITS{subtract}}, subtract}) >> 1);
  endfunction

  function automatic logic [11:0] sat12(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'h7ff;
    end
    if (value < -14'sd2048) begin
      return 12'h800;
    end
    return 12'(value);
  endfunction

  // A column enters every other cycle at most. The correlation and the derotation take its two
  // halves, rows 0 and 1 then rows 2 and 3, on consecutive cycles.

  // Aligned columns of the group before, and the columns waiting to be derotated
  logic [3:0][95:0] aligned;
  logic [3:0][95:0] held;
  logic             result_valid;
  logic             result_half;
  logic [1:0]       result_col;
  logic [47:0]      result_rows;

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic        held_clk;
    logic [95:0] held_column;

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic        aligned_clk;
      logic [47:0] aligned_rows;

      clock_gate u_aligned_gate (
        .clk         (clk),
        .enable      (result_valid && result_col == 2'(c) && result_half == 1'(h)),
        .reset       (reset),
        .test_enable (test_mode),
        .gated_clk   (aligned_clk)
      );

      always_ff @(posedge aligned_clk) begin
        aligned_rows <= result_rows;
      end

      assign aligned[c][48 * h +: 48] = aligned_rows;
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

    assign held[c] = held_column;
  end

  // Pick the reference rows a cycle before each half is correlated, taking a result written in
  // that cycle: rows 0 and 1 as the column is loaded, rows 2 and 3 as it enters
  logic        reference_clk;
  logic [47:0] reference;

  clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (load || in_valid),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    if (load) begin
      if (result_valid && !result_half && result_col == load_col) begin
        reference <= result_rows;
      end else begin
        reference <= aligned[load_col][47:0];
      end
    end else begin
      if (result_valid && result_half && result_col == in_col) begin
        reference <= result_rows;
      end else begin
        reference <= aligned[in_col][95:48];
      end
    end
  end

  // Correlate: conj(a) u of each row of the half in carry-save form, with the half in the low
  // rows of in_data
  logic                   in_second;
  logic                   corr_valid;
  logic                   corr_half;
  logic                   corr_clk;
  tag_t                   corr_tag;
  logic                   corr_first;
  pair_t [1:0]            corr_i;
  pair_t [1:0]            corr_q;

  clock_gate u_corr_gate (
    .clk         (clk),
    .enable      (in_valid || in_second),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (corr_clk)
  );

  // a_I u_Q - a_Q u_I is taken as a_I u_Q + (~a_Q) u_I + u_I, and the row of u_I has its sign
  // bit inverted, which leaves -2^11 for the offset
  always_ff @(posedge corr_clk) begin
    corr_half  <= in_second;
    corr_tag   <= '{col: in_col, last: in_last, nc: in_nc};
    corr_first <= in_first;
    for (int r = 0; r < 2; r++) begin
      logic [11:0] a_i;
      logic [11:0] a_q;
      logic [11:0] u_i;
      logic [11:0] u_q;
      rows_t       rows_i;
      rows_t       rows_q;
      a_i    = reference[24 * r +: 12];
      a_q    = reference[24 * r + 12 +: 12];
      u_i    = in_data[24 * r +: 12];
      u_q    = in_data[24 * r + 12 +: 12];
      rows_i = '0;
      rows_i = product_rows(rows_i, 0, 16'(a_i), 12, 1'b1, 16'(u_i), 12);
      rows_i = product_rows(rows_i, 12, 16'(a_q), 12, 1'b1, 16'(u_q), 12);
      rows_q = '0;
      rows_q = product_rows(rows_q, 0, 16'(a_i), 12, 1'b1, 16'(u_q), 12);
      rows_q = product_rows(rows_q, 12, 16'(~a_q), 12, 1'b1, 16'(u_i), 12);
      rows_q[24] = row_t'({~u_i[11], u_i[10:0]});
      corr_i[r] <= compress(rows_i, 24);
      corr_q[r] <= compress(rows_q, 25);
    end
  end

  // Keep the first half
  logic        first_half_clk;
  pair_t [1:0] first_half_i;
  pair_t [1:0] first_half_q;

  clock_gate u_first_half_gate (
    .clk         (clk),
    .enable      (corr_valid && !corr_half),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (first_half_clk)
  );

  always_ff @(posedge first_half_clk) begin
    first_half_i <= corr_i;
    first_half_q <= corr_q;
  end

  // Sum the rows
  localparam row_t CORR_OFFSET_I = row_t'(8 * product_offset(12, 12, 1'b1));
  localparam row_t CORR_OFFSET_Q = row_t'(8 * product_offset(12, 12, 1'b1) - 4 * (1 << 11));

  logic                   sum_valid;
  logic                   sum_clk;
  tag_t                   sum_tag;
  logic                   sum_first;
  logic signed [27:0]     sum_i;
  logic signed [27:0]     sum_q;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (corr_valid && corr_half),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    rows_t rows_i;
    rows_t rows_q;
    pair_t total_i;
    pair_t total_q;
    rows_i = '0;
    rows_q = '0;
    for (int r = 0; r < 2; r++) begin
      rows_i[2 * r]     = first_half_i[r][0];
      rows_i[2 * r + 1] = first_half_i[r][1];
      rows_i[2 * r + 4] = corr_i[r][0];
      rows_i[2 * r + 5] = corr_i[r][1];
      rows_q[2 * r]     = first_half_q[r][0];
      rows_q[2 * r + 1] = first_half_q[r][1];
      rows_q[2 * r + 4] = corr_q[r][0];
      rows_q[2 * r + 5] = corr_q[r][1];
    end
    rows_i[8] = CORR_OFFSET_I;
    rows_q[8] = CORR_OFFSET_Q;
    total_i   = compress(rows_i, 9);
    total_q   = compress(rows_q, 9);
    sum_tag   <= corr_tag;
    sum_first <= corr_first;
    sum_i     <= total_i[0] + total_i[1];
    sum_q     <= total_q[0] + total_q[1];
  end

  // CORDIC: fold into the right half-plane and take iteration 0
  logic                   fold_neg;
  logic                   fold_y_positive;
  logic signed [27:0]     fold_i;
  logic signed [27:0]     fold_q;
  logic signed [27:0]     fold_sum;
  logic                   fold_zero;

  // with x0 = |r_I| and y0 = +-r_Q, x0 + y0 and x0 - y0 need one carry chain each
  assign fold_neg        = sum_i[27];
  assign fold_i          = sum_i ^ {28{fold_neg}};
  assign fold_q          = sum_q ^ {28{fold_neg}};
  assign fold_sum        = fold_i + fold_q + 28'({fold_neg, 1'b0});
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

  // Iterations 1 to 9, one per stage
  // Each step's x and y adders are carry_add modules, so that each is mapped for its own depth:
  // flattened, the mapper made ripple chains of them, 1,171 ps deep at SS after placement.
  for (genvar s = 1; s <= CORDIC_STAGES; s++) begin : g_cordic
    logic                          stage_clk;
    cordic_t                       state;
    tag_t                          tag;
    logic                          base;
    logic                          zero;
    logic                          negative;
    logic signed [CORDIC_BITS-1:0] shifted_x;
    logic signed [CORDIC_BITS-1:0] shifted_y;
    logic [CORDIC_BITS-1:0]        next_x;
    logic [CORDIC_BITS-1:0]        next_y;

    // x -+ (y >> s) and y +- (x >> s) by the sign of y, with the subtraction's carry at a spare
    // low bit, so that each is one carry chain
    assign negative  = cordic_state[s - 1].y[CORDIC_BITS-1];
    assign shifted_x = cordic_state[s - 1].x >>> s;
    assign shifted_y = cordic_state[s - 1].y >>> s;

    carry_add #(
      .WIDTH (CORDIC_BITS + 1),
      .LOW   (1)
    ) u_add_x (
      .a   ({cordic_state[s - 1].x, 1'b1}),
      .b   ({shifted_y ^ {CORDIC_BITS{negative}}, negative}),
      .sum (next_x)
    );

    carry_add #(
      .WIDTH (CORDIC_BITS + 1),
      .LOW   (1)
    ) u_add_y (
      .a   ({cordic_state[s - 1].y, 1'b1}),
      .b   ({shifted_x ^ {CORDIC_BITS{!negative}}, !negative}),
      .sum (next_y)
    );

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (cordic_valid[s - 1]),
      .reset       (reset),
      .test_enable (test_mode),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      state.x <= next_x;
      state.y <= next_y;
      state.z <= negative ? cordic_state[s - 1].z - ATAN[s] : cordic_state[s - 1].z + ATAN[s];
      tag   <= cordic_tag[s - 1];
      base  <= cordic_base[s - 1];
      zero  <= cordic_zero[s - 1];
    end

    assign cordic_state[s] = state;
    assign cordic_tag[s]   = tag;
    assign cordic_base[s]  = base;
    assign cordic_zero[s]  = zero;
  end

  // Iteration 10, then iteration 11 on z alone and the rounding of theta
  logic                   angle_valid;
  logic                   angle_clk;
  tag_t                   angle_tag;
  logic [9:0]             angle_theta;
  cordic_t                last_state;
  logic                   last_negative;
  logic                   final_negative;
  logic signed [15:0]     z_up;
  logic signed [15:0]     z_down;
  logic signed [15:0]     z_rounding;
  logic [9:0]             z_rounded;
  logic [9:0]             theta;

  // z + A[10] or z - A[10], then + A[11] or - A[11] and the rounding 32, with the last sign late
  assign last_state     = cordic_state[CORDIC_STAGES];
  assign last_negative  = last_state.y[CORDIC_BITS-1];
  assign final_negative = 1'(add_or_subtract(last_state.y, last_state.x >>> (CORDIC_STAGES + 1),
                                             !last_negative) >> (CORDIC_BITS - 1));
  assign z_up           = last_state.z + (last_negative ? 16'sd27 : 16'sd47);
  assign z_down         = last_state.z + (last_negative ? 16'sd17 : 16'sd37);
  assign z_rounding     = final_negative ? z_down : z_up;
  assign z_rounded      = 10'(z_rounding >>> 6);
  assign theta          = cordic_zero[CORDIC_STAGES]
                          ? 10'd0
                          : {z_rounded[9] ^ cordic_base[CORDIC_STAGES], z_rounded[8:0]};

  clock_gate u_angle_gate (
    .clk         (clk),
    .enable      (cordic_valid[CORDIC_STAGES]),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (angle_clk)
  );

  always_ff @(posedge angle_clk) begin
    angle_tag   <= cordic_tag[CORDIC_STAGES];
    angle_theta <= theta;
  end

  // Look up the angle and pick the derotation operands of the half by quadrant. With C and S from
  // the table, the row's I and Q are each C x + S y, where (x, y) runs through (u_I, u_Q),
  // (u_Q, -u_I), (-u_I, -u_Q) and (-u_Q, u_I): I takes the quadrant's pair and Q the next one. A
  // negated operand is held inverted, and the missing C or S is added as a row.
  logic                   angle_second;
  logic                   trig_valid;
  logic                   trig_half;
  logic                   trig_clk;
  tag_t                   trig_tag;
  logic [13:0]            trig_cosine;
  logic [13:0]            trig_sine;
  logic [1:0][1:0][11:0]  trig_x;
  logic [1:0][1:0][11:0]  trig_y;
  logic [1:0]             trig_negate_x;
  logic [1:0]             trig_negate_y;
  logic [13:0]            table_sine;
  logic [13:0]            table_cosine;
  logic [47:0]            derot_rows;

  sine_table u_table (
    .index  (angle_theta[7:0]),
    .sine   (table_sine),
    .cosine (table_cosine)
  );

  assign derot_rows = held[angle_tag.col][48 * angle_second +: 48];

  clock_gate u_trig_gate (
    .clk         (clk),
    .enable      (angle_valid || angle_second),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (trig_clk)
  );

  always_ff @(posedge trig_clk) begin
    trig_half   <= angle_second;
    trig_tag    <= angle_tag;
    trig_cosine <= table_cosine;
    trig_sine   <= table_sine;
    for (int o = 0; o < 2; o++) begin
      logic [1:0] pair;
      logic       negate_x;
      logic       negate_y;
      pair     = angle_theta[9:8] + 2'(o);
      negate_x = pair[1];
      negate_y = pair[1] ^ pair[0];
      trig_negate_x[o] <= negate_x;
      trig_negate_y[o] <= negate_y;
      for (int r = 0; r < 2; r++) begin
        logic [11:0] u_i;
        logic [11:0] u_q;
        u_i = derot_rows[24 * r +: 12];
        u_q = derot_rows[24 * r + 12 +: 12];
        trig_x[r][o] <= (pair[0] ? u_q : u_i) ^ {12{negate_x}};
        trig_y[r][o] <= (pair[0] ? u_i : u_q) ^ {12{negate_y}};
      end
    end
  end

  // Derotate: C x + S y + 8192 of each row and output in carry-save form
  localparam row_t DEROT_OFFSET = row_t'(2 * product_offset(14, 12, 1'b0) + 8192);

  logic                   derot_valid;
  logic                   derot_half;
  logic                   derot_clk;
  tag_t                   derot_tag;
  pair_t [1:0][1:0]       derot_sum;

  clock_gate u_derot_gate (
    .clk         (clk),
    .enable      (trig_valid),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (derot_clk)
  );

  always_ff @(posedge derot_clk) begin
    derot_half <= trig_half;
    derot_tag  <= trig_tag;
    for (int r = 0; r < 2; r++) begin
      for (int o = 0; o < 2; o++) begin
        rows_t       rows;
        logic [13:0] cosine_row;
        logic [13:0] sine_row;
        cosine_row = trig_cosine & {14{trig_negate_x[o]}};
        sine_row   = trig_sine & {14{trig_negate_y[o]}};
        rows       = '0;
        rows       = product_rows(rows, 0, 16'(trig_cosine), 14, 1'b0, 16'(trig_x[r][o]), 12);
        rows       = product_rows(rows, 12, 16'(trig_sine), 14, 1'b0, 16'(trig_y[r][o]), 12);
        rows[24]   = row_t'(cosine_row);
        rows[25]   = row_t'(sine_row);
        rows[26]   = DEROT_OFFSET;
        derot_sum[r][o] <= compress(rows, 27);
      end
    end
  end

  // Round to 12 bits and write back
  logic [1:0][1:0][SUM_BITS-1:14] derot_total;

  for (genvar r = 0; r < 2; r++) begin : g_round_row
    for (genvar o = 0; o < 2; o++) begin : g_round_part
      carry_add #(
        .WIDTH (SUM_BITS),
        .LOW   (14)
      ) u_round_add (
        .a   (derot_sum[r][o][0]),
        .b   (derot_sum[r][o][1]),
        .sum (derot_total[r][o])
      );
    end
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int o = 0; o < 2; o++) begin
        result_rows[24 * r + 12 * o +: 12] = sat12(derot_total[r][o]);
      end
    end
  end

  assign result_valid = derot_valid;
  assign result_half  = derot_half;
  assign result_col   = derot_tag.col;

  // Valid bits, and the columns in flight for the interlock check. A column is no longer in
  // flight once its first half is written back, because the second half is forwarded in time.
  logic [3:0] pending;
  logic [1:0] store_nc;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_second    <= 1'b0;
      corr_valid   <= 1'b0;
      sum_valid    <= 1'b0;
      cordic_valid <= '0;
      angle_valid  <= 1'b0;
      angle_second <= 1'b0;
      trig_valid   <= 1'b0;
      derot_valid  <= 1'b0;
      store_nc     <= '0;
      pending      <= '0;
    end else begin
      in_second    <= in_valid;
      corr_valid   <= in_valid || in_second;
      sum_valid    <= corr_valid && corr_half;
      cordic_valid <= {cordic_valid[CORDIC_STAGES - 1:0], sum_valid};
      angle_valid  <= cordic_valid[CORDIC_STAGES];
      angle_second <= angle_valid;
      trig_valid   <= angle_valid || angle_second;
      derot_valid  <= trig_valid;
      if (store_wr_en_next) begin
        store_nc <= derot_tag.nc;
      end
      for (int c = 0; c < 4; c++) begin
        if (in_valid && in_col == 2'(c)) begin
          pending[c] <= 1'b1;
        end else if (derot_valid && !derot_half && derot_tag.col == 2'(c)) begin
          pending[c] <= 1'b0;
        end
      end
    end
  end

  // A column must not enter before the same column of the group before has been written back,
  // nor right after another column
  always_ff @(posedge clk) begin
    if (check_enable && !reset && in_valid) begin
      assert (!pending[in_col]);
      assert (!in_second);
    end
  end

  // The store write enable's next value, for the matrix store's copies of the enable by its macros
  assign store_wr_en_next = derot_valid && derot_half && derot_tag.last;

  // The store write enable. Kept, so that synthesis does not merge it with the matrix store's
  // copies, which equal it in every cycle: merged, one copy drove the enable's other loads, and the
  // final netlist had no register of this name to compare with the RTL.
  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      store_wr_en <= 1'b0;
    end else begin
      store_wr_en <= store_wr_en_next;
    end
  end

  // The group's columns in store order, unused columns zero
  assign store_wr_data = {
    store_nc == 2'd3 ? aligned[3] : 96'd0,
    store_nc >= 2'd2 ? aligned[2] : 96'd0,
    store_nc != 2'd0 ? aligned[1] : 96'd0,
    aligned[0]
  };

  assign busy = in_valid || in_second || corr_valid || sum_valid || |cordic_valid || angle_valid
                || angle_second || trig_valid || derot_valid || store_wr_en;

endmodule
