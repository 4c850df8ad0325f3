// Angle dequantizer

module angle_dequantizer (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_mode,

  // report buffer
  input  logic                 job_valid,
  input  logic                 job_bank,
  // verilator lint_off UNUSEDSIGNAL
  input  triglav_pkg::format_t job_format,
  // verilator lint_on UNUSEDSIGNAL
  output logic                 job_take,
  output logic                 job_done,
  output logic                 dq_rd_en,
  output logic                 dq_rd_bank,
  output logic [8:0]           dq_rd_addr,
  input  logic [127:0]         dq_rd_data,

  // group to the lanes
  output logic                 group_valid,
  output logic [1:0]           group_nc,
  output logic                 group_first,
  output logic [359:0]         group_trig,
  input  logic                 group_take,

  output logic                 busy
);

  // Nc is carried as Nc - 1 from here on
  localparam int PHI_BITS [4] = '{4, 6, 7, 9};
  localparam int PSI_BITS [4] = '{2, 4, 5, 7};

  // bit j is set when angle j, in report order, is a phi
  localparam logic [11:0] IS_PHI = 12'b0100_1100_0111;

  function automatic logic [6:0] group_bits(input logic [1:0] nc, input logic [1:0] codebook);
    logic [3:0] per_kind;
    logic [4:0] pair_bits;
    case (nc)
      2'd0:    per_kind = 4'd3;
      2'd1:    per_kind = 4'd5;
      default: per_kind = 4'd6;
    endcase
    case (codebook)
      2'd0:    pair_bits = 5'd6;
      2'd1:    pair_bits = 5'd10;
      2'd2:    pair_bits = 5'd12;
      default: pair_bits = 5'd16;
    endcase
    return 7'(per_kind * pair_bits);
  endfunction

  function automatic logic [3:0] angle_count(input logic [1:0] nc);
    case (nc)
      2'd0:    return 4'd6;
      2'd1:    return 4'd10;
      default: return 4'd12;
    endcase
  endfunction

  // Code to phase index: (2k + 1) << (9 - b) for phi, << (7 - b) for psi
  function automatic logic [9:0] angle_phase(input logic [95:0] field, input logic [1:0] codebook,
                                             input logic [3:0] angle);
    int offset;
    int width;
    int top;
    logic [9:0] phase;
    offset = 0;
    for (int k = 0; k < int'(angle); k++) begin
      offset += IS_PHI[k] ? PHI_BITS[codebook] : PSI_BITS[codebook];
    end
    width = IS_PHI[angle] ? PHI_BITS[codebook] : PSI_BITS[codebook];
    top = IS_PHI[angle] ? 9 : 7;
    phase = '0;
    phase[top - width] = 1'b1;
    for (int b = 0; b < width; b++) begin
      phase[top - width + 1 + b] = field[offset + b];
    end
    return phase;
  endfunction

  // Job control
  logic        job_active;
  logic [1:0]  holdoff;
  logic        job_bank_q;
  logic [1:0]  job_nc;
  logic [1:0]  job_codebook;
  logic [6:0]  job_group_bits;
  logic [9:0]  groups_left;
  logic        job_first;
  logic [15:0] bit_pos;
  logic        front_busy;
  logic        code_valid;
  logic        take_now;
  logic        issue_now;
  logic        second_read;
  logic        return_first;
  logic        return_second;
  logic        return_last;
  logic [1:0]  read_return;
  logic [1:0]  read_second;
  logic [1:0]  read_last;
  logic        last_issued;

  assign take_now  = !job_active && holdoff == 2'd0 && job_valid;
  assign issue_now = job_active && groups_left != 10'd0 && !front_busy && !code_valid;

  // job_valid is ignored for three cycles after job_done, until the report buffer has moved on
  always_ff @(posedge clk) begin
    if (reset) begin
      job_active     <= 1'b0;
      holdoff        <= 2'd0;
      job_take       <= 1'b0;
      job_done       <= 1'b0;
      groups_left    <= '0;
      job_first      <= 1'b0;
      bit_pos        <= '0;
      job_bank_q     <= 1'b0;
      job_nc         <= '0;
      job_codebook   <= '0;
      job_group_bits <= '0;
    end else begin
      job_take <= take_now;
      job_done <= return_second && return_last;

      if (take_now) begin
        job_active     <= 1'b1;
        job_bank_q     <= job_bank;
        job_nc         <= 2'(job_format.nc - 3'd1);
        job_codebook   <= job_format.codebook;
        job_group_bits <= group_bits(2'(job_format.nc - 3'd1), job_format.codebook);
        groups_left    <= job_format.groups;
        job_first      <= 1'b1;
        bit_pos        <= {10'd0, job_format.nc, 3'd0};
      end else if (issue_now) begin
        groups_left <= groups_left - 10'd1;
        job_first   <= 1'b0;
        bit_pos     <= bit_pos + 16'(job_group_bits);
      end

      if (return_second && return_last) begin
        job_active <= 1'b0;
        holdoff    <= 2'd3;
      end else if (holdoff != 2'd0) begin
        holdoff <= holdoff - 2'd1;
      end
    end
  end

  // Read the two words that hold the group's angles
  always_ff @(posedge clk) begin
    if (reset) begin
      dq_rd_en    <= 1'b0;
      dq_rd_bank  <= 1'b0;
      dq_rd_addr  <= '0;
      second_read <= 1'b0;
      last_issued <= 1'b0;
      read_return <= '0;
      read_second <= '0;
      read_last   <= '0;
    end else begin
      if (issue_now) begin
        dq_rd_en    <= 1'b1;
        dq_rd_bank  <= job_bank_q;
        dq_rd_addr  <= bit_pos[15:7];
        second_read <= 1'b1;
        last_issued <= groups_left == 10'd1;
      end else if (second_read) begin
        dq_rd_en    <= 1'b1;
        dq_rd_addr  <= dq_rd_addr + 9'd1;
        second_read <= 1'b0;
      end else begin
        dq_rd_en <= 1'b0;
      end

      read_return <= {read_return[0], dq_rd_en};
      read_second <= {read_second[0], dq_rd_en && !second_read};
      read_last   <= {read_last[0], last_issued};
    end
  end

  assign return_first  = read_return[1] && !read_second[1];
  assign return_second = read_return[1] && read_second[1];
  assign return_last   = read_last[1];

  // Group fields that travel with the words
  logic [6:0] front_offset;
  logic [1:0] front_nc;
  logic [1:0] front_codebook;
  logic       front_first;

  always_ff @(posedge clk) begin
    if (issue_now) begin
      front_offset   <= bit_pos[6:0];
      front_nc       <= job_nc;
      front_codebook <= job_codebook;
      front_first    <= job_first;
    end
  end

  // Capture the lower word
  logic         low_clk;
  logic [127:0] low_word;

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (return_first),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_word <= dq_rd_data;
  end

  // Shift by whole 16-bit steps
  logic         coarse_valid;
  logic         coarse_clk;
  logic [110:0] coarse_bits;
  logic [3:0]   coarse_offset;
  logic [1:0]   coarse_nc;
  logic [1:0]   coarse_codebook;
  logic         coarse_first;
  logic [255:0] window;

  assign window = {dq_rd_data, low_word};

  clock_gate u_coarse_gate (
    .clk         (clk),
    .enable      (return_second),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (coarse_clk)
  );

  always_ff @(posedge coarse_clk) begin
    coarse_bits     <= 111'(window >> {front_offset[6:4], 4'd0});
    coarse_offset   <= front_offset[3:0];
    coarse_nc       <= front_nc;
    coarse_codebook <= front_codebook;
    coarse_first    <= front_first;
  end

  // Shift by the remaining bits
  logic        fine_valid;
  logic        fine_clk;
  logic [95:0] fine_bits;
  logic [1:0]  fine_nc;
  logic [1:0]  fine_codebook;
  logic        fine_first;

  clock_gate u_fine_gate (
    .clk         (clk),
    .enable      (coarse_valid),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (fine_clk)
  );

  always_ff @(posedge fine_clk) begin
    fine_bits     <= 96'(coarse_bits >> coarse_offset);
    fine_nc       <= coarse_nc;
    fine_codebook <= coarse_codebook;
    fine_first    <= coarse_first;
  end

  // Unpack the codes into phase indices, angle j in bits 10j + 9 to 10j
  logic [3:0][11:0][9:0] phase_by_codebook;
  logic          code_clk;
  logic [119:0]  codes;
  logic [1:0]    code_nc;
  logic          code_first;
  logic          seq_start;

  always_comb begin
    for (int cb = 0; cb < 4; cb++) begin
      for (int j = 0; j < 12; j++) begin
        phase_by_codebook[cb][j] = angle_phase(fine_bits, 2'(cb), 4'(j));
      end
    end
  end

  clock_gate u_code_gate (
    .clk         (clk),
    .enable      (fine_valid),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk) begin
    codes      <= phase_by_codebook[fine_codebook];
    code_nc    <= fine_nc;
    code_first <= fine_first;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      front_busy   <= 1'b0;
      coarse_valid <= 1'b0;
      fine_valid   <= 1'b0;
      code_valid   <= 1'b0;
    end else begin
      coarse_valid <= return_second;
      fine_valid   <= coarse_valid;
      if (issue_now) begin
        front_busy <= 1'b1;
      end else if (fine_valid) begin
        front_busy <= 1'b0;
      end
      if (fine_valid) begin
        code_valid <= 1'b1;
      end else if (seq_start) begin
        code_valid <= 1'b0;
      end
    end
  end

  // Look up one angle per cycle, last angle first
  logic         seq_active;
  logic         seq_clk;
  logic [3:0]   seq_left;
  logic [119:0] seq_codes;
  logic [1:0]   seq_nc;
  logic         seq_first;
  logic         seq_advance;
  logic         lookup_valid;
  logic         lookup_last;
  logic [1:0]   lookup_nc;
  logic         lookup_first;
  logic         lookup_clk;
  logic         staging_shift;
  logic         staging_stall;
  logic [13:0]  table_sine;
  logic [13:0]  table_cosine;
  logic [13:0]  lookup_sine;
  logic [13:0]  lookup_cosine;
  logic [1:0]   lookup_quadrant;
  logic         staging_valid;

  // a finished group waits in the staging register, and the next one stalls behind it
  assign staging_shift = lookup_valid && (!staging_valid || group_take);
  assign staging_stall = lookup_valid && !staging_shift;
  assign seq_advance   = seq_active && !staging_stall;
  assign seq_start     = code_valid && (!seq_active || (seq_advance && seq_left == 4'd1));

  clock_gate u_seq_gate (
    .clk         (clk),
    .enable      (seq_start || seq_advance),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (seq_clk)
  );

  // the angle to look up first is moved to the top, whatever the count
  always_ff @(posedge seq_clk) begin
    if (seq_start) begin
      seq_codes <= codes << (7'd10 * (7'd12 - 7'(angle_count(code_nc))));
      seq_nc    <= code_nc;
      seq_first <= code_first;
    end else begin
      seq_codes <= seq_codes << 10;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      seq_active   <= 1'b0;
      seq_left     <= '0;
      lookup_valid <= 1'b0;
      lookup_last  <= 1'b0;
    end else begin
      if (seq_start) begin
        seq_active <= 1'b1;
        seq_left   <= angle_count(code_nc);
      end else if (seq_advance) begin
        seq_left <= seq_left - 4'd1;
        if (seq_left == 4'd1) begin
          seq_active <= 1'b0;
        end
      end
      if (!staging_stall) begin
        lookup_valid <= seq_advance;
        lookup_last  <= seq_advance && seq_left == 4'd1;
      end
    end
  end

  sine_table u_table (
    .index  (seq_codes[117:110]),
    .sine   (table_sine),
    .cosine (table_cosine)
  );

  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (seq_advance),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_sine     <= table_sine;
    lookup_cosine   <= table_cosine;
    lookup_quadrant <= seq_codes[119:118];
    lookup_nc       <= seq_nc;
    lookup_first    <= seq_first;
  end

  // Fold the quadrant into signed cosine and sine
  logic signed [14:0] quad_cos;
  logic signed [14:0] quad_sin;
  logic signed [14:0] pos_sine;
  logic signed [14:0] pos_cosine;

  assign pos_sine   = {1'b0, lookup_sine};
  assign pos_cosine = {1'b0, lookup_cosine};

  always_comb begin
    case (lookup_quadrant)
      2'd0: begin
        quad_cos = pos_cosine;
        quad_sin = pos_sine;
      end
      2'd1: begin
        quad_cos = -pos_sine;
        quad_sin = pos_cosine;
      end
      2'd2: begin
        quad_cos = -pos_cosine;
        quad_sin = -pos_sine;
      end
      default: begin
        quad_cos = pos_sine;
        quad_sin = -pos_cosine;
      end
    endcase
  end

  // Shift into the staging register, so that angle j ends in entry j
  logic         staging_clk;
  logic [359:0] staging;

  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_shift),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= {staging[329:0], quad_cos, quad_sin};
    if (lookup_last) begin
      group_nc    <= lookup_nc;
      group_first <= lookup_first;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      staging_valid <= 1'b0;
    end else if (staging_shift && lookup_last) begin
      staging_valid <= 1'b1;
    end else if (group_take) begin
      staging_valid <= 1'b0;
    end
  end

  assign group_valid = staging_valid;
  assign group_trig  = staging;

  assign busy = job_active || front_busy || code_valid || seq_active || lookup_valid || staging_valid;

endmodule
