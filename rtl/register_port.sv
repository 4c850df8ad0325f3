// Register port and core crossings

module register_port (
  // register clock domain
  input  logic                 reg_clk,
  input  logic                 reg_reset,
  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [5:0]           reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,
  output logic                 reg_irq,

  // core clock domain
  input  logic                 core_clk,
  input  logic                 core_reset,
  input  logic                 check_enable,   // enables the design assertions; no logic reads it
  output logic                 start_pulse,
  output triglav_pkg::format_t start_format,
  output logic                 bist_pulse,

  // core events, one-cycle pulses
  input  logic                 evt_report_done,
  input  logic                 evt_report_dropped,
  input  logic                 evt_start_refused,
  input  logic                 evt_bist_done,
  input  logic                 evt_bist_refused,

  // core status levels
  input  logic                 ingest_armed,
  input  logic                 decode_busy,
  input  logic                 output_busy,
  input  logic                 bist_running,

  // core snapshot values
  input  logic [15:0]          reports_done,
  input  logic [15:0]          reports_dropped,
  input  logic                 bist_done,
  input  logic                 bist_fail,
  input  logic [9:0]           bist_fail_map,
  input  logic [31:0]          avg_snr
);

  import triglav_pkg::*;

  localparam logic [5:0] ADDR_CONTROL      = 6'h00;
  localparam logic [5:0] ADDR_FORMAT       = 6'h01;
  localparam logic [5:0] ADDR_STATUS       = 6'h02;
  localparam logic [5:0] ADDR_EVENTS       = 6'h03;
  localparam logic [5:0] ADDR_IRQ_ENABLE   = 6'h04;
  localparam logic [5:0] ADDR_REPORT_COUNT = 6'h05;
  localparam logic [5:0] ADDR_BIST_RESULT  = 6'h06;
  localparam logic [5:0] ADDR_AVG_SNR      = 6'h07;

  localparam int EVENT_REPORT_DONE    = 0;
  localparam int EVENT_REPORT_DROPPED = 1;
  localparam int EVENT_START_REFUSED  = 2;
  localparam int EVENT_FORMAT_ERROR   = 3;
  localparam int EVENT_BIST_DONE      = 4;
  localparam int EVENT_BIST_REFUSED   = 5;

  localparam int SNAPSHOT_BITS = 76;

  // Register the status levels before they cross
  logic [3:0] core_status_q;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_status_q <= '0;
    end else begin
      core_status_q <= {bist_running, output_busy, decode_busy, ingest_armed};
    end
  end

  // Turn each event pulse into a toggle
  // The register port reset clears the toggles, so that they are known after reset, and the core
  // reset leaves them, so that it can never raise an event on its own. The register port reset
  // reaches the toggles through a synchronizer from the register side's own reset, so a toggle
  // changes only while the register side is already in reset, which holds EVENTS clear. The reset
  // lasts 8 reg_clk and 4 core_clk cycles, longer than the synchronizer and the crossing take.
  logic [4:0] core_event;
  logic [4:0] event_toggle_q;
  logic       event_reset;

  assign core_event = {evt_bist_refused, evt_bist_done, evt_start_refused, evt_report_dropped,
                       evt_report_done};

  sync_bit u_event_reset_sync (
    .clk (core_clk),
    .d   (reg_reset),
    .q   (event_reset)
  );

  always_ff @(posedge core_clk) begin
    if (event_reset) begin
      event_toggle_q <= '0;
    end else begin
      event_toggle_q <= event_toggle_q ^ core_event;
    end
  end

  // Check that the toggles change only with an event or the register port reset
  logic [4:0] event_toggle_last_q;
  logic [4:0] core_event_last_q;
  logic       event_reset_last_q;

  always_ff @(posedge core_clk) begin
    event_toggle_last_q <= event_toggle_q;
    core_event_last_q   <= core_event;
    event_reset_last_q  <= event_reset;
    if (check_enable && !event_reset_last_q) begin
      assert (event_toggle_q == (event_toggle_last_q ^ core_event_last_q));
    end
  end

  // Receive START and BIST_START
  logic start_req;
  logic start_ack;
  logic bist_req;
  logic bist_ack;

  handshake_receiver u_start_receiver (
    .clk   (core_clk),
    .reset (core_reset),
    .req   (start_req),
    .pulse (start_pulse),
    .ack   (start_ack)
  );

  handshake_receiver u_bist_receiver (
    .clk   (core_clk),
    .reset (core_reset),
    .req   (bist_req),
    .pulse (bist_pulse),
    .ack   (bist_ack)
  );

  // Hold a snapshot for the register side
  // The snapshot has no reset, so that a core reset never changes it while the register side
  // may be loading it.
  logic                     snapshot_req_q;
  logic                     snapshot_pulse;
  logic                     snapshot_ack;
  logic [SNAPSHOT_BITS-1:0] snapshot_q;

  handshake_receiver u_snapshot_receiver (
    .clk   (core_clk),
    .reset (core_reset),
    .req   (snapshot_req_q),
    .pulse (snapshot_pulse),
    .ack   (snapshot_ack)
  );

  always_ff @(posedge core_clk) begin
    if (snapshot_pulse) begin
      snapshot_q <= {avg_snr, bist_fail, bist_done, bist_fail_map, reports_dropped, reports_done};
    end
  end

  // Synchronize the core reset and status levels
  logic       core_in_reset;
  logic [3:0] core_status;

  sync_bit u_core_reset_sync (
    .clk (reg_clk),
    .d   (core_reset),
    .q   (core_in_reset)
  );

  for (genvar index = 0; index < 4; index++) begin : g_status_sync
    sync_bit u_sync (
      .clk (reg_clk),
      .d   (core_status_q[index]),
      .q   (core_status[index])
    );
  end

  // Detect event toggles
  logic [4:0] event_toggle;
  logic [4:0] event_toggle_seen_q;
  logic [4:0] core_event_seen;

  for (genvar index = 0; index < 5; index++) begin : g_event_sync
    sync_bit u_sync (
      .clk (reg_clk),
      .d   (event_toggle_q[index]),
      .q   (event_toggle[index])
    );
  end

  always_ff @(posedge reg_clk) begin
    event_toggle_seen_q <= event_toggle;
  end

  // A change seen while the core is in reset is ignored, since the core raises no event in reset.
  assign core_event_seen = (event_toggle ^ event_toggle_seen_q) & {5{~core_in_reset}};

  // Acknowledge each request in the cycle after it is seen
  logic access;
  logic write_access;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req & ~reg_ack;
    end
  end

  assign access       = reg_req & reg_ack;
  assign write_access = access & reg_write;

  // Write the format and segment registers
  format_t    format_q;
  logic       segment_write;
  logic [2:0] segment_index;

  assign segment_write = write_access && reg_addr[5:4] == 2'b01;
  assign segment_index = reg_addr[3:1];

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      format_q <= '0;
    end else begin
      if (write_access && reg_addr == ADDR_FORMAT) begin
        format_q.nc       <= reg_wdata[2:0];
        format_q.ng16     <= reg_wdata[4];
        format_q.codebook <= reg_wdata[9:8];
        format_q.groups   <= reg_wdata[25:16];
      end
      if (segment_write && !reg_addr[0]) begin
        format_q.segments[segment_index].feedback_first <= reg_wdata[12:0];
        format_q.segments[segment_index].groups         <= reg_wdata[25:16];
      end
      if (segment_write && reg_addr[0]) begin
        format_q.segments[segment_index].data_first <= reg_wdata[12:0];
        format_q.segments[segment_index].data_last  <= reg_wdata[28:16];
      end
    end
  end

  // Check the format
  // The check is registered. Accesses take two cycles, so it always covers the last write
  // before a START.
  logic [12:0]        group_total;
  logic               tones_ordered;
  logic               tones_odd;
  logic signed [12:0] data_first;
  logic signed [12:0] data_last;
  logic               format_valid;
  logic               format_valid_q;

  always_comb begin
    group_total   = '0;
    tones_ordered = 1'b1;
    tones_odd     = 1'b0;
    data_first    = '0;
    data_last     = '0;
    for (int segment = 0; segment < 8; segment++) begin
      group_total = group_total + 13'(format_q.segments[segment].groups);
      data_first  = format_q.segments[segment].data_first;
      data_last   = format_q.segments[segment].data_last;
      if (format_q.segments[segment].groups != '0) begin
        if (data_last < data_first) begin
          tones_ordered = 1'b0;
        end
        tones_odd = tones_odd ^ ~(data_last[0] ^ data_first[0]);
      end
    end
  end

  assign format_valid = format_q.nc != 3'd0 && format_q.nc <= 3'd4 &&
                        format_q.groups != 10'd0 && format_q.groups <= 10'd512 &&
                        group_total == 13'(format_q.groups) && tones_ordered && !tones_odd;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      format_valid_q <= 1'b0;
    end else begin
      format_valid_q <= format_valid;
    end
  end

  // Decode CONTROL writes
  logic control_write;
  logic start_write;
  logic bist_write;
  logic start_busy;
  logic bist_busy;
  logic start_launch;
  logic bist_launch;
  logic start_cancelled;
  logic bist_cancelled;

  assign control_write = write_access && reg_addr == ADDR_CONTROL;
  assign start_write   = control_write & reg_wdata[0];
  assign bist_write    = control_write & reg_wdata[1];
  assign start_launch  = start_write & format_valid_q & ~start_busy & ~core_in_reset;
  assign bist_launch   = bist_write & ~bist_busy & ~core_in_reset;

  // Send START and BIST_START to the core
  // A request is dropped when the core goes into reset, and the receiver then waits for it
  // to fall, so a request from before the reset is never taken after it.
  handshake_sender u_start_sender (
    .clk       (reg_clk),
    .reset     (reg_reset),
    .launch    (start_launch),
    .cancel    (core_in_reset),
    .ack       (start_ack),
    .req       (start_req),
    .busy      (start_busy),
    .cancelled (start_cancelled)
  );

  handshake_sender u_bist_sender (
    .clk       (reg_clk),
    .reset     (reg_reset),
    .launch    (bist_launch),
    .cancel    (core_in_reset),
    .ack       (bist_ack),
    .req       (bist_req),
    .busy      (bist_busy),
    .cancelled (bist_cancelled)
  );

  // Hold the format of a START for the core
  // The copy has no reset, so a register reset during a START never tears what the core
  // captures. It changes only at the next START, once the handshake has completed.
  format_t held_format_q;

  always_ff @(posedge reg_clk) begin
    if (start_launch) begin
      held_format_q <= format_q;
    end
  end

  assign start_format = held_format_q;

  // Request snapshots continuously
  // A new request follows as soon as the acknowledge has fallen. The copies read as zero
  // while the core is in reset, and only a snapshot taken after the reset is loaded.
  logic                     snapshot_ack_sync;
  logic                     snapshot_load;
  logic [31:0]              report_count_q;
  logic [11:0]              bist_result_q;
  logic [31:0]              avg_snr_q;

  sync_bit u_snapshot_ack_sync (
    .clk (reg_clk),
    .d   (snapshot_ack),
    .q   (snapshot_ack_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      snapshot_req_q <= 1'b0;
    end else begin
      snapshot_req_q <= ~snapshot_ack_sync & ~core_in_reset;
    end
  end

  assign snapshot_load = snapshot_req_q & snapshot_ack_sync & ~core_in_reset;

  always_ff @(posedge reg_clk) begin
    if (reg_reset || core_in_reset) begin
      report_count_q <= '0;
      bist_result_q  <= '0;
      avg_snr_q      <= '0;
    end else if (snapshot_load) begin
      report_count_q <= snapshot_q[31:0];
      bist_result_q  <= snapshot_q[43:32];
      avg_snr_q      <= snapshot_q[75:44];
    end
  end

  // Set and clear events
  logic [5:0] event_set;
  logic [5:0] event_clear;
  logic [5:0] events_next;
  logic [5:0] events_q;
  logic [5:0] irq_enable_next;
  logic [5:0] irq_enable_q;

  always_comb begin
    event_set = '0;
    event_set[EVENT_REPORT_DONE]    = core_event_seen[0];
    event_set[EVENT_REPORT_DROPPED] = core_event_seen[1];
    event_set[EVENT_START_REFUSED]  = core_event_seen[2] | start_cancelled |
                                      (start_write & format_valid_q & ~start_launch);
    event_set[EVENT_FORMAT_ERROR]   = start_write & ~format_valid_q;
    event_set[EVENT_BIST_DONE]      = core_event_seen[3];
    event_set[EVENT_BIST_REFUSED]   = core_event_seen[4] | bist_cancelled |
                                      (bist_write & ~bist_launch);
  end

  assign event_clear     = (write_access && reg_addr == ADDR_EVENTS) ? reg_wdata[5:0] : '0;
  assign events_next     = (events_q & ~event_clear) | event_set;
  assign irq_enable_next = (write_access && reg_addr == ADDR_IRQ_ENABLE) ? reg_wdata[5:0] :
                                                                          irq_enable_q;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      events_q     <= '0;
      irq_enable_q <= '0;
      reg_irq      <= 1'b0;
    end else begin
      events_q     <= events_next;
      irq_enable_q <= irq_enable_next;
      reg_irq      <= |(events_next & irq_enable_next);
    end
  end

  // Register the read data
  logic [31:0] read_data;
  logic [6:0]  status;
  segment_t    segment;

  assign status  = {core_status, core_in_reset, bist_busy, start_busy};
  assign segment = format_q.segments[segment_index];

  always_comb begin
    read_data = '0;
    case (reg_addr)
      ADDR_FORMAT: begin
        read_data = {6'd0, format_q.groups, 6'd0, format_q.codebook, 3'd0, format_q.ng16, 1'b0,
                     format_q.nc};
      end
      ADDR_STATUS: begin
        read_data = {25'd0, status};
      end
      ADDR_EVENTS: begin
        read_data = {26'd0, events_q};
      end
      ADDR_IRQ_ENABLE: begin
        read_data = {26'd0, irq_enable_q};
      end
      ADDR_REPORT_COUNT: begin
        read_data = report_count_q;
      end
      ADDR_BIST_RESULT: begin
        read_data = {14'd0, bist_result_q[11:10], 6'd0, bist_result_q[9:0]};
      end
      ADDR_AVG_SNR: begin
        read_data = avg_snr_q;
      end
      default: begin
        if (reg_addr[5:4] == 2'b01) begin
          if (reg_addr[0]) begin
            read_data = {3'd0, segment.data_last, 3'd0, segment.data_first};
          end else begin
            read_data = {6'd0, segment.groups, 3'd0, segment.feedback_first};
          end
        end
      end
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (reg_req && !reg_ack) begin
      reg_rdata <= read_data;
    end
  end

endmodule
