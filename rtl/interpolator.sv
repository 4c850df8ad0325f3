// Interpolator

module interpolator (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     check_enable,   // enables the design assertions; no logic reads it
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

  // Bits of one phi and psi pair, times the group count
  function automatic logic [13:0] pair_total(input logic [9:0] groups, input logic [1:0] codebook);
    case (codebook)
      2'd0:    pair_total = {2'b00, groups, 2'b00} + {3'b000, groups, 1'b0};
      2'd1:    pair_total = {1'b0, groups, 3'b000} + {3'b000, groups, 1'b0};
      2'd2:    pair_total = {1'b0, groups, 3'b000} + {2'b00, groups, 2'b00};
      default: pair_total = {groups, 4'b0000};
    endcase
  endfunction

  // Bit position of the delta SNR section: the angle bits of all groups, from the pair total
  // and the number of pairs, and the average SNR bytes
  function automatic logic [15:0] snr_offset(input logic [13:0] pairs_bits, input logic [2:0] nc);
    logic [15:0] high;
    logic [15:0] low;
    case (nc)
      3'd1: begin
        high = {1'b0, pairs_bits, 1'b0};
        low  = {2'b00, pairs_bits};
      end
      3'd2: begin
        high = {pairs_bits, 2'b00};
        low  = {2'b00, pairs_bits};
      end
      default: begin
        high = {pairs_bits, 2'b00};
        low  = {1'b0, pairs_bits, 1'b0};
      end
    endcase
    snr_offset = high + low + {10'd0, nc, 3'b000};
  endfunction

  // Pipeline handshakes, defined with their stages below
  logic d1_ready;
  logic d2_ready;
  logic d3_ready;
  logic d3_fire;
  logic x1_ready;
  logic x2_ready;
  logic packer_take;
  logic last_sent_q;

  // Report sequencing

  phase_t     phase_q;
  logic [1:0] setup_step_q;

  // Report constants
  // The angle section is sized by shifts and adds over two steps, as the multiply is slow.
  logic [2:0]  nc_q;
  logic        ng16_q;
  logic        mu_q;
  logic [9:0]  groups_q;
  logic [9:0]  base_q;
  logic [13:0] pair_total_q;
  logic [15:0] snr_offset_q;

  always_ff @(posedge clk) begin
    if (phase_q == SETUP) begin
      case (setup_step_q)
        2'd0: begin
          nc_q         <= out_format.nc;
          ng16_q       <= out_format.ng16;
          mu_q         <= out_format.codebook[1];
          groups_q     <= out_format.groups;
          pair_total_q <= pair_total(out_format.groups, out_format.codebook);
        end
        2'd1: begin
          snr_offset_q <= snr_offset(pair_total_q, nc_q);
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

  // Emit a tone while d1 to d3 hold fewer than three, which d1 can then always pass on
  // The emit comes from registers, so the tone counters stay off the issue logic. A full
  // pipeline waits a cycle, which still moves three tones in four cycles against the
  // output's two in three.
  logic tone_emit;
  logic tone_end;

  assign tone_emit = phase_q == TONES && !(d1_valid_q && d2_valid_q && d3_valid_q);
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
          if (last_sent_q) begin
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
  // The issue logic reads its own flag for the upper group, because the weight drives every
  // select of the interpolation.
  logic        d3_valid_q;
  logic [12:0] d3_tone_q;
  logic [9:0]  d3_ring_q;
  logic [15:2] d3_snr_bit_q;
  logic        d3_straddle_q;
  logic [3:0]  d3_weight_q;
  logic        d3_upper_q;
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
      d3_upper_q    <= d2_weight_q != 4'd0;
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
  logic [2:0] window_load;
  logic [2:0] window_valid_d;

  assign fetch_grant = fetch_q & store_rd_grant;
  assign fetch_hold  = fetch_q & ~store_rd_grant;
  assign fetch_next  = fetch_slot_q + {9'd0, fetch_grant};
  assign fetch_raise = !fetch_hold && reserved_q != 2'd3 && fetch_next != store_wr_count;

  // Compare the head with the tone in d3
  logic ring_ahead;

  assign ring_ahead = window_slot_q != d3_ring_q;

  // Drop groups of earlier reports too, because a tone map can leave a report's last groups
  // unused and they must still leave the store. The head lies at most 512 slots behind base.
  // The check is registered and skipped in the cycle after a pop, when it still describes
  // the old head. Base only moves on between reports, so a stale head stays stale.
  logic [9:0] base_distance;
  logic       stale_q;
  logic       popped_q;

  assign base_distance = base_q - window_slot_q;

  // Drop the head once the tone in d3 needs a later group
  // The tone then issues a cycle later, which the output rate of two tones in three cycles
  // absorbs. Looking ahead to d2 would put the issue decision into the gate enables.
  assign window_push = fetch_pending_q[1];
  assign window_pop  = window_valid_q[0]
                       && ((d3_valid_q && ring_ahead) || (stale_q && !popped_q));

  // Load an entry on every pop or push that may fill it
  // An entry that is left invalid may take stray data, which keeps the enables short.
  assign window_load[0] = window_pop || (window_push && !window_valid_q[0]);
  assign window_load[1] = window_pop ? window_valid_q[1] : (window_push && !window_valid_q[1]);
  assign window_load[2] = window_push && window_valid_q[1];

  assign window_count = {1'b0, window_valid_q[0]} + {1'b0, window_valid_q[1]}
                        + {1'b0, window_valid_q[2]};

  always_comb begin
    case (window_count - {1'b0, window_pop} + {1'b0, window_push})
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
      stale_q         <= 1'b0;
      popped_q        <= 1'b0;
    end else begin
      fetch_slot_q    <= fetch_next;
      fetch_q         <= fetch_hold || fetch_raise;
      fetch_pending_q <= {fetch_pending_q[0], fetch_grant};
      reserved_q      <= reserved_q + {1'b0, fetch_raise} - {1'b0, window_pop};
      window_valid_q  <= window_valid_d;
      window_slot_q   <= window_slot_q + {9'd0, window_pop};
      stale_q         <= base_distance != 10'd0 && base_distance <= 10'd512;
      popped_q        <= window_pop;
    end
  end

  assign store_rd_en   = fetch_q;
  assign store_rd_slot = fetch_slot_q[8:0];
  assign store_release = fetch_pending_q[0];

  // Busy while a report is sent or a group is held
  // A reserved group is being read or waits in the window, and its ring slot may already be
  // released, so the output is busy between two reports while the next one's groups are here.
  assign output_busy = phase_q != IDLE || reserved_q != 2'd0;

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

  // Take the next entry when it is valid, else the arriving group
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
  logic [1:0] snr_load;
  logic       snr_init;
  logic       word_ahead;

  assign word_ahead = snr_word_q != d3_snr_bit_q[15:7];

  assign snr_init  = phase_q == SETUP && setup_step_q == 2'd3;
  assign snr_grant = snr_fetch_en_q & snr_rd_grant;
  assign snr_hold  = snr_fetch_en_q & ~snr_rd_grant;
  assign snr_raise = snr_active_q && !snr_hold && snr_reserved_q != 2'd2;
  assign snr_push  = snr_pending_q[1];

  // Drop the oldest word once the tone in d3 needs a later one, and load as in the group window
  assign snr_pop     = mu_q && snr_valid_q[0] && d3_valid_q && word_ahead;
  assign snr_load[0] = snr_pop || (snr_push && !snr_valid_q[0]);
  assign snr_load[1] = snr_push && snr_valid_q[0];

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

  assign group_ready = window_valid_q[0] && !ring_ahead
                       && (!d3_upper_q || window_valid_q[1]);
  assign snr_ready   = !mu_q || (snr_valid_q[0] && !word_ahead
                                 && (!d3_straddle_q || snr_valid_q[1]));
  assign d3_fire     = d3_valid_q && group_ready && snr_ready && x1_ready;

  // Interpolation
  // v = M[g] + ((d x (M[g + 1] - M[g]) + 8) >> 4) with the weight d in sixteenths equals
  // (sum over bit k of d of 2^k x (bit k ? M[g + 1] : M[g]) + M[g] + 8) >> 4, because the
  // selected terms add up to d x M[g + 1] + (15 - d) x M[g]. The result stays inside the
  // 12-bit range, so it needs no saturation, and at weight zero the upper entry is never used.

  // Full adder over a vector, carry shifted into place
  function automatic logic [31:0] carry_save(input logic [15:0] a, input logic [15:0] b,
                                             input logic [15:0] c);
    logic [15:0] sum;
    logic [14:0] carry;
    sum   = a ^ b ^ c;
    carry = (a[14:0] & b[14:0]) | (a[14:0] & c[14:0]) | (b[14:0] & c[14:0]);
    carry_save = {carry, 1'b0, sum};
  endfunction

  // Stage x1: the five terms and the rounding constant reduced to a sum and a carry
  // Only bits 4 and up are kept, with the carry out of the low four bits.
  logic                     x1_valid_q;
  logic [FIELDS-1:0][11:0]  x1_sum_q;
  logic [FIELDS-1:0][11:0]  x1_carry_q;
  logic [FIELDS-1:0]        x1_round_q;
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

  always_ff @(posedge x1_clk) begin
    for (int field = 0; field < FIELDS; field++) begin
      logic [3:0][15:0] term;
      logic [15:0]      lower;
      logic [31:0]      first;
      logic [31:0]      second;
      logic [31:0]      third;
      logic [31:0]      last;

      // Select each weighted term
      lower = 16'($signed(lower_fields[field]));
      for (int k = 0; k < 4; k++) begin
        term[k] = 16'($signed(d3_weight_q[k] ? upper_fields[field] : lower_fields[field])) << k;
      end

      // Reduce six operands to two
      first  = carry_save(term[0], term[1], term[2]);
      second = carry_save(term[3], lower, 16'd8);
      third  = carry_save(first[15:0], first[31:16], second[15:0]);
      last   = carry_save(third[15:0], third[31:16], second[31:16]);

      x1_sum_q[field]   <= last[15:4];
      x1_carry_q[field] <= last[31:20];
      x1_round_q[field] <= {1'b0, last[3:0]} + {1'b0, last[19:16]} > 5'd15;
    end
    x1_tone_q <= d3_tone_q;
    x1_snr_q  <= mu_q ? snr_field & stream_mask : 16'd0;
    x1_last_q <= d3_last_q;
  end

  // Stage x2: the interpolated tone
  logic                     x2_valid_q;
  logic [FIELDS-1:0][11:0]  x2_value_q;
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
      x2_value_q[field] <= x1_sum_q[field] + x1_carry_q[field] + {11'd0, x1_round_q[field]};
    end
    x2_tone_q <= x1_tone_q;
    x2_snr_q  <= x1_snr_q;
    x2_last_q <= x1_last_q;
  end

  logic [383:0] tone_value;

  assign tone_value = x2_value_q;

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
  // reaches only the output registers and the pipeline sees registered state. The report ends
  // a cycle after its last beat is taken, for the same reason.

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

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
      last_sent_q  <= 1'b0;
    end else begin
      last_sent_q <= transfer && out_q.last;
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
    if (check_enable && !reset) begin
      assert (!(tone_emit && !d1_ready));
      assert (!(window_push && window_valid_q[2] && !window_pop));
      assert (!(snr_push && snr_valid_q[1] && !snr_pop));
      assert (!(snr_init && (snr_pending_q != 2'b00)));
      assert (!(phase_q == IDLE && (d1_valid_q || d2_valid_q || d3_valid_q || x1_valid_q
                                    || x2_valid_q || out_valid_q || skid_valid_q)));
    end
  end

endmodule
