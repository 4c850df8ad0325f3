// Report ingest

module report_ingest (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 check_enable,   // enables the design assertions; no logic reads it
  input  logic                 bist_running,

  // report stream
  input  logic [127:0]         rpt_data,
  input  logic                 rpt_valid,
  input  logic                 rpt_last,
  output logic                 rpt_ready,

  // start from the register port
  input  logic                 start_pulse,
  input  triglav_pkg::format_t start_format,
  output logic                 start_refused,

  // report buffer
  input  logic                 fill_bank,
  input  logic                 bank_free,
  output logic                 fill_start,
  output triglav_pkg::format_t fill_format,
  output logic                 fill_wr_en,
  output logic [8:0]           fill_wr_addr,
  output logic [127:0]         fill_wr_data,
  output logic                 fill_done,
  output logic                 fill_drop,

  // status and events
  output logic                 ingest_armed,
  output logic                 evt_report_dropped,
  output logic [31:0]          avg_snr
);

  import triglav_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    SIZE,
    WAIT,
    RECEIVE,
    DISCARD
  } phase_t;

  phase_t phase_q;
  phase_t phase_d;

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

  // Accept or refuse a start
  logic armed_q;
  logic start_accept;

  assign start_refused = start_pulse & (armed_q | bist_running);
  assign start_accept  = start_pulse & ~armed_q & ~bist_running;

  format_t format_q;

  always_ff @(posedge clk) begin
    if (start_accept) begin
      format_q <= start_format;
    end
  end

  assign fill_format = format_q;

  // Size the report
  // The last beat index is (L - 1) / 128, where L is the report length in bits.
  logic [1:0]  size_step_q;
  logic [6:0]  group_bits_q;
  logic [15:0] group_total_q;
  logic [8:0]  last_beat_q;

  always_ff @(posedge clk) begin
    if (phase_q == SIZE) begin
      case (size_step_q)
        2'd0: begin
          group_bits_q <= angle_bits(format_q.nc, format_q.codebook)
                          + (format_q.codebook[1] ? {2'b00, format_q.nc, 2'b00} : 7'd0);
        end
        2'd1: begin
          group_total_q <= {6'd0, format_q.groups} * {9'd0, group_bits_q};
        end
        default: begin
          last_beat_q <= 9'((group_total_q + {10'd0, format_q.nc, 3'b000} - 16'd1) >> 7);
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset || phase_q != SIZE) begin
      size_step_q <= 2'd0;
    end else begin
      size_step_q <= size_step_q + 2'd1;
    end
  end

  // Count beats
  logic       beat;
  logic [8:0] count_q;
  logic       at_last_q;

  assign beat = rpt_valid & rpt_ready;

  always_ff @(posedge clk) begin
    if (phase_q == WAIT) begin
      count_q   <= 9'd0;
      at_last_q <= last_beat_q == 9'd0;
    end else if (beat && phase_q == RECEIVE) begin
      count_q   <= count_q + 9'd1;
      at_last_q <= count_q + 9'd1 == last_beat_q;
    end
  end

  // Step through the report
  always_comb begin
    phase_d = phase_q;
    case (phase_q)
      IDLE: begin
        if (start_accept) begin
          phase_d = SIZE;
        end
      end
      SIZE: begin
        if (size_step_q == 2'd2) begin
          phase_d = WAIT;
        end
      end
      WAIT: begin
        if (bank_free) begin
          phase_d = RECEIVE;
        end
      end
      RECEIVE: begin
        if (beat && rpt_last) begin
          phase_d = IDLE;
        end else if (beat && at_last_q) begin
          phase_d = DISCARD;
        end
      end
      DISCARD: begin
        if (beat && rpt_last) begin
          phase_d = IDLE;
        end
      end
      default: begin
        phase_d = IDLE;
      end
    endcase
  end

  logic close_good;
  logic close_bad;

  assign close_good = phase_q == RECEIVE && beat && rpt_last && at_last_q;
  assign close_bad  = (phase_q == RECEIVE && beat && rpt_last && !at_last_q)
                    || (phase_q == DISCARD && beat && rpt_last);

  logic fill_start_q;
  logic fill_done_q;
  logic fill_drop_q;
  logic ready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q      <= IDLE;
      armed_q      <= 1'b0;
      ready_q      <= 1'b0;
      fill_start_q <= 1'b0;
      fill_done_q  <= 1'b0;
      fill_drop_q  <= 1'b0;
    end else begin
      phase_q      <= phase_d;
      armed_q      <= phase_d != IDLE;
      ready_q      <= (phase_d == RECEIVE || phase_d == DISCARD) && !bist_running;
      fill_start_q <= phase_q == WAIT && bank_free;
      fill_done_q  <= close_good;
      fill_drop_q  <= close_bad;
    end
  end

  assign rpt_ready          = ready_q;
  assign ingest_armed       = armed_q;
  assign fill_start         = fill_start_q;
  assign fill_done          = fill_done_q;
  assign fill_drop          = fill_drop_q;
  assign evt_report_dropped = fill_drop_q;

  // Write beats into the bank
  logic         write_q;
  logic [8:0]   write_addr_q;
  logic [127:0] write_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= 1'b0;
    end else begin
      write_q <= beat && phase_q == RECEIVE;
    end
  end

  // Capture every cycle to keep rpt_valid off the data enables
  always_ff @(posedge clk) begin
    write_addr_q <= count_q;
    write_data_q <= rpt_data;
  end

  assign fill_wr_en   = write_q;
  assign fill_wr_addr = write_addr_q;
  assign fill_wr_data = write_data_q;

  // Keep the average SNR of the last intact report
  // Bytes of streams above Nc are cleared at the first beat.
  logic [31:0] first_snr_q;
  logic [31:0] avg_snr_q;
  logic [31:0] stream_mask;

  always_comb begin
    case (format_q.nc)
      3'd1:    stream_mask = 32'h0000_00ff;
      3'd2:    stream_mask = 32'h0000_ffff;
      3'd3:    stream_mask = 32'h00ff_ffff;
      default: stream_mask = 32'hffff_ffff;
    endcase
  end

  always_ff @(posedge clk) begin
    if (beat && phase_q == RECEIVE && count_q == 9'd0) begin
      first_snr_q <= rpt_data[31:0] & stream_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      avg_snr_q <= 32'd0;
    end else if (fill_done_q) begin
      avg_snr_q <= first_snr_q;
    end
  end

  assign avg_snr = avg_snr_q;

  // Check that the claimed bank stays the fill bank until the report closes
  logic claimed_bank_q;

  always_ff @(posedge clk) begin
    if (fill_start_q) begin
      claimed_bank_q <= fill_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (check_enable && !reset) begin
      assert (!(fill_start_q && !bank_free));
      assert (!((write_q || fill_done_q || fill_drop_q) && fill_bank != claimed_bank_q));
    end
  end

endmodule
