// Interpolator

module interpolator (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_mode,
  input  logic                     bist_running,

  // report buffer
  input  logic                     out_valid,
  input  logic                     out_bank,
  input  triglav_pkg::format_t     out_format,
  output logic                     out_done,
  output logic                     snr_rd_en,
  output logic                     snr_rd_bank,
  output logic [8:0]               snr_rd_addr,
  input  logic                     snr_rd_grant,
  input  logic [127:0]             snr_rd_data,

  // matrix store
  input  logic [9:0]               store_wr_count,
  output logic                     store_rd_en,
  output logic [8:0]               store_rd_slot,
  input  logic                     store_rd_grant,
  input  logic [383:0]             store_rd_data,
  output logic                     store_release,

  // matrix stream
  output logic [255:0]             mtx_data,
  output logic [12:0]              mtx_index,
  output logic [1:0]               mtx_beat,
  output logic [15:0]              mtx_snr,
  output logic                     mtx_last,
  output logic                     mtx_valid,
  input  logic                     mtx_ready,

  // status and events
  output logic                     output_busy,
  output logic                     evt_report_done
);

  import triglav_pkg::*;

  // A group is 32 fields of 12 bits, I and Q of element e in fields 2e and 2e + 1
  localparam int FIELDS = 32;

  typedef struct packed {
    logic         last;
    logic [15:0]  snr;
    logic [12:0]  index;
    logic [1:0]   beat;
    logic [255:0] data;
  } beat_t;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    SELECT,
    LOAD,
    TONES,
    FINISH,
    DONE
  } phase_t;

  // Angle bits of one group
  function automatic logic [6:0] angle_bits(input logic [2:0] nc, input logic [1:0] codebook);
    logic [6:0] angle_pairs;
    logic [6:0] pair_bits;
    case (nc)
      3'd1:    angle_pairs = 7'd3;
      3'd2:    angle_pairs = 7'd5;
      default: angle_pairs = 7'd6;
    endcase
    case (codebook)
      2'd0:    pair_bits = 7'd6;
      2'd1:    pair_bits = 7'd10;
      2'd2:    pair_bits = 7'd12;
      default: pair_bits = 7'd16;
    endcase
    angle_bits = angle_pairs * pair_bits;
  endfunction

  // Pipeline handshakes, defined with their stages below
  logic d1_ready;
  logic d2_ready;
  logic d3_ready;
  logic d3_fire;
  logic x1_ready;
  logic x2_ready;
  logic packer_take;
  logic last_taken;

  // Report sequencing

  phase_t     phase_q;
  logic [1:0] setup_step_q;

  // Report constants
  logic [2:0]  nc_q;
  logic        ng16_q;
  logic        mu_q;
  logic [9:0]  groups_q;
  logic [9:0]  base_q;
  logic [6:0]  angle_bits_q;
  logic [15:0] angle_total_q;
  logic [15:0] snr_offset_q;

  always_ff @(posedge clk) begin
    if (phase_q == SETUP) begin
      case (setup_step_q)
        2'd0: begin
          nc_q         <= out_format.nc;
          ng16_q       <= out_format.ng16;
          mu_q         <= out_format.codebook[1];
          groups_q     <= out_format.groups;
          angle_bits_q <= angle_bits(out_format.nc, out_format.codebook);
        end
        2'd1: begin
          angle_total_q <= {6'd0, groups_q} * {9'd0, angle_bits_q};
        end
        2'd2: begin
          snr_offset_q <= angle_total_q + {10'd0, nc_q, 3'b000};
        end
        default: begin
        end
      endcase
    end
  end

  // Used segments
  logic [7:0] used;
  logic [2:0] first_used;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      used[k] = out_format.segments[k].groups != 10'd0;
    end
    first_used = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (used[k]) begin
        first_used = 3'(k);
      end
    end
  end

  // Current segment
  logic [2:0]  segment_index_q;
  logic [2:0]  next_segment_q;
  logic        final_segment_q;
  logic [9:0]  group_first_q;
  logic [9:0]  group_last_q;
  logic [13:0] span_q;
  logic [14:0] offset_q;
  logic [12:0] tone_q;
  logic [12:0] tone_last_q;

  segment_t   segment_q;
  logic [2:0] next_used;
  logic       later_used;

  always_comb begin
    next_used  = 3'd0;
    later_used = 1'b0;
    for (int k = 7; k >= 0; k--) begin
      if (used[k] && 3'(k) > segment_index_q) begin
        next_used  = 3'(k);
        later_used = 1'b1;
      end
    end
  end

  logic tone_emit;
  logic tone_end;

  assign tone_emit = phase_q == TONES && d1_ready;
  assign tone_end  = tone_q == tone_last_q;

  always_ff @(posedge clk) begin
    if (phase_q == SETUP && setup_step_q == 2'd3) begin
      segment_index_q <= first_used;
      group_first_q   <= 10'd0;
    end else if (phase_q == SELECT) begin
      segment_q       <= out_format.segments[segment_index_q];
      next_segment_q  <= next_used;
      final_segment_q <= !later_used;
    end else if (phase_q == LOAD) begin
      offset_q     <= {{2{segment_q.data_first[12]}}, segment_q.data_first}
                      - {{2{segment_q.feedback_first[12]}}, segment_q.feedback_first};
      tone_q       <= segment_q.data_first;
      tone_last_q  <= segment_q.data_last;
      span_q       <= ng16_q ? {segment_q.groups - 10'd1, 4'b0000}
                             : {2'b00, segment_q.groups - 10'd1, 2'b00};
      group_last_q <= group_first_q + segment_q.groups - 10'd1;
    end else if (tone_emit) begin
      tone_q   <= tone_q + 13'd1;
      offset_q <= offset_q + 15'd1;
      if (tone_end) begin
        segment_index_q <= next_segment_q;
        group_first_q   <= group_last_q + 10'd1;
      end
    end
  end

  logic out_done_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q      <= IDLE;
      setup_step_q <= 2'd0;
      base_q       <= 10'd0;
      out_done_q   <= 1'b0;
    end else begin
      out_done_q <= 1'b0;
      case (phase_q)
        IDLE: begin
          setup_step_q <= 2'd0;
          if (out_valid) begin
            phase_q <= SETUP;
          end
        end
        SETUP: begin
          setup_step_q <= setup_step_q + 2'd1;
          if (setup_step_q == 2'd3) begin
            phase_q <= SELECT;
          end
        end
        SELECT: begin
          phase_q <= LOAD;
        end
        LOAD: begin
          phase_q <= TONES;
        end
        TONES: begin
          if (tone_emit && tone_end) begin
            phase_q <= final_segment_q ? FINISH : SELECT;
          end
        end
        FINISH: begin
          if (last_taken) begin
            phase_q    <= DONE;
            out_done_q <= 1'b1;
            base_q     <= base_q + groups_q;
          end
        end
        default: begin
          phase_q <= IDLE;
        end
      endcase
    end
  end

  assign out_done        = out_done_q;
  assign evt_report_done = out_done_q;
  assign output_busy     = phase_q != IDLE;

  // Tone descriptors

  // Place the tone in its segment
  // The weight is in sixteenths for both spacings. At Ng = 4 it is 4d, and (4d x + 8) >> 4
  // equals (d x + 2) >> 2, so the product stage needs no spacing select.
  logic       below;
  logic       above;
  logic [9:0] group_step;
  logic [9:0] tone_group;
  logic [3:0] tone_weight;

  assign below       = offset_q[14] || offset_q == 15'd0;
  assign above       = !below && offset_q >= {1'b0, span_q};
  assign group_step  = ng16_q ? offset_q[13:4] : offset_q[11:2];
  assign tone_group  = below ? group_first_q : above ? group_last_q : group_first_q + group_step;
  assign tone_weight = below || above ? 4'd0 : ng16_q ? offset_q[3:0] : {offset_q[1:0], 2'b00};

  // Stage d1: group within the report and weight
  logic        d1_valid_q;
  logic [12:0] d1_tone_q;
  logic [9:0]  d1_group_q;
  logic [3:0]  d1_weight_q;
  logic        d1_last_q;

  assign d1_ready = !d1_valid_q || d2_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      d1_valid_q <= 1'b0;
    end else if (d1_ready) begin
      d1_valid_q <= tone_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (tone_emit) begin
      d1_tone_q   <= tone_q;
      d1_group_q  <= tone_group;
      d1_weight_q <= tone_weight;
      d1_last_q   <= tone_end && final_segment_q;
    end
  end

  // Stage d2: ring slot and bit position of the delta SNR
  logic        d2_valid_q;
  logic [12:0] d2_tone_q;
  logic [9:0]  d2_ring_q;
  logic [15:0] d2_snr_bit_q;
  logic [3:0]  d2_weight_q;
  logic        d2_last_q;
  logic [10:0] group_by_nc;

  always_comb begin
    case (nc_q)
      3'd1:    group_by_nc = {1'b0, d1_group_q};
      3'd2:    group_by_nc = {d1_group_q, 1'b0};
      3'd3:    group_by_nc = {1'b0, d1_group_q} + {d1_group_q, 1'b0};
      default: group_by_nc = {d1_group_q[8:0], 2'b00};
    endcase
  end

  assign d2_ready = !d2_valid_q || d3_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      d2_valid_q <= 1'b0;
    end else if (d2_ready) begin
      d2_valid_q <= d1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (d2_ready && d1_valid_q) begin
      d2_tone_q    <= d1_tone_q;
      d2_ring_q    <= base_q + d1_group_q;
      d2_snr_bit_q <= snr_offset_q + {3'b000, group_by_nc, 2'b00};
      d2_weight_q  <= d1_weight_q;
      d2_last_q    <= d1_last_q;
    end
  end

  // Stage d3: wait for the groups and the SNR words
  logic        d3_valid_q;
  logic [12:0] d3_tone_q;
  logic [9:0]  d3_ring_q;
  logic [15:2] d3_snr_bit_q;
  logic        d3_straddle_q;
  logic [3:0]  d3_weight_q;
  logic        d3_last_q;

  assign d3_ready = !d3_valid_q || d3_fire;

  always_ff @(posedge clk) begin
    if (reset) begin
      d3_valid_q <= 1'b0;
    end else if (d3_ready) begin
      d3_valid_q <= d2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (d3_ready && d2_valid_q) begin
      d3_tone_q     <= d2_tone_q;
      d3_ring_q     <= d2_ring_q;
      d3_snr_bit_q  <= d2_snr_bit_q[15:2];
      d3_straddle_q <= {1'b0, d2_snr_bit_q[6:0]} + {3'b000, nc_q, 2'b00} > 8'd128;
      d3_weight_q   <= d2_weight_q;
      d3_last_q     <= d2_last_q;
    end
  end

  // Group window
  // Groups are read in ring order into a three-entry queue whose head is the lower group of
  // the tone in d3. Three entries let the next group arrive before it is needed at Ng = 16.
  // A slot is released as soon as its read is granted, because no group is read twice.

  logic [9:0]  fetch_slot_q;
  logic        fetch_q;
  logic [1:0]  fetch_pending_q;
  logic [1:0]  reserved_q;
  logic [2:0]  window_valid_q;
  logic [9:0]  window_slot_q;
  logic [383:0] window_0_q;
  logic [383:0] window_1_q;
  logic [383:0] window_2_q;

  logic       fetch_grant;
  logic       fetch_hold;
  logic       fetch_raise;
  logic [9:0] fetch_next;
  logic       window_pop;
  logic       window_push;
  logic [1:0] window_count;
  logic [1:0] window_place;
  logic [2:0] window_load;
  logic [2:0] window_valid_d;

  assign fetch_grant = fetch_q & store_rd_grant;
  assign fetch_hold  = fetch_q & ~store_rd_grant;
  assign fetch_next  = fetch_slot_q + {9'd0, fetch_grant};
  assign fetch_raise = !fetch_hold && reserved_q != 2'd3 && fetch_next != store_wr_count;

  // Drop the head as soon as the tone that d3 holds next cycle needs a later group, so that a
  // change of group costs no issue cycle.
  logic       next_valid;
  logic [9:0] next_ring;
  logic [8:0] next_word;

  assign next_valid = (d3_valid_q && !d3_fire) || d2_valid_q;
  assign next_ring  = d3_valid_q && !d3_fire ? d3_ring_q : d2_ring_q;
  assign next_word  = d3_valid_q && !d3_fire ? d3_snr_bit_q[15:7] : d2_snr_bit_q[15:7];

  // Drop groups of earlier reports too, because a tone map can leave a report's last groups
  // unused and they must still leave the store. The head lies at most 512 slots behind base.
  logic [9:0] base_distance;
  logic       head_stale;

  assign base_distance = base_q - window_slot_q;
  assign head_stale    = base_distance != 10'd0 && base_distance <= 10'd512;

  assign window_push  = fetch_pending_q[1];
  assign window_pop   = window_valid_q[0]
                        && ((next_valid && window_slot_q != next_ring) || head_stale);
  assign window_count = {1'b0, window_valid_q[0]} + {1'b0, window_valid_q[1]}
                        + {1'b0, window_valid_q[2]};
  assign window_place = window_count - {1'b0, window_pop};

  always_comb begin
    window_load[0] = (window_pop && window_valid_q[1]) || (window_push && window_place == 2'd0);
    window_load[1] = (window_pop && window_valid_q[2]) || (window_push && window_place == 2'd1);
    window_load[2] = window_push && window_place == 2'd2;
    case (window_place + {1'b0, window_push})
      2'd0:    window_valid_d = 3'b000;
      2'd1:    window_valid_d = 3'b001;
      2'd2:    window_valid_d = 3'b011;
      default: window_valid_d = 3'b111;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_slot_q    <= 10'd0;
      fetch_q         <= 1'b0;
      fetch_pending_q <= 2'b00;
      reserved_q      <= 2'd0;
      window_valid_q  <= 3'b000;
      window_slot_q   <= 10'd0;
    end else begin
      fetch_slot_q    <= fetch_next;
      fetch_q         <= fetch_hold || fetch_raise;
      fetch_pending_q <= {fetch_pending_q[0], fetch_grant};
      reserved_q      <= reserved_q + {1'b0, fetch_raise} - {1'b0, window_pop};
      window_valid_q  <= window_valid_d;
      window_slot_q   <= window_slot_q + {9'd0, window_pop};
    end
  end

  assign store_rd_en   = fetch_q;
  assign store_rd_slot = fetch_slot_q[8:0];
  assign store_release = fetch_pending_q[0];

  logic [2:0] window_clk;

  for (genvar entry = 0; entry < 3; entry++) begin : g_window
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (window_load[entry]),
      .reset       (reset),
      .test_enable (test_mode),
      .gated_clk   (window_clk[entry])
    );
  end

  // Take the next entry when it is valid. An entry below a valid one loads only on a pop, so
  // the select needs no pop term.
  always_ff @(posedge window_clk[0]) begin
    window_0_q <= window_valid_q[1] ? window_1_q : store_rd_data;
  end

  always_ff @(posedge window_clk[1]) begin
    window_1_q <= window_valid_q[2] ? window_2_q : store_rd_data;
  end

  always_ff @(posedge window_clk[2]) begin
    window_2_q <= store_rd_data;
  end

  // Delta SNR window
  // Words of the delta SNR section are read in order into a two-entry queue, so that a field
  // that straddles two words is found in the pair. SU reports read nothing and give zero.

  logic       snr_active_q;
  logic [8:0] snr_fetch_q;
  logic       snr_fetch_en_q;
  logic [1:0] snr_pending_q;
  logic [1:0] snr_reserved_q;
  logic [1:0] snr_valid_q;
  logic [8:0] snr_word_q;
  logic [127:0] snr_0_q;
  logic [127:0] snr_1_q;

  logic       snr_grant;
  logic       snr_hold;
  logic       snr_raise;
  logic       snr_pop;
  logic       snr_push;
  logic       snr_place;
  logic [1:0] snr_load;
  logic       snr_init;

  assign snr_init  = phase_q == SETUP && setup_step_q == 2'd3;
  assign snr_grant = snr_fetch_en_q & snr_rd_grant;
  assign snr_hold  = snr_fetch_en_q & ~snr_rd_grant;
  assign snr_raise = snr_active_q && !snr_hold && snr_reserved_q != 2'd2;
  assign snr_push  = snr_pending_q[1];
  assign snr_pop   = next_valid && mu_q && snr_valid_q[0] && snr_word_q != next_word;
  assign snr_place = snr_valid_q[0] && (snr_valid_q[1] == snr_pop);

  assign snr_load[0] = (snr_pop && snr_valid_q[1]) || (snr_push && !snr_place);
  assign snr_load[1] = snr_push && snr_place;

  always_ff @(posedge clk) begin
    if (reset) begin
      snr_active_q   <= 1'b0;
      snr_fetch_q    <= 9'd0;
      snr_word_q     <= 9'd0;
      snr_fetch_en_q <= 1'b0;
      snr_pending_q  <= 2'b00;
      snr_reserved_q <= 2'd0;
      snr_valid_q    <= 2'b00;
    end else if (snr_init) begin
      snr_active_q   <= mu_q;
      snr_fetch_q    <= snr_offset_q[15:7];
      snr_word_q     <= snr_offset_q[15:7];
      snr_fetch_en_q <= 1'b0;
      snr_pending_q  <= 2'b00;
      snr_reserved_q <= 2'd0;
      snr_valid_q    <= 2'b00;
    end else begin
      // Withdraw a waiting request once the last tone has its field
      if (d3_fire && d3_last_q) begin
        snr_active_q   <= 1'b0;
        snr_fetch_en_q <= 1'b0;
      end else begin
        snr_fetch_en_q <= snr_hold || snr_raise;
      end
      snr_fetch_q    <= snr_fetch_q + {8'd0, snr_grant};
      snr_pending_q  <= {snr_pending_q[0], snr_grant};
      snr_reserved_q <= snr_reserved_q + {1'b0, snr_raise} - {1'b0, snr_pop};
      snr_word_q     <= snr_word_q + {8'd0, snr_pop};
      case ({snr_push, snr_pop})
        2'b10:   snr_valid_q <= {snr_valid_q[0], 1'b1};
        2'b01:   snr_valid_q <= {1'b0, snr_valid_q[1]};
        default: snr_valid_q <= snr_valid_q;
      endcase
    end
  end

  assign snr_rd_en   = snr_fetch_en_q;
  assign snr_rd_bank = out_bank;
  assign snr_rd_addr = snr_fetch_q;

  logic [1:0] snr_clk;

  for (genvar entry = 0; entry < 2; entry++) begin : g_snr
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (snr_load[entry]),
      .reset       (reset),
      .test_enable (test_mode),
      .gated_clk   (snr_clk[entry])
    );
  end

  always_ff @(posedge snr_clk[0]) begin
    snr_0_q <= snr_valid_q[1] ? snr_1_q : snr_rd_data;
  end

  always_ff @(posedge snr_clk[1]) begin
    snr_1_q <= snr_rd_data;
  end

  // Pick the field of the tone's group
  logic [255:0] snr_pair;
  logic [15:0]  snr_field;
  logic [15:0]  stream_mask;

  assign snr_pair     = {snr_1_q, snr_0_q};
  assign snr_field    = snr_pair[{1'b0, d3_snr_bit_q[6:2], 2'b00} +: 16];

  always_comb begin
    case (nc_q)
      3'd1:    stream_mask = 16'h000f;
      3'd2:    stream_mask = 16'h00ff;
      3'd3:    stream_mask = 16'h0fff;
      default: stream_mask = 16'hffff;
    endcase
  end

  // Issue the tone when its groups and its delta SNR are at hand

  logic group_ready;
  logic snr_ready;

  assign group_ready = window_valid_q[0] && window_slot_q == d3_ring_q
                       && (d3_weight_q == 4'd0 || window_valid_q[1]);
  assign snr_ready   = !mu_q || (snr_valid_q[0] && snr_word_q == d3_snr_bit_q[15:7]
                                 && (!d3_straddle_q || snr_valid_q[1]));
  assign d3_fire     = d3_valid_q && group_ready && snr_ready && x1_ready;

  // Interpolation
  // v = M[g] + ((d x (M[g + 1] - M[g]) + Ng / 2) >> log2(Ng)), which stays inside the 12-bit
  // range, so the sum needs no saturation.

  // Stage x1: difference to the upper group
  logic                     x1_valid_q;
  logic [FIELDS-1:0][11:0]  x1_base_q;
  logic [FIELDS-1:0][12:0]  x1_delta_q;
  logic [3:0]               x1_weight_q;
  logic [12:0]              x1_tone_q;
  logic [15:0]              x1_snr_q;
  logic                     x1_last_q;
  logic [FIELDS-1:0][11:0]  lower_fields;
  logic [FIELDS-1:0][11:0]  upper_fields;
  logic                     x1_clk;

  assign lower_fields = window_0_q;
  assign upper_fields = window_1_q;
  assign x1_ready     = !x1_valid_q || x2_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      x1_valid_q <= 1'b0;
    end else if (x1_ready) begin
      x1_valid_q <= d3_fire;
    end
  end

  clock_gate u_clock_gate_x1 (
    .clk         (clk),
    .enable      (d3_fire),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (x1_clk)
  );

  // Clear the difference at weight zero, where the upper entry may never have been loaded
  logic [12:0] delta_mask;

  assign delta_mask = {13{d3_weight_q != 4'd0}};

  always_ff @(posedge x1_clk) begin
    for (int field = 0; field < FIELDS; field++) begin
      x1_base_q[field]  <= lower_fields[field];
      x1_delta_q[field] <= ({upper_fields[field][11], upper_fields[field]}
                            - {lower_fields[field][11], lower_fields[field]}) & delta_mask;
    end
    x1_weight_q <= d3_weight_q;
    x1_tone_q   <= d3_tone_q;
    x1_snr_q    <= mu_q ? snr_field & stream_mask : 16'd0;
    x1_last_q   <= d3_last_q;
  end

  // Stage x2: weighted and rounded step
  logic                     x2_valid_q;
  logic [FIELDS-1:0][11:0]  x2_base_q;
  logic [FIELDS-1:0][12:0]  x2_step_q;
  logic [12:0]              x2_tone_q;
  logic [15:0]              x2_snr_q;
  logic                     x2_last_q;
  logic                     x2_load;
  logic                     x2_clk;

  assign x2_ready = !x2_valid_q || packer_take;
  assign x2_load  = x2_ready && x1_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      x2_valid_q <= 1'b0;
    end else if (x2_ready) begin
      x2_valid_q <= x1_valid_q;
    end
  end

  clock_gate u_clock_gate_x2 (
    .clk         (clk),
    .enable      (x2_load),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (x2_clk)
  );

  always_ff @(posedge x2_clk) begin
    for (int field = 0; field < FIELDS; field++) begin
      logic signed [17:0] product;
      product = $signed(x1_delta_q[field]) * $signed({1'b0, x1_weight_q}) + 18'sd8;
      x2_step_q[field] <= 13'(product >>> 4);
      x2_base_q[field] <= x1_base_q[field];
    end
    x2_tone_q <= x1_tone_q;
    x2_snr_q  <= x1_snr_q;
    x2_last_q <= x1_last_q;
  end

  logic [FIELDS-1:0][11:0] tone_fields;
  logic [383:0]            tone_value;

  always_comb begin
    for (int field = 0; field < FIELDS; field++) begin
      tone_fields[field] = x2_base_q[field] + x2_step_q[field][11:0];
    end
  end

  assign tone_value = tone_fields;

  // Pack tone pairs into beats
  // Beat 0 is A[255:0], beat 1 is {B[127:0], A[383:256]} and beat 2 is B[383:128]. The upper
  // part of the tone waits in the hold register for the next beat.

  logic [1:0]   beat_q;
  logic         beat_emit;
  logic         skid_free;
  beat_t        beat_word;
  logic [255:0] hold_q;
  logic [12:0]  hold_tone_q;
  logic [15:0]  hold_snr_q;
  logic         hold_last_q;
  logic         hold_clk;

  assign beat_emit   = skid_free && (beat_q == 2'd2 || x2_valid_q);
  assign packer_take = skid_free && x2_valid_q && beat_q != 2'd2;

  always_comb begin
    beat_word.beat = beat_q;
    case (beat_q)
      2'd0: begin
        beat_word.data  = tone_value[255:0];
        beat_word.index = x2_tone_q;
        beat_word.snr   = x2_snr_q;
        beat_word.last  = 1'b0;
      end
      2'd1: begin
        beat_word.data  = {tone_value[127:0], hold_q[127:0]};
        beat_word.index = hold_tone_q;
        beat_word.snr   = hold_snr_q;
        beat_word.last  = 1'b0;
      end
      default: begin
        beat_word.data  = hold_q;
        beat_word.index = hold_tone_q;
        beat_word.snr   = hold_snr_q;
        beat_word.last  = hold_last_q;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_q <= 2'd0;
    end else if (beat_emit) begin
      beat_q <= beat_q == 2'd2 ? 2'd0 : beat_q + 2'd1;
    end
  end

  clock_gate u_clock_gate_hold (
    .clk         (clk),
    .enable      (packer_take),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q[255:128] <= tone_value[383:256];
    hold_q[127:0]   <= beat_q == 2'd0 ? tone_value[383:256] : tone_value[255:128];
    hold_tone_q     <= x2_tone_q;
    hold_snr_q      <= x2_snr_q;
    hold_last_q     <= x2_last_q;
  end

  // Output stage
  // A skid register takes the beat that arrives while the port is stalled, so that mtx_ready
  // reaches only the output registers and the pipeline sees registered state.

  logic  out_valid_q;
  beat_t out_q;
  logic  skid_valid_q;
  beat_t skid_q;
  logic  transfer;
  logic  out_advance;
  logic  out_load;
  logic  skid_load;
  logic  out_clk;
  logic  skid_clk;

  assign mtx_valid   = out_valid_q & ~bist_running;
  assign transfer    = mtx_valid & mtx_ready;
  assign out_advance = !out_valid_q || transfer;
  assign out_load    = out_advance && (skid_valid_q || beat_emit);
  assign skid_load   = !out_advance && beat_emit;
  assign skid_free   = !skid_valid_q;
  assign last_taken  = transfer && out_q.last;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_advance) begin
        out_valid_q <= skid_valid_q || beat_emit;
      end
      skid_valid_q <= skid_valid_q ? !out_advance : skid_load;
    end
  end

  clock_gate u_clock_gate_out (
    .clk         (clk),
    .enable      (out_load),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  clock_gate u_clock_gate_skid (
    .clk         (clk),
    .enable      (skid_load),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= skid_valid_q ? skid_q : beat_word;
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= beat_word;
  end

  assign mtx_data  = out_q.data;
  assign mtx_index = out_q.index;
  assign mtx_beat  = out_q.beat;
  assign mtx_snr   = out_q.snr;
  assign mtx_last  = out_q.last;

  // Checks

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(window_push && window_place == 2'd3));
      assert (!(snr_push && snr_valid_q[1] && !snr_pop));
      assert (!(snr_init && (snr_pending_q != 2'b00)));
      assert (!(phase_q == IDLE && (d1_valid_q || d2_valid_q || d3_valid_q || x1_valid_q
                                    || x2_valid_q || out_valid_q || skid_valid_q)));
    end
  end

endmodule
