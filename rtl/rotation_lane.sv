// Rotation lane

module rotation_lane (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  // admission
  input  logic         admit,
  input  logic [2:0]   admit_slot,
  input  logic [1:0]   admit_nc,
  input  logic         admit_first,
  input  logic [359:0] admit_trig,
  output logic [5:0]   slot_free,

  // retire buffer
  output logic         retire_full,
  output logic [1:0]   retire_nc,
  output logic         retire_first,
  output logic [383:0] retire_data,
  input  logic         retire_release,

  output logic         busy
);

  // Steps 0 to 8 are G43 D3 G42 G32 D2 G41 G31 G21 D1, Nc is held as Nc - 1
  localparam logic [3:0] LAST_STEP = 4'd8;

  localparam logic [1:0] BUFFER_EMPTY   = 2'd0;
  localparam logic [1:0] BUFFER_FILLING = 2'd1;
  localparam logic [1:0] BUFFER_FULL    = 2'd2;

  function automatic logic [3:0] first_step(input logic [1:0] nc);
    case (nc)
      2'd0:    return 4'd5;
      2'd1:    return 4'd2;
      default: return 4'd0;
    endcase
  endfunction

  function automatic logic is_diagonal(input logic [3:0] step);
    return step == 4'd1 || step == 4'd4 || step == 4'd8;
  endfunction

  // rows i and l of a Givens step, counted from 0
  function automatic logic [1:0] givens_i(input logic [3:0] step);
    case (step)
      4'd0:    return 2'd2;
      4'd2:    return 2'd1;
      4'd3:    return 2'd1;
      default: return 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] givens_l(input logic [3:0] step);
    case (step)
      4'd3:    return 2'd2;
      4'd6:    return 2'd2;
      4'd7:    return 2'd1;
      default: return 2'd3;
    endcase
  endfunction

  function automatic logic signed [15:0] round_sat16(input logic signed [16:0] upper);
    logic signed [17:0] shifted;
    shifted = 18'(upper);
    if (shifted > 18'sd32767) begin
      return 16'sh7fff;
    end
    if (shifted < -18'sd32768) begin
      return 16'sh8000;
    end
    return 16'(shifted);
  endfunction

  function automatic logic [11:0] retire_value(input logic signed [15:0] value);
    logic signed [12:0] shifted;
    shifted = 13'(({value[15], value} + 17'sd8) >>> 4);
    if (shifted > 13'sd2047) begin
      return 12'h7ff;
    end
    if (shifted < -13'sd2048) begin
      return 12'h800;
    end
    return 12'(shifted);
  endfunction

  // Products are summed in carry-save form modulo 2^31. With |(c, s)| at most 16385 and |(x, y)|
  // at most 46341, c x - s y + 8192 stays below 2^30 in magnitude.
  localparam int SUM_BITS = 31;
  localparam int MAX_ROWS = 16;

  typedef logic [SUM_BITS-1:0] row_t;
  typedef row_t [MAX_ROWS-1:0] rows_t;
  typedef row_t [1:0]          pair_t;

  // Partial products of m q for signed m and q, one row per bit of q, all of positive weight
  // (Baugh-Wooley), and a constant row. The sum of the rows is m q - PRODUCT_OFFSET + constant
  // modulo 2^31.
  localparam int   M_BITS = 16;
  localparam int   Q_BITS = 15;
  localparam row_t PRODUCT_OFFSET = row_t'((1 << (M_BITS - 1)) + (1 << (Q_BITS - 1))
                                           - (1 << (M_BITS + Q_BITS - 1)));

  function automatic rows_t product_rows(input logic [M_BITS-1:0] m, input logic [Q_BITS-1:0] q,
                                         input row_t constant);
    rows_t rows;
    rows[Q_BITS] = constant;
    for (int j = 0; j < Q_BITS; j++) begin
      rows[j] = '0;
      for (int i = 0; i < M_BITS; i++) begin
        if ((i == M_BITS - 1) != (j == Q_BITS - 1)) begin
          rows[j][i + j] = !(m[i] && q[j]);
        end else begin
          rows[j][i + j] = m[i] && q[j];
        end
      end
    end
    return rows;
  endfunction

  // Reduce rows to a sum and a carry row with 3:2 compressors
  function automatic pair_t compress(input rows_t rows, input int count);
    int left;
    left = count;
    for (int level = 0; level < 6; level++) begin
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

  // Slot state
  logic [5:0]      slot_busy;
  logic [5:0][1:0] slot_nc;
  logic [5:0]      slot_first;
  logic [5:0][3:0] slot_step;
  logic [5:0][1:0] slot_col;
  logic [5:0][2:0] slot_tag;
  logic [2:0]      admit_tag;
  logic [2:0]      claim_tag;
  logic [2:0]      turn;
  logic [2:0]      next_turn;
  logic [1:0]      buffer_state;

  logic       turn_busy;
  logic [3:0] turn_step;
  logic [1:0] turn_col;
  logic [1:0] turn_nc;
  logic       need_claim;
  logic       claim_ok;
  logic       issue;
  logic       column_done;
  logic       group_done;

  assign turn_busy   = slot_busy[turn];
  assign turn_step   = slot_step[turn];
  assign turn_col    = slot_col[turn];
  assign turn_nc     = slot_nc[turn];
  assign column_done = turn_col == turn_nc;
  assign group_done  = column_done && turn_step == LAST_STEP;

  // A slot takes the retire buffer before its last step, in admission order, so that a younger
  // group never holds the buffer while an older group of this lane still has work to do.
  assign need_claim = turn_step == LAST_STEP && turn_col == 2'd0;
  assign claim_ok   = slot_tag[turn] == claim_tag && buffer_state == BUFFER_EMPTY;
  assign issue      = turn_busy && (!need_claim || claim_ok);

  logic a_valid;
  logic a_final;
  logic a_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      turn         <= '0;
      next_turn    <= 3'd1;
      slot_busy    <= '0;
      slot_nc      <= '0;
      slot_first   <= '0;
      slot_step    <= '0;
      slot_col     <= '0;
      slot_tag     <= '0;
      admit_tag    <= '0;
      claim_tag    <= '0;
      buffer_state <= BUFFER_EMPTY;
      retire_nc    <= '0;
      retire_first <= 1'b0;
    end else begin
      turn      <= next_turn;
      next_turn <= next_turn == 3'd5 ? 3'd0 : next_turn + 3'd1;

      if (admit) begin
        slot_busy[admit_slot]  <= 1'b1;
        slot_nc[admit_slot]    <= admit_nc;
        slot_first[admit_slot] <= admit_first;
        slot_step[admit_slot]  <= first_step(admit_nc);
        slot_col[admit_slot]   <= 2'd0;
        slot_tag[admit_slot]   <= admit_tag;
        admit_tag              <= admit_tag + 3'd1;
      end

      if (issue) begin
        if (column_done) begin
          slot_col[turn]  <= 2'd0;
          slot_step[turn] <= turn_step + 4'd1;
        end else begin
          slot_col[turn] <= turn_col + 2'd1;
        end
        if (group_done) begin
          slot_busy[turn] <= 1'b0;
        end
      end

      if (issue && need_claim) begin
        buffer_state <= BUFFER_FILLING;
        retire_nc    <= turn_nc;
        retire_first <= slot_first[turn];
        claim_tag    <= claim_tag + 3'd1;
      end else if (a_valid && a_final && a_last) begin
        buffer_state <= BUFFER_FULL;
      end else if (retire_release) begin
        buffer_state <= BUFFER_EMPTY;
      end
    end
  end

  assign slot_free   = ~slot_busy;
  assign retire_full = buffer_state == BUFFER_FULL;

  // Working matrix, one clock gate for each element, so that a write needs no data multiplexer
  logic [31:0]      slot_element [6][4][4];
  logic [359:0]     slot_trig    [6];
  logic [1:0]       a_col;
  logic [2:0]       a_slot;
  logic [3:0]       a_mask;
  logic [3:0][31:0] a_column;

  for (genvar s = 0; s < 6; s++) begin : g_slot
    logic         slot_write;
    logic         trig_clk;
    logic [359:0] trig;

    assign slot_write = a_valid && !a_final && a_slot == 3'(s);

    for (genvar c = 0; c < 4; c++) begin : g_column
      for (genvar r = 0; r < 4; r++) begin : g_row
        logic        element_clk;
        logic [31:0] element;

        clock_gate u_element_gate (
          .clk         (clk),
          .enable      (slot_write && a_col == 2'(c) && a_mask[r]),
          .reset       (reset),
          .test_enable (test_mode),
          .gated_clk   (element_clk)
        );

        always_ff @(posedge element_clk) begin
          element <= a_column[r];
        end

        assign slot_element[s][c][r] = element;
      end
    end

    // Angles, loaded at admission
    clock_gate u_trig_gate (
      .clk         (clk),
      .enable      (admit && admit_slot == 3'(s)),
      .reset       (reset),
      .test_enable (test_mode),
      .gated_clk   (trig_clk)
    );

    always_ff @(posedge trig_clk) begin
      trig <= admit_trig;
    end

    assign slot_trig[s] = trig;
  end

  // Fetch the working column of the next turn a cycle ahead. Its last write-back landed two
  // cycles before, and a slot admitted in the meantime starts from the identity instead.
  logic             fetch_clk;
  logic [3:0][31:0] fetched_column;

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (slot_busy[next_turn]),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    for (int r = 0; r < 4; r++) begin
      fetched_column[r] <= slot_element[next_turn][slot_col[next_turn]][r];
    end
  end

  // Read the column and pick each unit's rows and angle
  logic [3:0][31:0]   read_column;
  logic [11:0][29:0]  read_trig;
  logic [2:0][15:0]   read_x;
  logic [2:0][15:0]   read_y;
  logic [2:0][29:0]   read_angle;
  logic [1:0]         read_i;
  logic [1:0]         read_l;

  always_comb begin
    read_column = fetched_column;
    if (turn_step == first_step(turn_nc)) begin
      read_column = '0;
      read_column[turn_col] = 32'd16384;
    end
    read_trig = slot_trig[turn];
    read_i    = givens_i(turn_step);
    read_l    = givens_l(turn_step);

    if (is_diagonal(turn_step)) begin
      for (int k = 0; k < 3; k++) begin
        read_x[k] = read_column[k][15:0];
        read_y[k] = read_column[k][31:16];
      end
    end else begin
      read_x[0] = read_column[read_i][15:0];
      read_y[0] = read_column[read_l][15:0];
      read_x[1] = read_column[read_i][31:16];
      read_y[1] = read_column[read_l][31:16];
      read_x[2] = '0;
      read_y[2] = '0;
    end

    // angles in report order, phi11 = 0 to psi43 = 11
    read_angle = '0;
    case (turn_step)
      4'd0: begin
        read_angle[0] = read_trig[11];
        read_angle[1] = read_trig[11];
      end
      4'd1: begin
        read_angle[2] = read_trig[10];
      end
      4'd2: begin
        read_angle[0] = read_trig[9];
        read_angle[1] = read_trig[9];
      end
      4'd3: begin
        read_angle[0] = read_trig[8];
        read_angle[1] = read_trig[8];
      end
      4'd4: begin
        read_angle[1] = read_trig[6];
        read_angle[2] = read_trig[7];
      end
      4'd5: begin
        read_angle[0] = read_trig[5];
        read_angle[1] = read_trig[5];
      end
      4'd6: begin
        read_angle[0] = read_trig[4];
        read_angle[1] = read_trig[4];
      end
      4'd7: begin
        read_angle[0] = read_trig[3];
        read_angle[1] = read_trig[3];
      end
      default: begin
        read_angle[0] = read_trig[0];
        read_angle[1] = read_trig[1];
        read_angle[2] = read_trig[2];
      end
    endcase
  end

  logic                    r_valid;
  logic                    r_clk;
  logic [2:0]              r_slot;
  logic [1:0]              r_col;
  logic [3:0]              r_step;
  logic                    r_first;
  logic                    r_last;
  logic [2:0][15:0]        r_x;
  logic [2:0][15:0]        r_y;
  logic [2:0][14:0]        r_cos;
  logic [2:0][14:0]        r_sin;
  logic [31:0]             r_row3;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_slot  <= turn;
    r_col   <= turn_col;
    r_step  <= turn_step;
    r_first <= turn_step == first_step(turn_nc);
    r_last  <= group_done;
    r_x     <= read_x;
    r_y     <= read_y;
    for (int k = 0; k < 3; k++) begin
      r_cos[k] <= read_angle[k][29:15];
      r_sin[k] <= read_angle[k][14:0];
    end
    r_row3  <= read_column[3];
  end

  // Multiply 1: each 16 x 15 product in carry-save form
  logic                         m1_valid;
  logic                         m1_clk;
  logic [2:0]                   m1_slot;
  logic [1:0]                   m1_col;
  logic [3:0]                   m1_step;
  logic                         m1_first;
  logic                         m1_last;
  logic [31:0]                  m1_row3;
  pair_t [2:0][3:0]             m1_product;

  clock_gate u_m1_gate (
    .clk         (clk),
    .enable      (r_valid),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (m1_clk)
  );

  // Products in the order c x, s y, s x, c y. The constants of multiply 2 ride on c x and s x: s y
  // is subtracted there as its inverted rows plus 2, which also cancels its offset.
  localparam row_t DIFFERENCE_OFFSET = row_t'(8192 + 2);
  localparam row_t SUM_OFFSET        = row_t'(8192 + 2 * PRODUCT_OFFSET);

  always_ff @(posedge m1_clk) begin
    m1_slot  <= r_slot;
    m1_col   <= r_col;
    m1_step  <= r_step;
    m1_first <= r_first;
    m1_last  <= r_last;
    m1_row3  <= r_row3;
    for (int k = 0; k < 3; k++) begin
      m1_product[k][0] <= compress(product_rows(r_x[k], r_cos[k], DIFFERENCE_OFFSET), Q_BITS + 1);
      m1_product[k][1] <= compress(product_rows(r_y[k], r_sin[k], '0), Q_BITS);
      m1_product[k][2] <= compress(product_rows(r_x[k], r_sin[k], SUM_OFFSET), Q_BITS + 1);
      m1_product[k][3] <= compress(product_rows(r_y[k], r_cos[k], '0), Q_BITS);
    end
  end

  // Multiply 2: c x - s y and s x + c y, with the rounding constant
  logic                    m2_valid;
  logic                    m2_clk;
  logic [2:0]              m2_slot;
  logic [1:0]              m2_col;
  logic [3:0]              m2_step;
  logic                    m2_first;
  logic                    m2_last;
  logic [31:0]             m2_row3;
  logic [2:0][30:14]       m2_x;
  logic [2:0][30:14]       m2_y;
  logic [2:0][30:14]       m1_total_x;
  logic [2:0][30:14]       m1_total_y;

  clock_gate u_m2_gate (
    .clk         (clk),
    .enable      (m1_valid),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (m2_clk)
  );

  // Sum the products, keeping the bits that the rounding reads
  pair_t [2:0] m1_pair_x;
  pair_t [2:0] m1_pair_y;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      rows_t rows_x;
      rows_t rows_y;
      rows_x    = '0;
      rows_x[0] = m1_product[k][0][0];
      rows_x[1] = m1_product[k][0][1];
      rows_x[2] = ~m1_product[k][1][0];
      rows_x[3] = ~m1_product[k][1][1];
      rows_y    = '0;
      rows_y[0] = m1_product[k][2][0];
      rows_y[1] = m1_product[k][2][1];
      rows_y[2] = m1_product[k][3][0];
      rows_y[3] = m1_product[k][3][1];
      m1_pair_x[k] = compress(rows_x, 4);
      m1_pair_y[k] = compress(rows_y, 4);
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_product_sum
    carry_add #(
      .WIDTH (SUM_BITS),
      .LOW   (14)
    ) u_add_x (
      .a   (m1_pair_x[k][0]),
      .b   (m1_pair_x[k][1]),
      .sum (m1_total_x[k])
    );

    carry_add #(
      .WIDTH (SUM_BITS),
      .LOW   (14)
    ) u_add_y (
      .a   (m1_pair_y[k][0]),
      .b   (m1_pair_y[k][1]),
      .sum (m1_total_y[k])
    );
  end

  always_ff @(posedge m2_clk) begin
    m2_slot  <= m1_slot;
    m2_col   <= m1_col;
    m2_step  <= m1_step;
    m2_first <= m1_first;
    m2_last  <= m1_last;
    m2_row3  <= m1_row3;
    m2_x     <= m1_total_x;
    m2_y     <= m1_total_y;
  end

  // Round and place the results in their rows
  logic                    a_clk;
  logic [2:0][15:0]        unit_x;
  logic [2:0][15:0]        unit_y;
  logic [3:0][31:0]        new_column;
  logic [3:0]              new_mask;
  logic [1:0]              new_i;
  logic [1:0]              new_l;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      unit_x[k] = round_sat16(m2_x[k]);
      unit_y[k] = round_sat16(m2_y[k]);
    end
    new_i      = givens_i(m2_step);
    new_l      = givens_l(m2_step);
    new_column = '0;
    new_mask   = '0;
    if (is_diagonal(m2_step)) begin
      for (int k = 0; k < 3; k++) begin
        new_column[k] = {unit_y[k], unit_x[k]};
      end
      new_column[3] = m2_row3;
      case (m2_step)
        4'd1:    new_mask = 4'b0100;
        4'd4:    new_mask = 4'b0110;
        default: new_mask = 4'b1111;
      endcase
    end else begin
      // the first step also writes the untouched rows of the identity column
      if (m2_first) begin
        for (int r = 0; r < 4; r++) begin
          new_column[r] = m2_col == 2'(r) ? 32'd16384 : 32'd0;
        end
        new_mask = 4'b1111;
      end
      new_column[new_i] = {unit_x[1], unit_x[0]};
      new_column[new_l] = {unit_y[1], unit_y[0]};
      new_mask[new_i]   = 1'b1;
      new_mask[new_l]   = 1'b1;
    end
  end

  clock_gate u_a_gate (
    .clk         (clk),
    .enable      (m2_valid),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_slot   <= m2_slot;
    a_col    <= m2_col;
    a_final  <= m2_step == LAST_STEP;
    a_last   <= m2_last;
    a_mask   <= new_mask;
    a_column <= new_column;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid  <= 1'b0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      a_valid  <= 1'b0;
    end else begin
      r_valid  <= issue;
      m1_valid <= r_valid;
      m2_valid <= m1_valid;
      a_valid  <= m2_valid;
    end
  end

  // Retire buffer, written by the last step of each column and reduced to 12 bits
  for (genvar c = 0; c < 4; c++) begin : g_retire
    logic       column_clk;
    logic [95:0] column;

    clock_gate u_column_gate (
      .clk         (clk),
      .enable      (a_valid && a_final && a_col == 2'(c)),
      .reset       (reset),
      .test_enable (test_mode),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      for (int r = 0; r < 4; r++) begin
        column[24 * r +: 24] <= {retire_value(a_column[r][31:16]), retire_value(a_column[r][15:0])};
      end
    end

    assign retire_data[96 * c +: 96] = column;
  end

  assign busy = |slot_busy || r_valid || m1_valid || m2_valid || a_valid || buffer_state != BUFFER_EMPTY;

endmodule
