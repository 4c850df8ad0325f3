// Memory BIST

module memory_bist (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_mode,

  // start
  input  logic                 bist_pulse,
  output logic                 bist_refused,
  input  logic                 ingest_armed,
  input  logic                 bank_busy,
  input  logic                 decode_busy,
  input  logic                 store_empty,
  input  logic                 output_busy,

  // state and result
  output logic                 bist_select,
  output logic                 bist_running,
  output logic                 evt_bist_done,
  output logic                 result_done,
  output logic                 result_fail,
  output logic [9:0]           result_fail_map,

  // macro ports, report buffer macros 0 to 3 then matrix store macros 0 to 5
  output logic                 bist_ce,
  output logic                 bist_we,
  output logic [7:0]           bist_addr,
  output logic [127:0]         bist_wdata,
  input  logic [9:0][127:0]    bist_rdata
);

  localparam int MACROS = 10;

  // Build the eight data backgrounds
  function automatic logic [7:0][127:0] backgrounds();
    for (int index = 0; index < 8; index++) begin
      for (int bit_index = 0; bit_index < 128; bit_index++) begin
        backgrounds[index][bit_index] = index > 0 && ((bit_index >> (index - 1)) & 1) == 1;
      end
    end
  endfunction

  localparam logic [7:0][127:0] BACKGROUND = backgrounds();

  // Decide on a start
  logic select_q;
  logic block_busy;
  logic accept;

  assign block_busy   = ingest_armed | bank_busy | decode_busy | ~store_empty | output_busy;
  assign bist_refused = bist_pulse & (block_busy | select_q);
  assign accept       = bist_pulse & ~bist_refused;

  // Gate the clock outside a run
  logic done_event_q;
  logic bist_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (select_q | bist_pulse | done_event_q),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (bist_clk)
  );

  // March C- sequencer
  // Elements 0 to 5 are w0, (r0 w1), (r1 w0), (r0 w1), (r1 w0), r0. Elements 3 and 4 count
  // down. In elements 1 to 4 each address takes a read and then a write.
  logic       sequence_q;
  logic [2:0] background_q;
  logic [2:0] element_q;
  logic [7:0] count_q;
  logic       write_phase_q;

  logic       op_write;
  logic       op_polarity;
  logic [7:0] op_addr;
  logic       address_done;
  logic       element_done;

  assign op_write     = element_q == 3'd0 || write_phase_q;
  assign op_polarity  = op_write ? element_q[0] : ~element_q[0];
  assign op_addr      = (element_q == 3'd3 || element_q == 3'd4) ? ~count_q : count_q;
  assign address_done = op_write || element_q == 3'd5;
  assign element_done = address_done && count_q == 8'd255;

  always_ff @(posedge bist_clk) begin
    if (reset) begin
      sequence_q    <= 1'b0;
      background_q  <= 3'd0;
      element_q     <= 3'd0;
      count_q       <= 8'd0;
      write_phase_q <= 1'b0;
    end else if (accept) begin
      sequence_q    <= 1'b1;
      background_q  <= 3'd0;
      element_q     <= 3'd0;
      count_q       <= 8'd0;
      write_phase_q <= 1'b0;
    end else if (sequence_q) begin
      if (!address_done) begin
        write_phase_q <= 1'b1;
      end else begin
        write_phase_q <= 1'b0;
        count_q       <= count_q + 8'd1;
        if (element_done) begin
          if (element_q != 3'd5) begin
            element_q <= element_q + 3'd1;
          end else begin
            element_q <= 3'd0;
            if (background_q != 3'd7) begin
              background_q <= background_q + 3'd1;
            end else begin
              sequence_q <= 1'b0;
            end
          end
        end
      end
    end
  end

  // Issue one operation per cycle
  logic       issue_read_q;
  logic       issue_polarity_q;
  logic [2:0] issue_background_q;

  always_ff @(posedge bist_clk) begin
    if (reset) begin
      bist_ce      <= 1'b0;
      bist_we      <= 1'b0;
      issue_read_q <= 1'b0;
    end else begin
      bist_ce      <= sequence_q;
      bist_we      <= sequence_q & op_write;
      issue_read_q <= sequence_q & ~op_write;
    end
  end

  // Load the operation every cycle, since the macros and the checks ignore it without bist_ce
  always_ff @(posedge bist_clk) begin
    bist_addr          <= op_addr;
    bist_wdata         <= BACKGROUND[background_q] ^ {128{op_polarity}};
    issue_polarity_q   <= op_polarity;
    issue_background_q <= background_q;
  end

  // Follow each read to its data, two cycles after the macro access
  logic [1:0] read_tag_q;
  logic       polarity_tag_q;
  logic [2:0] background_tag_q;

  always_ff @(posedge bist_clk) begin
    if (reset) begin
      read_tag_q <= 2'b00;
    end else begin
      read_tag_q <= {read_tag_q[0], issue_read_q};
    end
  end

  always_ff @(posedge bist_clk) begin
    polarity_tag_q   <= issue_polarity_q;
    background_tag_q <= issue_background_q;
  end

  // Compare every macro against the expected word
  logic [127:0]        expected_q;
  logic [MACROS-1:0]   mismatch;
  logic                check_q;
  logic [MACROS-1:0]   mismatch_q;
  logic [MACROS-1:0]   fail_seen_q;

  // Build the expected word in the tag's second stage, so that the compare starts at a register
  // and not at the polarity tag, which would otherwise drive all 1,280 compare gates
  always_ff @(posedge bist_clk) begin
    expected_q <= BACKGROUND[background_tag_q] ^ {128{polarity_tag_q}};
  end

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      mismatch[macro] = |(bist_rdata[macro] ^ expected_q);
    end
  end

  always_ff @(posedge bist_clk) begin
    if (reset) begin
      check_q <= 1'b0;
    end else begin
      check_q <= read_tag_q[1];
    end
  end

  always_ff @(posedge bist_clk) begin
    mismatch_q <= mismatch;
  end

  always_ff @(posedge bist_clk) begin
    if (reset || accept) begin
      fail_seen_q <= '0;
    end else if (check_q) begin
      fail_seen_q <= fail_seen_q | mismatch_q;
    end
  end

  // Finish once the last read has been checked
  logic finish;

  assign finish = select_q & ~sequence_q & ~bist_ce & ~(|read_tag_q) & ~check_q;

  always_ff @(posedge bist_clk) begin
    if (reset) begin
      select_q        <= 1'b0;
      done_event_q    <= 1'b0;
      result_done     <= 1'b0;
      result_fail     <= 1'b0;
      result_fail_map <= '0;
    end else begin
      done_event_q <= finish;
      if (accept) begin
        select_q        <= 1'b1;
        result_done     <= 1'b0;
        result_fail     <= 1'b0;
        result_fail_map <= '0;
      end else if (finish) begin
        select_q        <= 1'b0;
        result_done     <= 1'b1;
        result_fail     <= |fail_seen_q;
        result_fail_map <= fail_seen_q;
      end
    end
  end

  assign bist_select   = select_q;
  assign bist_running  = select_q;
  assign evt_bist_done = done_event_q;

endmodule
