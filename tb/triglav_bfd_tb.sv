// Triglav-BFD testbench

`timescale 1ns / 1ps

module triglav_bfd_tb;

  // case tables
  localparam int MAX_REPORTS = 64;
  localparam int MAX_BEATS   = 16384;
  localparam int MAX_OUTPUTS = 65536;
  localparam int LANES       = 2;

  // register map
  localparam logic [5:0] CONTROL      = 6'h00;
  localparam logic [5:0] FORMAT       = 6'h01;
  localparam logic [5:0] STATUS       = 6'h02;
  localparam logic [5:0] EVENTS       = 6'h03;
  localparam logic [5:0] IRQ_ENABLE   = 6'h04;
  localparam logic [5:0] REPORT_COUNT = 6'h05;
  localparam logic [5:0] BIST_RESULT  = 6'h06;
  localparam logic [5:0] AVG_SNR      = 6'h07;
  localparam logic [5:0] SEGMENT_BASE = 6'h10;

  localparam logic [31:0] START      = 32'h1;
  localparam logic [31:0] BIST_START = 32'h2;

  // STATUS bits
  localparam logic [31:0] START_PENDING = 32'h01;
  localparam logic [31:0] BIST_PENDING  = 32'h02;
  localparam logic [31:0] CORE_RESET    = 32'h04;
  localparam logic [31:0] INGEST_ARMED  = 32'h08;
  localparam logic [31:0] DECODE_BUSY   = 32'h10;
  localparam logic [31:0] OUTPUT_BUSY   = 32'h20;
  localparam logic [31:0] BIST_RUNNING  = 32'h40;

  // EVENTS bits
  localparam logic [31:0] REPORT_DONE    = 32'h01;
  localparam logic [31:0] REPORT_DROPPED = 32'h02;
  localparam logic [31:0] START_REFUSED  = 32'h04;
  localparam logic [31:0] FORMAT_ERROR   = 32'h08;
  localparam logic [31:0] BIST_DONE      = 32'h10;
  localparam logic [31:0] BIST_REFUSED   = 32'h20;

  // writable bits
  localparam logic [31:0] FORMAT_MASK   = 32'h03FF_0317;
  localparam logic [31:0] FEEDBACK_MASK = 32'h03FF_1FFF;
  localparam logic [31:0] DATA_MASK     = 32'h1FFF_1FFF;
  localparam logic [31:0] EVENTS_MASK   = 32'h0000_003F;

  // ready policies of the matrix stream
  localparam int READY_HIGH       = 0;
  localparam int READY_LOW        = 1;
  localparam int READY_RANDOM     = 2;
  localparam int READY_STOP_PAIR  = 3;
  localparam int READY_STOP_LAST  = 4;

  localparam realtime SKEW        = 0.1;
  localparam realtime REG_PERIOD  = 4.0;
  localparam realtime SCAN_PERIOD = 5.0;
  localparam realtime RESET_MIN   = 40.0;

  localparam int BIST_OPERATIONS = 8 * 10 * 256;

  // the plan's throughput target for back-to-back 4x4 MU reports at Ng = 4
  localparam real TARGET_CYCLES_PER_GROUP = 18.0;

  // ports
  logic         core_clk    = 1'b0;
  logic         core_rst_n  = 1'b0;
  logic [127:0] rpt_data    = '0;
  logic         rpt_valid   = 1'b0;
  logic         rpt_last    = 1'b0;
  logic         rpt_ready;
  logic [255:0] mtx_data;
  logic [12:0]  mtx_index;
  logic [1:0]   mtx_beat;
  logic [15:0]  mtx_snr;
  logic         mtx_last;
  logic         mtx_valid;
  logic         mtx_ready   = 1'b0;
  logic         reg_clk     = 1'b0;
  logic         reg_rst_n   = 1'b0;
  logic         reg_req     = 1'b0;
  logic         reg_write   = 1'b0;
  logic [5:0]   reg_addr    = '0;
  logic [31:0]  reg_wdata   = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
  logic         test_mode   = 1'b0;
  logic         scan_enable = 1'b0;
  logic         scan_clk0   = 1'b0;
  logic         scan_clk1   = 1'b0;
  logic         scan_clk2   = 1'b0;
  logic         scan_clk3   = 1'b0;
  logic [15:0]  scan_in     = '0;
  logic [15:0]  scan_out;

  triglav_bfd dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rpt_data    (rpt_data),
    .rpt_valid   (rpt_valid),
    .rpt_last    (rpt_last),
    .rpt_ready   (rpt_ready),
    .mtx_data    (mtx_data),
    .mtx_index   (mtx_index),
    .mtx_beat    (mtx_beat),
    .mtx_snr     (mtx_snr),
    .mtx_last    (mtx_last),
    .mtx_valid   (mtx_valid),
    .mtx_ready   (mtx_ready),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_irq     (reg_irq),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .scan_clk0   (scan_clk0),
    .scan_clk1   (scan_clk1),
    .scan_clk2   (scan_clk2),
    .scan_clk3   (scan_clk3),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run settings
  string   test_name   = "workload";
  string   case_name   = "";
  string   then_case   = "";
  int      seed        = 1;
  real     core_period = 1.0416;
  realtime watchdog_ns = 100000.0;
  bit      setup_done  = 1'b0;
  bit      failed      = 1'b0;
  bit      monitors_on = 1'b0;

  // case tables
  logic [31:0]  summary       [0:7];
  logic [31:0]  regs_words    [0:17*MAX_REPORTS-1];
  logic [31:0]  info_words    [0:2*MAX_REPORTS-1];
  logic [127:0] beat_words    [0:MAX_BEATS-1];
  logic [287:0] expect_words  [0:MAX_OUTPUTS-1];
  logic [31:0]  group_words   [0:MAX_OUTPUTS-1];
  int           report_total  = 0;
  int           beat_first    [0:MAX_REPORTS-1];
  int           beat_count    [0:MAX_REPORTS-1];
  int           output_first  [0:MAX_REPORTS-1];
  int           output_count  [0:MAX_REPORTS-1];
  bit           malformed     [0:MAX_REPORTS-1];
  int           first_report  = 0;
  int           report_span   = 0;

  // clock state
  bit      core_clock_on  = 1'b1;
  bit      reg_clock_on   = 1'b1;
  realtime reg_phase      = 0.0;
  longint  core_cycles    = 0;
  longint  reg_cycles     = 0;
  int      core_low_edges = 0;
  int      core_high_edges = 0;
  int      core_last_low_run = 0;
  int      reg_low_edges  = 0;
  int      reg_high_edges = 0;

  // random numbers, own generator so that every simulator draws the same sequence
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic logic [127:0] random_beat();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // time between two edges, away from both
  function automatic realtime random_offset(input realtime period);
    return SKEW + (period - 2.0 * SKEW) * real'(random_word() % 1000) / 1000.0;
  endfunction

  // failure and progress messages
  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  task automatic note(input string text);
    if (!failed)
      $display("[%0.3f ns] %s", $realtime, text);
  endtask

  // format of a case report
  function automatic logic [31:0] format_of(input int report);
    return regs_words[17 * report];
  endfunction

  function automatic int groups_of(input int report);
    return int'(regs_words[17 * report][25:16]);
  endfunction

  function automatic logic [31:0] avg_snr_of(input int report);
    logic [31:0] value;
    int          streams;
    value   = '0;
    streams = int'(regs_words[17 * report][2:0]);
    for (int stream = 0; stream < streams && stream < 4; stream++)
      value[8*stream +: 8] = beat_words[beat_first[report]][8*stream +: 8];
    return value;
  endfunction

  // Clocks

  initial begin : core_clock
    wait (setup_done);
    forever begin
      #(core_period / 2.0);
      if (core_clk)
        core_clk = 1'b0;
      else if (core_clock_on)
        core_clk = 1'b1;
    end
  end

  initial begin : register_clock
    wait (setup_done);
    #(reg_phase);
    forever begin
      #(REG_PERIOD / 2.0);
      if (reg_clk)
        reg_clk = 1'b0;
      else if (reg_clock_on)
        reg_clk = 1'b1;
    end
  end

  // Case files

  task automatic load_table(input string name);
    string path;
    int    handle;
    path   = $sformatf("tests/cases/%s/%s", case_name, name);
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s cannot be read", path));
      return;
    end
    $fclose(handle);
    case (name)
      "summary.hex":      $readmemh(path, summary);
      "regs.hex":         $readmemh(path, regs_words);
      "info.hex":         $readmemh(path, info_words);
      "beats.hex":        $readmemh(path, beat_words);
      "expect.hex":       $readmemh(path, expect_words);
      "expect_group.hex": $readmemh(path, group_words);
      default:            fail($sformatf("unknown case table %s", name));
    endcase
  endtask

  task automatic load_case();
    int beats;
    int outputs;
    foreach (summary[index])
      summary[index] = '0;
    load_table("summary.hex");
    if (failed)
      return;
    report_total = int'(summary[0]);
    if (report_total < 1 || report_total > MAX_REPORTS) begin
      fail($sformatf("case %s has %0d reports, the bench holds 1 to %0d", case_name, report_total,
                     MAX_REPORTS));
      return;
    end
    if (summary[1] > MAX_BEATS || summary[2] > MAX_OUTPUTS) begin
      fail($sformatf("case %s has %0d beats and %0d output beats, the bench holds %0d and %0d",
                     case_name, summary[1], summary[2], MAX_BEATS, MAX_OUTPUTS));
      return;
    end
    load_table("regs.hex");
    load_table("info.hex");
    load_table("beats.hex");
    load_table("expect.hex");
    load_table("expect_group.hex");
    if (failed)
      return;

    // index the reports
    beats   = 0;
    outputs = 0;
    for (int report = 0; report < report_total; report++) begin
      beat_first[report]   = beats;
      beat_count[report]   = int'(info_words[2*report]);
      malformed[report]    = info_words[2*report + 1][0];
      output_first[report] = outputs;
      output_count[report] = int'(info_words[2*report + 1][31:16]);
      if (beat_count[report] < 1)
        fail($sformatf("case %s report %0d has no beats", case_name, report));
      if (malformed[report] && output_count[report] != 0)
        fail($sformatf("case %s report %0d is malformed but has output", case_name, report));
      beats   += beat_count[report];
      outputs += output_count[report];
    end
    if (beats != int'(summary[1]) || outputs != int'(summary[2]))
      fail($sformatf("case %s: info.hex gives %0d beats and %0d outputs, summary.hex %0d and %0d",
                     case_name, beats, outputs, summary[1], summary[2]));
    note($sformatf("case %s: %0d reports, %0d beats in, %0d beats out", case_name, report_total,
                   beats, outputs));
  endtask

  // Monitors

  // expected output
  int      expect_queue[$];
  int      current_report  = -1;
  int      current_beat    = 0;
  longint  outputs_seen    = 0;
  longint  rpt_transfers   = 0;
  bit      rpt_first_next  = 1'b1;
  realtime rpt_first_time  = 0.0;
  longint  rpt_last_cycle  = 0;
  bit      ingest_allowed  = 1'b0;
  bit      bist_quiet      = 1'b0;
  bit      hold_previous_valid = 1'b0;
  bit      hold_previous_ready = 1'b0;
  logic [287:0] hold_previous_beat = '0;
  logic [287:0] matrix_beat;

  // group timing for the throughput figure
  longint  group_cycle[$];
  realtime group_time[$];
  bit      group_is_last[$];
  int      group_report_last = -1;
  int      group_last        = -1;

  // report timing
  longint  report_first_cycle [0:MAX_REPORTS-1];
  longint  report_last_cycle  [0:MAX_REPORTS-1];

  function automatic string beat_fields(input logic [287:0] beat);
    return $sformatf("last %0d snr %04h index %0d beat %0d data %064h", beat[287], beat[286:271],
                     $signed(beat[270:258]), beat[257:256], beat[255:0]);
  endfunction

  // names the fields that differ, and the 24-bit element slots of mtx_data
  function automatic string beat_differences(input logic [287:0] expected, input logic [287:0] got);
    string text;
    text = "";
    if (expected[287] !== got[287])
      text = {text, " mtx_last"};
    if (expected[286:271] !== got[286:271])
      text = {text, " mtx_snr"};
    if (expected[270:258] !== got[270:258])
      text = {text, " mtx_index"};
    if (expected[257:256] !== got[257:256])
      text = {text, " mtx_beat"};
    for (int slot = 0; slot < 11; slot++) begin
      int low;
      int high;
      low  = 24 * slot;
      high = slot == 10 ? 255 : low + 23;
      if ((expected[255:0] ^ got[255:0]) >> low & ((256'h1 << (high - low + 1)) - 1))
        text = {text, $sformatf(" mtx_data[%0d:%0d]", high, low)};
    end
    return text;
  endfunction

  task automatic check_matrix_beat();
    int          index;
    logic [31:0] group;
    matrix_beat = {mtx_last, mtx_snr, mtx_index, mtx_beat, mtx_data};
    if (current_report < 0 || current_beat >= output_count[current_report]) begin
      if (expect_queue.size() == 0) begin
        fail($sformatf("unexpected matrix beat, no report is due: got %s", beat_fields(matrix_beat)));
        return;
      end
      current_report = expect_queue.pop_front();
      current_beat   = 0;
      report_first_cycle[current_report] = core_cycles;
    end
    index = output_first[current_report] + current_beat;
    if (matrix_beat !== expect_words[index]) begin
      fail($sformatf("matrix beat %0d of report %0d (case beat %0d, group %0d) differs in%s\n  expected %s\n  got      %s",
                     current_beat, current_report, index, group_words[index][9:0],
                     beat_differences(expect_words[index], matrix_beat),
                     beat_fields(expect_words[index]), beat_fields(matrix_beat)));
      return;
    end

    // first beat of each group
    group = group_words[index];
    if (int'(group[25:16]) != current_report) begin
      fail($sformatf("expect_group.hex gives report %0d for beat %0d of report %0d", group[25:16],
                     current_beat, current_report));
      return;
    end
    if (current_report != group_report_last || int'(group[9:0]) != group_last) begin
      group_report_last = current_report;
      group_last        = int'(group[9:0]);
      group_cycle.push_back(core_cycles);
      group_time.push_back($realtime);
      group_is_last.push_back(group_last == groups_of(current_report) - 1);
    end

    current_beat++;
    outputs_seen++;
    if (current_beat == output_count[current_report]) begin
      report_last_cycle[current_report] = core_cycles;
      note($sformatf("report %0d: %0d output beats checked", current_report, current_beat));
    end
  endtask

  task automatic drop_expected();
    expect_queue.delete();
    current_report    = -1;
    current_beat      = 0;
    group_report_last = -1;
    group_last        = -1;
  endtask

  function automatic bit outputs_done();
    return expect_queue.size() == 0 &&
           (current_report < 0 || current_beat >= output_count[current_report]);
  endfunction

  always @(posedge core_clk) begin
    core_cycles = core_cycles + 1;

    // reset pin history
    if (!core_rst_n) begin
      core_low_edges  = core_low_edges + 1;
      core_high_edges = 0;
    end else begin
      if (core_low_edges > 0)
        core_last_low_run = core_low_edges;
      core_low_edges  = 0;
      core_high_edges = core_high_edges + 1;
    end

    if (monitors_on && !failed) begin
      // core reset quiets both streams
      if (core_low_edges >= 6) begin
        ingest_allowed = 1'b0;
        if (rpt_ready || mtx_valid)
          fail($sformatf("rpt_ready %0d mtx_valid %0d during core reset, expected both low",
                         rpt_ready, mtx_valid));
      end
      if (core_high_edges >= 1 && core_high_edges <= 2 && core_last_low_run >= 6 &&
          (rpt_ready || mtx_valid))
        fail($sformatf("rpt_ready %0d mtx_valid %0d in cycle %0d after core reset, expected both low",
                       rpt_ready, mtx_valid, core_high_edges));

      // memory BIST quiets both streams
      if (bist_quiet && (rpt_ready || mtx_valid))
        fail($sformatf("rpt_ready %0d mtx_valid %0d while the BIST runs, expected both low",
                       rpt_ready, mtx_valid));

      // report stream
      if (rpt_valid && rpt_ready) begin
        rpt_transfers = rpt_transfers + 1;
        if (!ingest_allowed)
          fail($sformatf("report beat accepted while ingest was not armed (rpt_last %0d data %032h)",
                         rpt_last, rpt_data));
        if (rpt_first_next)
          rpt_first_time = $realtime;
        rpt_first_next = rpt_last;
        if (rpt_last) begin
          ingest_allowed = 1'b0;
          rpt_last_cycle = core_cycles;
        end
      end

      // matrix stream holds while stalled
      if (core_rst_n && core_high_edges >= 2 && hold_previous_valid && !hold_previous_ready) begin
        if (!mtx_valid)
          fail("mtx_valid fell while mtx_ready was low");
        else if ({mtx_last, mtx_snr, mtx_index, mtx_beat, mtx_data} !== hold_previous_beat)
          fail($sformatf("matrix outputs changed while mtx_ready was low\n  before %s\n  after  %s",
                         beat_fields(hold_previous_beat),
                         beat_fields({mtx_last, mtx_snr, mtx_index, mtx_beat, mtx_data})));
      end

      if (mtx_valid && mtx_ready && !failed)
        check_matrix_beat();

      if (!test_mode && scan_out !== 16'h0000)
        fail($sformatf("scan_out %04h while test_mode is 0, expected 0", scan_out));
    end
    hold_previous_valid = mtx_valid;
    hold_previous_ready = mtx_ready;
    hold_previous_beat  = {mtx_last, mtx_snr, mtx_index, mtx_beat, mtx_data};
  end

  // register port protocol
  bit          reg_ack_previous     = 1'b0;
  logic [31:0] irq_enable_shadow    = '0;
  int          irq_enable_zero_edges = 0;

  always @(posedge reg_clk) begin
    reg_cycles = reg_cycles + 1;
    if (!reg_rst_n) begin
      reg_low_edges  = reg_low_edges + 1;
      reg_high_edges = 0;
      if (reg_low_edges >= 6)
        irq_enable_shadow = '0;
    end else begin
      reg_low_edges  = 0;
      reg_high_edges = reg_high_edges + 1;
    end
    if (irq_enable_shadow == 0)
      irq_enable_zero_edges = irq_enable_zero_edges + 1;
    else
      irq_enable_zero_edges = 0;

    if (monitors_on && !failed) begin
      if (reg_low_edges >= 6 && (reg_ack || reg_irq))
        fail($sformatf("reg_ack %0d reg_irq %0d during register port reset, expected both low",
                       reg_ack, reg_irq));
      if (reg_ack && !reg_req && reg_rst_n)
        fail("reg_ack high without a request");
      if (reg_ack && reg_ack_previous)
        fail("reg_ack high in two cycles in a row");
      if (reg_irq && irq_enable_zero_edges >= 3)
        fail("reg_irq high while IRQ_ENABLE is zero");
    end
    reg_ack_previous = reg_ack;
  end

  // Register port

  // True at the time of a rising edge of reg_clk, which falls on whole picoseconds. The time is
  // read into a real first, because Verilator takes $realtime in a cast as whole nanoseconds.
  function automatic bit reg_edge_now();
    realtime now;
    longint  now_ps;
    longint  first_ps;
    now      = $realtime;
    now_ps   = longint'(now * 1000.0);
    first_ps = longint'((reg_phase + REG_PERIOD / 2.0) * 1000.0);
    return now_ps >= first_ps && (now_ps - first_ps) % longint'(REG_PERIOD * 1000.0) == 0;
  endfunction

  // One process makes every register access, so that each call below stays small.
  localparam int AGENT_ACCESS = 0;
  localparam int AGENT_FORMAT = 1;
  localparam int AGENT_POLL   = 2;

  bit          agent_request  = 1'b0;
  int          agent_command  = AGENT_ACCESS;
  bit          agent_write    = 1'b0;
  logic [5:0]  agent_address  = '0;
  logic [31:0] agent_data     = '0;
  logic [31:0] agent_mask     = '0;
  logic [31:0] agent_expected = '0;
  int          agent_reads    = 1;
  string       agent_what     = "";
  bit          agent_lossy    = 1'b0;
  int          format_loaded  = -1;
  bit          spread_segments = 1'b0;
  logic [31:0] agent_result   = '0;
  logic [31:0] agent_words [0:16];

  task automatic bus_cycle(input bit write, input logic [5:0] address, input logic [31:0] data,
                           output logic [31:0] read_data);
    int edges;
    bit strict;

    // raise the request between edges
    if (reg_edge_now())
      #(SKEW);
    strict    = reg_rst_n && reg_high_edges >= 8;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = write ? data : random_word();

    // wait for the acknowledge
    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
      if (strict && edges == 1 && reg_ack)
        fail($sformatf("reg_ack in the first cycle of an access to %02h, expected in the second",
                       address));
    end while (!reg_ack && edges < 16 && !failed && !(agent_lossy && !reg_rst_n));
    if (agent_lossy && !reg_rst_n && !reg_ack)
      note($sformatf("access to %02h cut by the register port reset", address));
    else if (!reg_ack)
      fail($sformatf("no reg_ack for the %s of %02h", write ? "write" : "read", address));
    else if (strict && edges != 2)
      fail($sformatf("reg_ack for %02h in cycle %0d of the access, expected cycle 2", address,
                     edges));
    read_data = reg_rdata;
    #(SKEW);
    reg_req = 1'b0;
    if (write && address == IRQ_ENABLE)
      irq_enable_shadow = data & EVENTS_MASK;
  endtask

  initial begin : register_agent
    logic [31:0] value;
    int          count;
    forever begin
      wait (agent_request);
      case (agent_command)
        AGENT_FORMAT: begin
          bus_cycle(1'b1, FORMAT, agent_words[0], value);
          for (int index = 0; index < 16; index++)
            bus_cycle(1'b1, SEGMENT_BASE + 6'(index), agent_words[index + 1], value);
        end
        AGENT_POLL: begin
          count = 0;
          do begin
            bus_cycle(1'b0, agent_address, '0, value);
            count++;
          end while ((value & agent_mask) !== agent_expected && count < agent_reads && !failed);
          if ((value & agent_mask) !== agent_expected) begin
            if (agent_reads == 1 && agent_mask == 32'hFFFF_FFFF)
              fail($sformatf("%s: register %02h expected %08h got %08h", agent_what,
                             agent_address, agent_expected, value));
            else
              fail($sformatf("%s: register %02h masked by %08h expected %08h, got %08h after %0d reads",
                             agent_what, agent_address, agent_mask, agent_expected, value, count));
          end
          agent_result = value;
        end
        default: begin
          bus_cycle(agent_write, agent_address, agent_data, value);
          agent_result = value;
          if (agent_write && (agent_address == FORMAT || agent_address >= SEGMENT_BASE))
            format_loaded = -1;
        end
      endcase
      agent_request = 1'b0;
    end
  end

  task automatic agent_run(input int command);
    agent_command = command;
    agent_request = 1'b1;
    wait (!agent_request);
  endtask

  task automatic reg_write_word(input logic [5:0] address, input logic [31:0] data);
    agent_write   = 1'b1;
    agent_address = address;
    agent_data    = data;
    agent_run(AGENT_ACCESS);
  endtask

  task automatic reg_read_word(input logic [5:0] address, output logic [31:0] data);
    agent_write   = 1'b0;
    agent_address = address;
    agent_run(AGENT_ACCESS);
    data = agent_result;
  endtask

  // read until (value & mask) == expected
  task automatic poll_reg(input logic [5:0] address, input logic [31:0] mask,
                          input logic [31:0] expected, input int reads, input string what,
                          output logic [31:0] value);
    agent_address  = address;
    agent_mask     = mask;
    agent_expected = expected;
    agent_reads    = reads;
    agent_what     = what;
    agent_run(AGENT_POLL);
    value = agent_result;
  endtask

  task automatic wait_reg(input logic [5:0] address, input logic [31:0] mask,
                          input logic [31:0] expected, input int reads, input string what);
    agent_address  = address;
    agent_mask     = mask;
    agent_expected = expected;
    agent_reads    = reads;
    agent_what     = what;
    agent_command  = AGENT_POLL;
    agent_request  = 1'b1;
    wait (!agent_request);
  endtask

  task automatic check_reg(input logic [5:0] address, input logic [31:0] expected, input string what);
    agent_address  = address;
    agent_mask     = 32'hFFFF_FFFF;
    agent_expected = expected;
    agent_reads    = 1;
    agent_what     = what;
    agent_command  = AGENT_POLL;
    agent_request  = 1'b1;
    wait (!agent_request);
  endtask

  task automatic wait_reg_cycles(input int cycles);
    repeat (cycles) @(posedge reg_clk);
    #(SKEW);
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #(SKEW);
  endtask

  task automatic write_format_words(input logic [31:0] words [0:16]);
    agent_words = words;
    agent_run(AGENT_FORMAT);
    format_loaded = -1;
  endtask

  // The used segments can be spread over the eight register pairs in their order, with the
  // unused pairs holding any tones, which must not change the output.
  task automatic write_format(input int report);
    int used [$];
    int slots[$];
    int slot;
    if (format_loaded == report && !spread_segments)
      return;
    for (int index = 0; index < 17; index++)
      agent_words[index] = regs_words[17*report + index];
    if (spread_segments) begin
      for (int segment = 0; segment < 8; segment++)
        if (agent_words[1 + 2*segment][25:16] != 0)
          used.push_back(segment);
      for (int segment = 0; segment < 8; segment++)
        slots.push_back(segment);
      while (slots.size() > used.size())
        slots.delete(random_range(0, slots.size() - 1));
      for (int segment = 0; segment < 8; segment++) begin
        agent_words[1 + 2*segment] = random_word() & 32'h0000_1FFF;
        agent_words[2 + 2*segment] = random_word() & DATA_MASK;
      end
      foreach (used[index]) begin
        slot = slots[index];
        agent_words[1 + 2*slot] = regs_words[17*report + 1 + 2*used[index]];
        agent_words[2 + 2*slot] = regs_words[17*report + 2 + 2*used[index]];
      end
    end
    agent_run(AGENT_FORMAT);
    format_loaded = spread_segments ? -1 : report;
  endtask

  // Report stream

  int      sender_queue[$];
  bit      sender_busy       = 1'b0;
  bit      sender_presenting = 1'b0;
  bit      sender_flush      = 1'b0;
  bit      idle_valid        = 1'b0;
  int      sender_report     = 0;
  int      sender_index      = 0;
  int      sender_gap_percent = 0;
  int      sender_last_delay  = 0;
  int      sender_hold_left   = 0;
  bit      report_streamed [0:MAX_REPORTS-1];
  logic [127:0] idle_beat    = '0;

  initial begin : report_sender
    wait (setup_done);
    forever begin
      @(posedge core_clk);

      // beat taken at this edge
      if (rpt_valid && rpt_ready && sender_presenting) begin
        sender_presenting = 1'b0;
        sender_index++;
        if (sender_index == beat_count[sender_report]) begin
          sender_busy = 1'b0;
          report_streamed[sender_report] = 1'b1;
        end else if (sender_index == beat_count[sender_report] - 1) begin
          sender_hold_left = sender_last_delay;
        end
      end
      #(SKEW);

      if (sender_flush) begin
        sender_queue.delete();
        sender_busy       = 1'b0;
        sender_presenting = 1'b0;
        sender_hold_left  = 0;
        sender_flush      = 1'b0;
      end
      if (!sender_busy && sender_queue.size() > 0) begin
        sender_report = sender_queue.pop_front();
        sender_index  = 0;
        sender_busy   = 1'b1;
      end

      // present the next beat, hold a waiting one
      if (sender_presenting) begin
      end else if (sender_busy && sender_hold_left > 0) begin
        sender_hold_left--;
        rpt_valid = 1'b0;
        rpt_last  = 1'b0;
        rpt_data  = random_beat();
      end else if (sender_busy && random_range(0, 99) >= sender_gap_percent) begin
        rpt_valid         = 1'b1;
        rpt_data          = beat_words[beat_first[sender_report] + sender_index];
        rpt_last          = sender_index == beat_count[sender_report] - 1;
        sender_presenting = 1'b1;
      end else if (!sender_busy && idle_valid) begin
        if (!rpt_valid)
          idle_beat = random_beat();
        rpt_valid = 1'b1;
        rpt_data  = idle_beat;
        rpt_last  = 1'b1;
      end else begin
        rpt_valid = 1'b0;
        rpt_last  = 1'b0;
        rpt_data  = random_beat();
      end
    end
  end

  task automatic flush_sender();
    sender_flush = 1'b1;
    wait (!sender_flush);
  endtask

  // Matrix stream ready

  int  ready_mode        = READY_HIGH;
  int  ready_burst_left  = 0;
  int  ready_percent     = 100;
  longint ready_stop_after = 0;

  initial begin : ready_driver
    bit took_beat_zero;
    wait (setup_done);
    forever begin
      @(posedge core_clk);
      took_beat_zero = mtx_valid && mtx_ready && mtx_beat == 2'd0;
      #(SKEW);
      case (ready_mode)
        READY_HIGH: mtx_ready = 1'b1;
        READY_LOW:  mtx_ready = 1'b0;
        READY_RANDOM: begin
          if (ready_burst_left == 0) begin
            case (random_range(0, 5))
              0:       ready_percent = 100;
              1:       ready_percent = 90;
              2:       ready_percent = 50;
              3:       ready_percent = 20;
              4:       ready_percent = 0;
              default: ready_percent = 75;
            endcase
            ready_burst_left = ready_percent == 0 ? random_range(1, 150) : random_range(1, 300);
          end
          ready_burst_left--;
          mtx_ready = random_range(0, 99) < ready_percent;
        end
        READY_STOP_PAIR: begin
          // stop right after beat 0 of a pair, so the pair is left half sent
          if (took_beat_zero && outputs_seen >= ready_stop_after) begin
            mtx_ready  = 1'b0;
            ready_mode = READY_LOW;
          end else begin
            mtx_ready = 1'b1;
          end
        end
        READY_STOP_LAST: begin
          // stop in the cycle in which a report's last beat is offered, so that it waits
          if (mtx_valid && mtx_last) begin
            mtx_ready  = 1'b0;
            ready_mode = READY_LOW;
          end else begin
            mtx_ready = 1'b1;
          end
        end
        default: mtx_ready = 1'b1;
      endcase
    end
  end

  task automatic set_ready(input int mode);
    ready_mode = mode;
    wait_core_cycles(2);
  endtask

  // Reports

  int          expected_done    = 0;
  int          expected_dropped = 0;
  logic [31:0] expected_avg_snr = '0;
  int          case_done_base    = 0;
  int          case_dropped_base = 0;

  // CONTROL.START for a report whose format is written; its output becomes due
  task automatic start_report(input int report);
    report_streamed[report] = 1'b0;
    reg_write_word(CONTROL, START);
    ingest_allowed = 1'b1;
    if (output_count[report] > 0)
      expect_queue.push_back(report);
    if (malformed[report]) begin
      expected_dropped++;
    end else begin
      expected_done++;
      expected_avg_snr = avg_snr_of(report);
    end
  endtask

  task automatic wait_ingest_started(input int report, input longint transfers_before);
    logic [31:0] status;
    int          reads;
    reads = 0;
    do begin
      reg_read_word(STATUS, status);
      reads++;
    end while (!(status & INGEST_ARMED) && rpt_transfers == transfers_before &&
               !report_streamed[report] && reads < 100 && !failed);
    if (!(status & INGEST_ARMED) && rpt_transfers == transfers_before && !report_streamed[report])
      fail($sformatf("ingest not armed after START of report %0d: STATUS %08h", report, status));
  endtask

  task automatic wait_streamed(input int report);
    longint limit;
    limit = core_cycles + 200000;
    while (!report_streamed[report] && !failed) begin
      @(posedge core_clk);
      if (core_cycles > limit)
        fail($sformatf("report %0d: only %0d of %0d beats taken", report, sender_index,
                       beat_count[report]));
    end
    #(SKEW);
  endtask

  task automatic wait_ingest_closed(input int report);
    wait_streamed(report);
    wait_reg(STATUS, INGEST_ARMED, 32'h0, 50,
             $sformatf("INGEST_ARMED after the last beat of report %0d", report));
  endtask

  // the listed reports back to back, each START as soon as ingest is disarmed
  int run_list[$];
  bit quiet_starts = 1'b0;

  task automatic run_list_now();
    int     report;
    int     next;
    longint transfers;
    foreach (run_list[index])
      sender_queue.push_back(run_list[index]);
    write_format(run_list[0]);
    for (int index = 0; index < run_list.size() && !failed; index++) begin
      report = run_list[index];
      if (index > 0)
        wait_ingest_closed(run_list[index - 1]);
      transfers = rpt_transfers;
      if (!quiet_starts) begin
        if (malformed[report])
          note($sformatf("report %0d: START (format %08h, %0d beats, malformed)", report,
                         format_of(report), beat_count[report]));
        else
          note($sformatf("report %0d: START (format %08h, %0d beats)", report,
                         format_of(report), beat_count[report]));
      end
      start_report(report);
      if (index + 1 < run_list.size()) begin
        next = run_list[index + 1];
        write_format(next);
      end
      wait_ingest_started(report, transfers);
    end
    wait_ingest_closed(run_list[run_list.size() - 1]);
  endtask

  // one process runs the reports, so that each call below stays small
  bit runner_request = 1'b0;

  initial begin : report_runner
    forever begin
      wait (runner_request);
      run_list_now();
      runner_request = 1'b0;
    end
  end

  task automatic run_reports(input int first, input int count);
    run_list.delete();
    for (int index = 0; index < count; index++)
      run_list.push_back(first + index);
    runner_request = 1'b1;
    wait (!runner_request);
  endtask

  task automatic run_repeated(input int report, input int count);
    run_list.delete();
    repeat (count)
      run_list.push_back(report);
    runner_request = 1'b1;
    wait (!runner_request);
  endtask

  task automatic wait_outputs(input longint cycles);
    longint limit;
    limit = core_cycles + cycles;
    while (!outputs_done() && !failed) begin
      @(posedge core_clk);
      if (core_cycles > limit)
        fail($sformatf("output incomplete: report %0d has %0d of %0d beats, %0d reports still due",
                       current_report, current_beat,
                       current_report < 0 ? 0 : output_count[current_report], expect_queue.size()));
    end
    #(SKEW);
  endtask

  // idle block, counts, AVG_SNR and events after the traffic
  task automatic check_idle(input logic [31:0] events_required, input logic [31:0] events_allowed);
    logic [31:0] value;
    wait_outputs(400000);
    wait_core_cycles(200);
    wait_reg(STATUS, 32'h7F, 32'h0, 60, "STATUS once every report is out");
    wait_reg(REPORT_COUNT, 32'hFFFF_FFFF, {16'(expected_dropped), 16'(expected_done)}, 40,
             "REPORT_COUNT {REPORTS_DROPPED, REPORTS_DONE}");
    wait_reg(AVG_SNR, 32'hFFFF_FFFF, expected_avg_snr, 40, "AVG_SNR of the last intact report");
    reg_read_word(EVENTS, value);
    if ((value & events_required) !== events_required || (value & ~events_allowed) !== 32'h0)
      fail($sformatf("EVENTS %08h, expected all of %08h and nothing outside %08h", value,
                     events_required, events_allowed));
  endtask

  task automatic check_case_totals();
    int done;
    int dropped;
    done    = expected_done - case_done_base;
    dropped = expected_dropped - case_dropped_base;
    if (first_report == 0 && report_span == report_total) begin
      if (done != int'(summary[3]) || dropped != int'(summary[4]) || expected_avg_snr !== summary[5])
        fail($sformatf("bench totals done %0d dropped %0d AVG_SNR %08h disagree with summary.hex %0d %0d %08h",
                       done, dropped, expected_avg_snr, summary[3], summary[4], summary[5]));
    end
  endtask

  task automatic events_of_run(output logic [31:0] required);
    required = '0;
    if (expected_done > 0)
      required |= REPORT_DONE;
    if (expected_dropped > 0)
      required |= REPORT_DROPPED;
  endtask

  // Resets

  task automatic core_reset_pulse(input realtime length);
    note($sformatf("core reset for %0.3f ns", length));
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
    expected_done    = 0;
    expected_dropped = 0;
    expected_avg_snr = '0;
  endtask

  task automatic reg_reset_pulse(input realtime length);
    note($sformatf("register port reset for %0.3f ns", length));
    reg_rst_n     = 1'b0;
    format_loaded = -1;
    #(length);
    reg_rst_n = 1'b1;
  endtask

  task automatic both_resets(input realtime core_length, input realtime reg_length,
                             input realtime reg_delay);
    fork
      core_reset_pulse(core_length);
      begin
        #(reg_delay);
        reg_reset_pulse(reg_length);
      end
    join
  endtask

  // the register port's own registers after its reset; REPORT_DONE may be raised after it
  task automatic check_reg_reset_values(input string what);
    check_reg(FORMAT, 32'h0, what);
    wait_reg(EVENTS, EVENTS_MASK & ~REPORT_DONE, 32'h0, 1, what);
    check_reg(IRQ_ENABLE, 32'h0, what);
    for (int index = 0; index < 16; index++)
      check_reg(SEGMENT_BASE + 6'(index), 32'h0, what);
  endtask

  // first access right after a reset ends: raised at the first edge, acknowledged once out of reset
  task automatic access_after_reset(input logic [5:0] address, input logic [31:0] expected,
                                    input logic [31:0] mask, input string what);
    logic [31:0] value;
    @(posedge reg_clk);
    #(SKEW);
    reg_read_word(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: first read of %02h after reset expected %08h (mask %08h) got %08h", what,
                     address, expected, mask, value));
  endtask

  task automatic initial_reset();
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    #(50.0);
    monitors_on = 1'b1;
    #(10.0 + random_offset(REG_PERIOD));
    core_rst_n = 1'b1;
    #(random_offset(REG_PERIOD));
    reg_rst_n = 1'b1;
    wait_reg_cycles(10);
    note("out of reset");
  endtask

  // Runs

  task automatic finish_run();
    longint cycles;
    if (failed)
      return;
    cycles = core_cycles;
    $display("FIGURE cycles %0d", cycles);
    $display("BENCH PASS");
    $finish;
  endtask

  // every report of the case back to back, checked against the model
  task automatic run_case(input int gap_percent, input int mode);
    logic [31:0] required;
    sender_gap_percent = gap_percent;
    set_ready(mode);
    run_reports(first_report, report_span);
    if (mode != READY_HIGH)
      set_ready(READY_RANDOM);
    wait_outputs(400000);
    set_ready(READY_HIGH);
    events_of_run(required);
    check_idle(required, REPORT_DONE | REPORT_DROPPED);
    check_case_totals();
  endtask

  task automatic test_workload();
    int     count;
    int     span;
    int     start_index;
    int     end_index;
    real    cycles_per_group;
    run_case(0, READY_HIGH);
    if (failed)
      return;

    // Throughput from the first beat of group 64 to that of a group a whole number of 6 x LANES
    // groups later. The last group of a report has no decode slot of its own at the output, since
    // it goes out right after the group before, so the span never ends on one. The span is also
    // a multiple of the workload map's 64-group segments and stays in the first report, because
    // a group's first beat leaves a few cycles earlier at the start of a segment than inside it.
    count       = group_cycle.size();
    start_index = 64;
    span        = ((count - 1 - start_index) / (6 * LANES)) * (6 * LANES);
    while (span > 0 && (group_is_last[start_index + span] || span % 64 != 0 || start_index + span >= 512))
      span -= 6 * LANES;
    if (span <= 0 || group_is_last[start_index]) begin
      fail($sformatf("workload too short for cycles_per_group: %0d groups seen", count));
      return;
    end
    end_index        = start_index + span;
    cycles_per_group = real'(group_cycle[end_index] - group_cycle[start_index]) / real'(span);
    note($sformatf("groups %0d to %0d of the run: %0d cycles for %0d groups", start_index,
                   end_index, group_cycle[end_index] - group_cycle[start_index], span));
    $display("FIGURE cycles_per_group %0.4f", cycles_per_group);
    $display("FIGURE window_start_ns %0.3f", group_time[start_index]);
    $display("FIGURE window_end_ns %0.3f", group_time[end_index]);
    if (cycles_per_group > TARGET_CYCLES_PER_GROUP)
      fail($sformatf("cycles_per_group %0.4f, the target is at most %0.1f", cycles_per_group,
                     TARGET_CYCLES_PER_GROUP));
  endtask

  // output rate of each report at Ng = 16, for the record
  task automatic report_ng16_rate();
    longint beats;
    longint cycles;
    beats  = 0;
    cycles = 0;
    for (int report = first_report; report < first_report + report_span; report++) begin
      if (format_of(report)[4] && output_count[report] > 0) begin
        beats  += output_count[report];
        cycles += report_last_cycle[report] - report_first_cycle[report] + 1;
      end
    end
    if (beats > 0)
      $display("FIGURE ng16_cycles_per_pair %0.4f", 3.0 * real'(cycles) / real'(beats));
  endtask

  task automatic test_formats();
    run_case(0, READY_HIGH);
    report_ng16_rate();

    // the same reports with their segments moved to other register pairs
    note("formats: segments spread over the register pairs, unused pairs filled at random");
    spread_segments = 1'b1;
    run_reports(first_report, report_span);
    spread_segments = 1'b0;
    check_idle(REPORT_DONE, REPORT_DONE);
  endtask

  task automatic test_mixed();
    longint start;
    start = core_cycles;
    run_case(0, READY_HIGH);
    $display("FIGURE mixed_cycles %0d", report_last_cycle[first_report + report_span - 1] - start);
  endtask

  task automatic test_stalls();
    sender_gap_percent = 0;
    run_case(40, READY_RANDOM);
  endtask

  task automatic test_errors();
    int shortest_good;
    int shortest_bad;
    run_case(20, READY_RANDOM);
    if (failed)
      return;

    // long runs of the shortest reports carry both counters past bit 10
    shortest_good = -1;
    shortest_bad  = -1;
    for (int report = first_report; report < first_report + report_span; report++) begin
      if (malformed[report] && (shortest_bad < 0 || beat_count[report] < beat_count[shortest_bad]))
        shortest_bad = report;
      if (!malformed[report] &&
          (shortest_good < 0 || output_count[report] < output_count[shortest_good]))
        shortest_good = report;
    end
    if (shortest_good < 0 || shortest_bad < 0) begin
      fail("the errors case needs an intact and a malformed report");
      return;
    end
    quiet_starts = 1'b1;
    note($sformatf("errors: report %0d sent 1,030 times", shortest_bad));
    run_repeated(shortest_bad, 1030);
    note($sformatf("errors: report %0d sent 1,030 times", shortest_good));
    run_repeated(shortest_good, 1030);
    quiet_starts = 1'b0;
    check_idle(REPORT_DONE | REPORT_DROPPED, REPORT_DONE | REPORT_DROPPED);
  endtask

  // two long reports while the matrix stream is stalled for longer than one report
  task automatic test_ring();
    longint stall_start;
    set_ready(READY_LOW);
    stall_start = core_cycles;
    run_reports(first_report, report_span);
    while (core_cycles < stall_start + 12000 && !failed)
      wait_core_cycles(100);
    if (outputs_seen != 0)
      fail("matrix beats taken while mtx_ready was low");
    note($sformatf("mtx_ready low for %0d cycles, released", core_cycles - stall_start));
    set_ready(READY_HIGH);
    wait_outputs(400000);
    check_idle(REPORT_DONE, REPORT_DONE);
    check_case_totals();
  endtask

  // Shift run

  // four phases T/8 apart, scan_in changed well clear of every rising edge
  task automatic shift_cycles(input int cycles);
    note($sformatf("shift: %0d cycles of scan_clk0 to scan_clk3", cycles));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_clk0 = 1'b1;
      #(0.625);
      scan_clk1 = 1'b1;
      #(0.625);
      scan_clk2 = 1'b1;
      #(0.625);
      scan_clk3 = 1'b1;
      #(0.625);
      scan_clk0 = 1'b0;
      #(0.625);
      scan_clk1 = 1'b0;
      #(0.625);
      scan_in   = 16'(random_word());
      scan_clk2 = 1'b0;
      #(0.625);
      scan_clk3 = 1'b0;
      #(0.625);
    end
  endtask

  task automatic test_shift();
    realtime start;
    test_mode     = 1'b1;
    scan_enable   = 1'b1;
    core_clock_on = 1'b0;
    reg_clock_on  = 1'b0;
    core_rst_n    = 1'b1;
    reg_rst_n     = 1'b1;
    #(SCAN_PERIOD);

    start = $realtime;
    shift_cycles(400);
    $display("FIGURE shift_start_ns %0.3f", start);
    $display("FIGURE shift_end_ns %0.3f", $realtime);
    #(SCAN_PERIOD);

    // back to functional mode through both resets
    test_mode     = 1'b0;
    scan_enable   = 1'b0;
    scan_in       = '0;
    core_clock_on = 1'b1;
    reg_clock_on  = 1'b1;
    #(REG_PERIOD);
    initial_reset();
    run_case(0, READY_HIGH);
    test_mode_during_output();
  endtask

  // Test mode is entered while a report is output, and left through both resets. The monitors
  // are off from the clock stop until the resets, because the outputs mean nothing until both
  // resets have acted.
  task automatic test_mode_during_output();
    if (failed)
      return;
    note("shift: test mode while a report is output");
    switch_case("scan_entry", 20000);
    if (failed)
      return;
    set_ready(READY_HIGH);
    launch_report(first_report);

    // Stop within the first group's tones, so that later groups are still being decoded when
    // test mode is entered.
    wait_beats(1'b1, random_range(1, 24));

    // stop both functional clocks low
    note($sformatf("shift: functional clocks stopped after %0d matrix beats", current_beat));
    monitors_on   = 1'b0;
    core_clock_on = 1'b0;
    reg_clock_on  = 1'b0;
    wait (!core_clk && !reg_clk);
    #(REG_PERIOD);

    // enter test mode and shift
    test_mode = 1'b1;
    #(SCAN_PERIOD);
    scan_enable = 1'b1;
    #(SCAN_PERIOD);
    shift_cycles(200);
    #(SCAN_PERIOD);
    scan_enable = 1'b0;
    scan_in     = '0;
    #(SCAN_PERIOD);
    test_mode = 1'b0;
    #(SCAN_PERIOD);

    // functional clocks again, both resets, and the report once more
    core_clock_on = 1'b1;
    reg_clock_on  = 1'b1;
    #(REG_PERIOD);
    initial_reset();
    flush_sender();
    drop_expected();
    format_loaded     = -1;
    expected_done     = 0;
    expected_dropped  = 0;
    expected_avg_snr  = '0;
    case_done_base    = 0;
    case_dropped_base = 0;
    run_case(0, READY_HIGH);
  endtask

  // Register port run

  // one START with a bad format: FORMAT_ERROR and nothing else
  task automatic expect_format_error(input logic [31:0] words [0:16], input string what);
    if (failed)
      return;
    note($sformatf("START with %s", what));
    write_format_words(words);
    reg_write_word(CONTROL, START);
    wait_reg(EVENTS, EVENTS_MASK, FORMAT_ERROR, 3, {"FORMAT_ERROR for ", what});
    wait_reg_cycles(12);
    check_reg(STATUS, 32'h0, {"STATUS after START with ", what});
    reg_write_word(EVENTS, FORMAT_ERROR);
    check_reg(EVENTS, 32'h0, {"EVENTS after clearing FORMAT_ERROR for ", what});
  endtask

  // the report of the case, checked, with the block idle before and after
  task automatic run_one_report(input int report);
    idle_valid = 1'b0;
    wait_core_cycles(3);
    run_reports(report, 1);
    wait_outputs(100000);
  endtask

  task automatic check_irq(input bit expected, input string what);
    wait_reg_cycles(3);
    if (reg_irq !== expected)
      fail($sformatf("reg_irq %0d, expected %0d %s", reg_irq, expected, what));
  endtask

  task automatic test_registers();
    logic [31:0] base   [0:16];
    logic [31:0] words  [0:16];
    logic [31:0] values [0:17];
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] mask;
    logic [31:0] pending;
    int          unused_segment;
    int          tones;
    int          report;
    report = first_report;
    for (int index = 0; index < 17; index++)
      base[index] = regs_words[17*report + index];
    idle_valid = 1'b1;

    // reset values
    note("registers: reset values");
    check_reg(CONTROL, 32'h0, "CONTROL reads zero");
    check_reg(FORMAT, 32'h0, "FORMAT reset value");
    check_reg(STATUS, 32'h0, "STATUS when idle");
    check_reg(EVENTS, 32'h0, "EVENTS reset value");
    check_reg(IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    check_reg(REPORT_COUNT, 32'h0, "REPORT_COUNT reset value");
    check_reg(BIST_RESULT, 32'h0, "BIST_RESULT reset value");
    check_reg(AVG_SNR, 32'h0, "AVG_SNR reset value");
    for (int index = 0; index < 16; index++)
      check_reg(SEGMENT_BASE + 6'(index), 32'h0, "segment register reset value");

    // writable bits
    note("registers: writable bits");
    reg_write_word(FORMAT, 32'hFFFF_FFFF);
    check_reg(FORMAT, FORMAT_MASK, "FORMAT with every bit written");
    reg_write_word(IRQ_ENABLE, 32'hFFFF_FFFF);
    check_reg(IRQ_ENABLE, EVENTS_MASK, "IRQ_ENABLE with every bit written");
    check_irq(1'b0, "with every event enabled and none pending");
    for (int index = 0; index < 16; index++) begin
      mask = index[0] ? DATA_MASK : FEEDBACK_MASK;
      reg_write_word(SEGMENT_BASE + 6'(index), 32'hFFFF_FFFF);
      check_reg(SEGMENT_BASE + 6'(index), mask, "segment register with every bit written");
    end

    // distinct values, read back after all are written
    for (int index = 0; index < 18; index++)
      values[index] = random_word();
    reg_write_word(FORMAT, values[16]);
    reg_write_word(IRQ_ENABLE, values[17]);
    for (int index = 0; index < 16; index++)
      reg_write_word(SEGMENT_BASE + 6'(index), values[index]);

    // read-only and unlisted addresses ignore writes
    note("registers: read-only and unlisted addresses");
    for (int address = 8'h08; address < 8'h40; address++) begin
      if (address >= 8'h10 && address < 8'h20)
        continue;
      reg_write_word(6'(address), 32'hFFFF_FFFF);
    end
    reg_write_word(STATUS, 32'hFFFF_FFFF);
    reg_write_word(REPORT_COUNT, 32'hFFFF_FFFF);
    reg_write_word(BIST_RESULT, 32'hFFFF_FFFF);
    reg_write_word(AVG_SNR, 32'hFFFF_FFFF);
    reg_write_word(EVENTS, 32'hFFFF_FFFF);
    reg_write_word(CONTROL, 32'hFFFF_FFFC);
    for (int address = 8'h08; address < 8'h40; address++) begin
      if (address >= 8'h10 && address < 8'h20)
        continue;
      check_reg(6'(address), 32'h0, "unlisted address");
    end
    check_reg(FORMAT, values[16] & FORMAT_MASK, "FORMAT after writes elsewhere");
    check_reg(IRQ_ENABLE, values[17] & EVENTS_MASK, "IRQ_ENABLE after writes elsewhere");
    for (int index = 0; index < 16; index++)
      check_reg(SEGMENT_BASE + 6'(index), values[index] & (index[0] ? DATA_MASK : FEEDBACK_MASK),
                "segment register after writes elsewhere");
    check_reg(CONTROL, 32'h0, "CONTROL reads zero");
    check_reg(STATUS, 32'h0, "STATUS after writes to read-only registers");
    check_reg(EVENTS, 32'h0, "EVENTS after writes to read-only registers");
    check_reg(REPORT_COUNT, 32'h0, "REPORT_COUNT after a write");
    check_reg(BIST_RESULT, 32'h0, "BIST_RESULT after a write");
    check_reg(AVG_SNR, 32'h0, "AVG_SNR after a write");
    reg_write_word(IRQ_ENABLE, 32'h0);

    // bad formats, each refused with FORMAT_ERROR
    note("registers: FORMAT_ERROR cases");
    words = base;
    words[0][2:0] = 3'd0;
    expect_format_error(words, "NC = 0");
    words = base;
    words[0][2:0] = 3'd5;
    expect_format_error(words, "NC = 5");
    words = base;
    words[0][2:0] = 3'd7;
    expect_format_error(words, "NC = 7");
    words = base;
    words[0][25:16] = 10'd0;
    for (int segment = 0; segment < 8; segment++)
      words[1 + 2*segment][25:16] = 10'd0;
    expect_format_error(words, "GROUPS = 0");
    words = base;
    words[1][25:16] = words[1][25:16] + (10'd513 - words[0][25:16]);
    words[0][25:16] = 10'd513;
    expect_format_error(words, "GROUPS = 513, segments adding up");
    words = base;
    words[1][25:16] = words[1][25:16] + 10'd1;
    expect_format_error(words, "segment GROUPS one more than GROUPS");
    words = base;
    words[0][25:16] = words[0][25:16] + 10'd1;
    expect_format_error(words, "GROUPS one more than its segments");
    words = base;
    words[2][12:0]  = 13'd5;
    words[2][28:16] = 13'h1FFB;
    expect_format_error(words, "LAST_TONE -5 below FIRST_TONE 5");
    words = base;
    words[2][28:16] = words[2][28:16] + 13'd1;
    expect_format_error(words, "an odd number of data tones");

    // an unused segment's data register is not checked
    unused_segment = -1;
    for (int segment = 7; segment >= 0; segment--)
      if (base[1 + 2*segment][25:16] == 0 && unused_segment < 0)
        unused_segment = segment;
    words = base;
    if (unused_segment >= 0) begin
      words[1 + 2*unused_segment] = 32'h0000_0123;
      words[2 + 2*unused_segment] = {3'd0, 13'd7, 3'd0, 13'd300};
    end

    // START refused while START_PENDING, and while armed; the armed format stays
    note("registers: START while pending and while armed");
    check_reg(EVENTS, 32'h0, "EVENTS before START");
    idle_valid = 1'b0;
    wait_core_cycles(3);
    write_format_words(words);
    start_report(report);
    reg_read_word(STATUS, status);
    if (!(status & START_PENDING))
      fail($sformatf("STATUS %08h right after START, expected START_PENDING", status));
    reg_write_word(CONTROL, START);
    wait_reg(EVENTS, EVENTS_MASK, START_REFUSED, 4, "START_REFUSED for START while START_PENDING");
    wait_reg(STATUS, INGEST_ARMED | START_PENDING, INGEST_ARMED, 20, "INGEST_ARMED after START");
    reg_write_word(EVENTS, START_REFUSED);
    words[0][9:8] = words[0][9:8] ^ 2'd1;
    write_format_words(words);
    reg_write_word(CONTROL, START);
    wait_reg(EVENTS, EVENTS_MASK, START_REFUSED, 20, "START_REFUSED for START while armed");
    wait_reg(STATUS, 32'h7F, INGEST_ARMED, 10, "STATUS after the refused START");

    // BIST_START refused while armed
    reg_write_word(CONTROL, BIST_START);
    wait_reg(EVENTS, EVENTS_MASK, START_REFUSED | BIST_REFUSED, 20, "BIST_REFUSED while armed");
    wait_reg(STATUS, 32'h7F, INGEST_ARMED, 10, "STATUS after the refused BIST_START");

    // the report, held in the block by mtx_ready low
    set_ready(READY_LOW);
    sender_queue.push_back(report);
    wait_streamed(report);
    poll_reg(STATUS, 32'h7F, DECODE_BUSY | OUTPUT_BUSY, 200,
             "STATUS while the report waits for mtx_ready", status);
    set_ready(READY_HIGH);
    wait_outputs(100000);
    wait_reg(STATUS, 32'h7F, 32'h0, 60, "STATUS after the report");
    wait_reg(REPORT_COUNT, 32'hFFFF_FFFF, 32'h0000_0001, 40, "REPORT_COUNT after one report");
    wait_reg(AVG_SNR, 32'hFFFF_FFFF, avg_snr_of(report), 40, "AVG_SNR after one report");
    check_reg(EVENTS, REPORT_DONE | START_REFUSED | BIST_REFUSED, "EVENTS after the report");

    // interrupt per pending event
    note("registers: interrupt");
    pending = REPORT_DONE | START_REFUSED | BIST_REFUSED;
    reg_write_word(IRQ_ENABLE, EVENTS_MASK & ~pending);
    check_irq(1'b0, "with only events that are not pending enabled");
    reg_write_word(EVENTS, 32'h0);
    check_reg(EVENTS, pending, "EVENTS after writing 0");
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if (!pending[bit_index])
        continue;
      reg_write_word(IRQ_ENABLE, 32'h1 << bit_index);
      check_irq(1'b1, $sformatf("with event bit %0d pending and enabled", bit_index));
      reg_write_word(EVENTS, 32'h1 << bit_index);
      check_irq(1'b0, $sformatf("after clearing event bit %0d", bit_index));
      pending[bit_index] = 1'b0;
      check_reg(EVENTS, pending, $sformatf("EVENTS after clearing bit %0d", bit_index));
    end
    reg_write_word(IRQ_ENABLE, 32'h0);

    // FORMAT_ERROR raises the interrupt the cycle after
    reg_write_word(IRQ_ENABLE, FORMAT_ERROR);
    words = base;
    words[0][2:0] = 3'd0;
    write_format_words(words);
    reg_write_word(CONTROL, START);
    @(posedge reg_clk);
    @(posedge reg_clk);
    @(posedge reg_clk);
    if (!reg_irq)
      fail("reg_irq not high within three cycles of the START that raised FORMAT_ERROR");
    #(SKEW);
    reg_write_word(EVENTS, FORMAT_ERROR);
    check_irq(1'b0, "after clearing FORMAT_ERROR");

    // a malformed report at GROUPS = 512 is dropped; REPORT_DROPPED interrupts
    note("registers: GROUPS = 512 and a dropped report");
    words = base;
    words[0][25:16] = 10'd512;
    for (int segment = 0; segment < 8; segment++) begin
      words[1 + 2*segment] = '0;
      words[2 + 2*segment] = '0;
    end
    words[1] = {6'd0, 10'd512, 3'd0, 13'h1C02};
    words[2] = {3'd0, 13'h07FF, 3'd0, 13'h1800};
    reg_write_word(IRQ_ENABLE, REPORT_DROPPED);
    write_format_words(words);
    reg_write_word(CONTROL, START);
    ingest_allowed = 1'b1;
    wait_reg(STATUS, INGEST_ARMED, INGEST_ARMED, 20, "INGEST_ARMED for GROUPS = 512");
    check_reg(EVENTS, 32'h0, "EVENTS after START with GROUPS = 512");
    idle_valid = 1'b1;
    wait_reg(STATUS, INGEST_ARMED, 32'h0, 40, "INGEST_ARMED after a one-beat report");
    idle_valid = 1'b0;
    wait_reg(EVENTS, EVENTS_MASK, REPORT_DROPPED, 20, "REPORT_DROPPED after a one-beat report");
    check_irq(1'b1, "with REPORT_DROPPED pending and enabled");
    wait_reg(REPORT_COUNT, 32'hFFFF_FFFF, 32'h0001_0001, 40, "REPORT_COUNT after the drop");
    reg_write_word(EVENTS, EVENTS_MASK);
    check_irq(1'b0, "after clearing REPORT_DROPPED");
    reg_write_word(IRQ_ENABLE, 32'h0);
    wait_core_cycles(100);
    if (outputs_seen != output_count[report])
      fail("matrix beats after a dropped report");
    expected_done    = 1;
    expected_dropped = 1;
    expected_avg_snr = avg_snr_of(report);

    // the report again, now with REPORT_DONE enabled
    reg_write_word(IRQ_ENABLE, REPORT_DONE);
    run_one_report(report);
    wait_reg(EVENTS, REPORT_DONE, REPORT_DONE, 40, "REPORT_DONE after the second report");
    check_irq(1'b1, "with REPORT_DONE pending and enabled");
    reg_write_word(EVENTS, REPORT_DONE);
    reg_write_word(IRQ_ENABLE, 32'h0);
    check_idle(32'h0, 32'h0);

    // the tone rules in every segment register pair
    note("registers: tone rules in each segment");
    for (int segment = 0; segment < 8 && !failed; segment++) begin
      one_segment_format(base[0], segment, 13'h0A55, 13'h0A54, words);
      expect_format_error(words, $sformatf("LAST_TONE one below FIRST_TONE in segment %0d", segment));
      one_segment_format(base[0], segment, 13'd5, 13'h1FFB, words);
      expect_format_error(words, $sformatf("LAST_TONE -5 below FIRST_TONE 5 in segment %0d", segment));
      one_segment_format(base[0], segment, 13'h15A5, 13'h15A5, words);
      expect_format_error(words, $sformatf("one data tone in segment %0d", segment));
      one_segment_format(base[0], segment, 13'h15A4, 13'h15A5, words);
      expect_dropped_start(words, $sformatf("two data tones in segment %0d", segment));
    end
    check_idle(32'h0, 32'h0);
    status_between_reports();
    status_handover();
  endtask

  // STATUS between reports

  localparam int HELD_PAIRS = 48;

  // a STATUS read that must show a report in the block until every due beat has been taken
  task automatic read_status_held(input string what, output logic [31:0] status);
    int waiting;
    reg_read_word(STATUS, status);
    if (outputs_done() || (status & (DECODE_BUSY | OUTPUT_BUSY)) != 0)
      return;
    waiting = expect_queue.size() > 0 ? expect_queue[0] : current_report;
    if (current_report >= 0 && current_beat >= output_count[current_report])
      fail($sformatf("%s: STATUS %08h %0d core cycles after the last beat of report %0d, with report %0d not yet sent, expected DECODE_BUSY or OUTPUT_BUSY",
                     what, status, core_cycles - report_last_cycle[current_report], current_report,
                     waiting));
    else
      fail($sformatf("%s: STATUS %08h with report %0d not yet sent, expected DECODE_BUSY or OUTPUT_BUSY",
                     what, status, waiting));
  endtask

  // FORMAT and segment 0 alone, once the other segment registers are zero
  task automatic write_first_segment(input int report);
    reg_write_word(FORMAT, regs_words[17*report]);
    reg_write_word(SEGMENT_BASE, regs_words[17*report + 1]);
    reg_write_word(SEGMENT_BASE + 6'd1, regs_words[17*report + 2]);
  endtask

  // Report 1 is decoded while the last beat of report 0 waits, then both go out while STATUS
  // is read back to back. The release comes at a random core cycle to vary its phase against
  // the reads and reg_clk.
  task automatic held_pair(input int pair);
    logic [31:0] status;
    int          reads;
    int          delay;
    string       what;
    what = $sformatf("pair %0d", pair);

    // report 0, with mtx_ready to fall as its last beat is offered
    ready_mode = READY_STOP_LAST;
    write_first_segment(0);
    start_report(0);
    sender_queue.push_back(0);
    wait_ingest_closed(0);

    // report 1 as soon as ingest is disarmed
    write_first_segment(1);
    start_report(1);
    sender_queue.push_back(1);
    wait_streamed(1);
    while (ready_mode != READY_LOW && !failed)
      wait_core_cycles(1);

    // wait for report 1 to leave the decoder, STATUS lagging by up to three cycles
    wait_reg_cycles(4);
    reads = 0;
    do begin
      read_status_held({what, ", last beat of report 0 held"}, status);
      reads++;
    end while ((status & DECODE_BUSY) && reads < 200 && !failed);
    if (status & DECODE_BUSY)
      fail($sformatf("%s: DECODE_BUSY still set after %0d reads with report 1 received", what, reads));

    // release and read until report 1 is out
    delay = random_range(0, 15);
    fork
      begin
        wait_core_cycles(delay);
        ready_mode = READY_HIGH;
      end
      while (!outputs_done() && !failed)
        read_status_held({what, ", both reports released"}, status);
    join
  endtask

  // Reports 0 and 1 as above many times, then a one-group report behind one of 512 groups at
  // Ng = 16, whose output outlasts its decode, with mtx_ready high.
  task automatic status_between_reports();
    logic [31:0] status;
    int          reads;
    if (failed)
      return;
    note($sformatf("registers: STATUS between reports, %0d pairs with a last beat held", HELD_PAIRS));
    switch_case("held", HELD_PAIRS * 2000);
    if (failed)
      return;
    idle_valid         = 1'b0;
    sender_gap_percent = 0;
    write_format(0);
    for (int pair = 0; pair < HELD_PAIRS && !failed; pair++)
      held_pair(pair);

    note("registers: STATUS between a 512-group report and a one-group report behind it");
    set_ready(READY_HIGH);
    write_format(2);
    start_report(2);
    sender_queue.push_back(2);
    wait_ingest_closed(2);
    write_format(3);
    start_report(3);
    sender_queue.push_back(3);
    wait_streamed(3);
    reads = 0;
    while (!outputs_done() && !failed) begin
      read_status_held("one-group report behind 512 groups", status);
      reads++;
    end
    note($sformatf("registers: %0d STATUS reads until the one-group report was out", reads));
    check_idle(REPORT_DONE, REPORT_DONE);
  endtask

  // STATUS as ingest hands a report over to decode

  localparam int HANDOVER_REPORTS = 48;
  localparam logic [31:0] REPORT_BITS = INGEST_ARMED | DECODE_BUSY | OUTPUT_BUSY;

  // One report into an idle block, with STATUS read back to back from its START until its last
  // matrix beat has been taken. Every read must show the report. The STATUS bits can lag the
  // core by three reg_clk cycles, so a read that returns within four cycles of the first beat
  // in may still show only START_PENDING.
  task automatic handover_report(input int number);
    logic [31:0] status;
    longint      transfers;
    int          reads;
    bit          settled;
    string       when;

    // hold the last beat back, so that the hand-over falls at a random phase of reg_clk
    wait_reg_cycles(random_range(0, 3));
    sender_last_delay = random_range(16, 31);
    transfers = rpt_transfers;
    sender_queue.push_back(0);
    start_report(0);

    // read until the last matrix beat has been taken
    reads = 0;
    while (!failed) begin
      reg_read_word(STATUS, status);
      reads++;
      if (outputs_done())
        break;
      settled = rpt_transfers != transfers && $realtime >= rpt_first_time + 4.0 * REG_PERIOD;
      if ((status & REPORT_BITS) != 0 || (!settled && (status & START_PENDING) != 0))
        continue;
      if (rpt_transfers - transfers < beat_count[0])
        when = "before its last beat in";
      else
        when = $sformatf("%0d core cycles after its last beat in", core_cycles - rpt_last_cycle);
      fail($sformatf("hand-over report %0d: STATUS %08h at %0.3f ns, read %0d, %s, with its output not yet sent, expected INGEST_ARMED, DECODE_BUSY or OUTPUT_BUSY",
                     number, status, $realtime, reads, when));
    end
    wait_reg(STATUS, 32'h7F, 32'h0, 40, $sformatf("STATUS after hand-over report %0d", number));
  endtask

  task automatic status_handover();
    if (failed)
      return;
    note($sformatf("registers: STATUS across the hand-over from ingest to decode, %0d reports",
                   HANDOVER_REPORTS));
    switch_case("handover", HANDOVER_REPORTS * 1000);
    if (failed)
      return;
    set_ready(READY_HIGH);
    write_format(0);
    for (int number = 0; number < HANDOVER_REPORTS && !failed; number++)
      handover_report(number);
    sender_last_delay = 0;
    check_idle(REPORT_DONE, REPORT_DONE);
  endtask

  // all GROUPS in one segment with the given data tones, the other pairs unused
  task automatic one_segment_format(input logic [31:0] format_word, input int segment,
                                    input logic [12:0] first, input logic [12:0] last,
                                    output logic [31:0] words [0:16]);
    words[0] = format_word;
    for (int index = 0; index < 8; index++) begin
      words[1 + 2*index] = random_word() & 32'h0000_1FFF;
      words[2 + 2*index] = random_word() & DATA_MASK;
    end
    words[1 + 2*segment] = {6'd0, format_word[25:16], 3'd0, 13'h1F00};
    words[2 + 2*segment] = {3'd0, last, 3'd0, first};
  endtask

  // a good format arms ingest, and a one-beat report is dropped
  task automatic expect_dropped_start(input logic [31:0] words [0:16], input string what);
    if (failed)
      return;
    note($sformatf("START with %s, then a one-beat report", what));
    write_format_words(words);
    reg_write_word(CONTROL, START);
    ingest_allowed = 1'b1;
    wait_reg(STATUS, INGEST_ARMED, INGEST_ARMED, 20, {"INGEST_ARMED for ", what});
    idle_valid = 1'b1;
    wait_reg(STATUS, INGEST_ARMED, 32'h0, 40, {"INGEST_ARMED after a one-beat report with ", what});
    idle_valid = 1'b0;
    expected_dropped++;
    wait_reg(EVENTS, EVENTS_MASK, REPORT_DROPPED, 20, {"REPORT_DROPPED, and nothing else, for ", what});
    reg_write_word(EVENTS, REPORT_DROPPED);
  endtask

  // Resets run

  // START a report without waiting, so that a reset can land anywhere in its traffic
  task automatic launch_report(input int report);
    idle_valid = 1'b0;
    wait_core_cycles(3);
    write_format(report);
    start_report(report);
    sender_queue.push_back(report);
  endtask

  // wait until the given number of beats has been taken on the report or the matrix stream
  task automatic wait_beats(input bit at_output, input longint beats);
    longint target;
    longint limit;
    target = (at_output ? outputs_seen : rpt_transfers) + beats;
    limit  = core_cycles + 200000;
    while ((at_output ? outputs_seen : rpt_transfers) < target && !failed) begin
      @(posedge core_clk);
      if (core_cycles > limit)
        fail($sformatf("%s stream stopped before beat %0d", at_output ? "matrix" : "report",
                       target));
    end
    #(random_offset(core_period));
  endtask

  // after a core reset: nothing taken, block idle, then the report again from a new START
  task automatic restart_after_core_reset(input int report);
    flush_sender();
    idle_valid = 1'b1;
    wait_core_cycles(200);
    drop_expected();
    wait_reg(STATUS, 32'h7F, 32'h0, 20, "STATUS after core reset");
    idle_valid = 1'b0;
    reg_write_word(EVENTS, EVENTS_MASK);
    run_one_report(report);
  endtask

  // The core reset pin falls between the start of the write and 2 ns before its acknowledge, so
  // the core is in reset when the request reaches it, while STATUS cannot yet show CORE_RESET.
  task automatic requests_as_core_reset_begins(input logic [31:0] request, input logic [31:0] refusal);
    realtime now;
    realtime next_edge;
    realtime acknowledge;
    longint  now_ps;
    longint  first_ps;
    longint  period_ps;
    write_format(first_report);
    idle_valid = 1'b1;
    reg_write_word(EVENTS, EVENTS_MASK);
    #(random_offset(REG_PERIOD));
    now       = $realtime;
    now_ps    = longint'(now * 1000.0);
    first_ps  = longint'((reg_phase + REG_PERIOD / 2.0) * 1000.0);
    period_ps = longint'(REG_PERIOD * 1000.0);
    next_edge   = real'(first_ps + ((now_ps - first_ps) / period_ps + 1) * period_ps) / 1000.0;
    acknowledge = next_edge + REG_PERIOD;
    fork
      reg_write_word(CONTROL, request);
      begin
        #((acknowledge - 2.0 - now) * real'(random_range(0, 1000)) / 1000.0);
        core_reset_pulse(random_length());
      end
    join
    access_after_reset(STATUS, 32'h0, INGEST_ARMED | BIST_RUNNING, "STATUS after core reset");
    wait_reg(EVENTS, refusal, refusal, 20,
             $sformatf("EVENTS %08h for a request that reached the core in reset", refusal));
    wait_reg_cycles(6);
    check_reg(STATUS, 32'h0, "STATUS after a request that reached the core in reset");
    wait_core_cycles(300);
    check_reg(STATUS, 32'h0, "STATUS after a request that reached the core in reset");
  endtask

  function automatic realtime random_length();
    return RESET_MIN + real'(random_range(0, 40000)) / 1000.0;
  endfunction

  task automatic test_resets();
    for (int pass = 0; pass < 2 && !failed; pass++) begin
      note($sformatf("resets: pass %0d", pass + 1));
      reset_rounds();
    end
  endtask

  task automatic reset_rounds();
    int          report;
    int          beats;
    longint      threshold;
    logic [31:0] status;
    logic [31:0] value;
    bit          saw_core_reset;
    realtime     core_length;
    realtime     reg_length;
    report = first_report;
    beats  = beat_count[report];

    note("resets: a first report");
    run_one_report(report);

    // core reset alone while the report is received, at the minimum length
    note("resets: core reset during ingest");
    sender_gap_percent = 50;
    launch_report(report);
    wait_beats(1'b0, random_range(0, beats - 1));
    core_reset_pulse(RESET_MIN);
    access_after_reset(STATUS, 32'h0, INGEST_ARMED, "STATUS after core reset during ingest");
    sender_gap_percent = 0;
    restart_after_core_reset(report);

    // core reset alone with the matrix stream stalled in the middle of a pair
    note("resets: core reset with mtx_ready low in the middle of a pair");
    ready_stop_after = outputs_seen + random_range(0, output_count[report] / 2);
    ready_mode       = READY_STOP_PAIR;
    run_reports(report, 1);
    while (ready_mode != READY_LOW && !failed)
      wait_core_cycles(1);
    wait_core_cycles(random_range(3, 30));

    // beat 1 can wait for the next group, so wait until it is offered and held
    for (int cycle = 0; cycle < 5000 && !mtx_valid && !failed; cycle++)
      wait_core_cycles(1);
    if (!mtx_valid)
      fail("beat 1 of a half-sent pair not offered within 5,000 cycles");
    // The report before this one raised REPORT_DONE once since the last core reset, so the
    // core's REPORT_DONE toggle is set here; the core reset must not show as an event.
    reg_write_word(EVENTS, EVENTS_MASK);
    wait_core_cycles(random_range(0, 20));
    #(random_offset(core_period));
    core_reset_pulse(random_length());
    access_after_reset(STATUS, 32'h0, INGEST_ARMED, "STATUS after core reset during output");
    drop_expected();
    wait_core_cycles(20);
    check_reg(EVENTS, 32'h0, "EVENTS after a core reset alone, which keeps the events and raises none");
    set_ready(READY_HIGH);
    wait_core_cycles(300);
    restart_after_core_reset(report);

    // register port reset alone while the report is output, at the minimum length
    note("resets: register port reset during output");
    reg_write_word(IRQ_ENABLE, EVENTS_MASK);
    write_format(report);
    reg_write_word(FORMAT, 32'h0);
    reg_write_word(CONTROL, START);
    wait_reg(EVENTS, FORMAT_ERROR, FORMAT_ERROR, 4, "FORMAT_ERROR before the register port reset");
    check_irq(1'b1, "with FORMAT_ERROR pending and enabled");
    set_ready(READY_LOW);
    run_reports(report, 1);
    threshold = random_range(1, output_count[report] - 1);
    set_ready(READY_RANDOM);
    wait_beats(1'b1, threshold);
    reg_reset_pulse(RESET_MIN);
    access_after_reset(FORMAT, 32'h0, 32'hFFFF_FFFF, "FORMAT after register port reset");
    check_reg_reset_values("after register port reset");
    check_irq(1'b0, "after register port reset");
    set_ready(READY_HIGH);
    wait_outputs(100000);
    wait_reg(REPORT_COUNT, 32'hFFFF_FFFF, {16'(expected_dropped), 16'(expected_done)}, 40,
             "REPORT_COUNT after register port reset");

    // register port reset while a START is being passed to the core
    note("resets: register port reset during a START handshake");
    write_format(report);
    fork
      begin
        agent_lossy = 1'b1;
        reg_write_word(CONTROL, START);
        agent_lossy = 1'b0;
      end
      begin
        #(random_offset(12.0));
        reg_reset_pulse(random_length());
      end
    join
    access_after_reset(STATUS, 32'h0, START_PENDING, "STATUS after register port reset");
    wait_reg_cycles(6);
    reg_read_word(STATUS, status);
    if (status & INGEST_ARMED) begin
      note("resets: the core took the START before the reset");
      report_streamed[report] = 1'b0;
      ingest_allowed = 1'b1;
      expect_queue.push_back(report);
      expected_done++;
      expected_avg_snr = avg_snr_of(report);
      sender_queue.push_back(report);
      wait_ingest_closed(report);
    end else begin
      note("resets: the START was dropped");
      idle_valid = 1'b1;
      wait_core_cycles(100);
      run_one_report(report);
    end
    wait_outputs(100000);
    check_idle(REPORT_DONE, REPORT_DONE);
    reg_write_word(EVENTS, EVENTS_MASK);

    // both resets during output
    note("resets: both resets during output");
    core_length = random_length();
    reg_length  = random_length();
    if (random_range(0, 1))
      core_length = RESET_MIN;
    else
      reg_length = RESET_MIN;
    launch_report(report);
    wait_beats(1'b1, random_range(0, output_count[report] - 1));
    both_resets(core_length, reg_length, random_offset(2.0));
    access_after_reset(FORMAT, 32'h0, 32'hFFFF_FFFF, "FORMAT after both resets");
    check_reg_reset_values("after both resets");
    restart_after_core_reset(report);
    wait_reg(REPORT_COUNT, 32'hFFFF_FFFF, 32'h0000_0001, 40, "REPORT_COUNT after both resets");

    // a START in flight when the core reset begins is never taken
    note("resets: START in flight at core reset");
    write_format(report);
    idle_valid = 1'b1;
    reg_write_word(CONTROL, START);
    ingest_allowed = 1'b1;
    #(random_offset(3.0));
    core_reset_pulse(random_length());
    access_after_reset(STATUS, 32'h0, INGEST_ARMED, "STATUS after core reset");
    wait_reg_cycles(6);
    check_reg(STATUS, 32'h0, "STATUS after a START in flight at core reset");
    wait_core_cycles(300);
    check_reg(STATUS, 32'h0, "STATUS after a START in flight at core reset");
    restart_after_core_reset(report);

    // START and BIST_START written while the core is in reset are refused
    note("resets: START and BIST_START during core reset");
    write_format(report);
    idle_valid = 1'b1;
    reg_write_word(EVENTS, EVENTS_MASK);
    saw_core_reset = 1'b0;
    fork
      core_reset_pulse(RESET_MIN + 20.0);
      begin
        #(8.0);
        reg_write_word(CONTROL, START);
        reg_write_word(CONTROL, BIST_START);
        repeat (4) begin
          reg_read_word(STATUS, status);
          if (status & CORE_RESET)
            saw_core_reset = 1'b1;
        end
      end
    join
    if (!saw_core_reset)
      fail("STATUS.CORE_RESET not seen during a 60 ns core reset");
    wait_reg(EVENTS, START_REFUSED | BIST_REFUSED, START_REFUSED | BIST_REFUSED, 20,
             "START_REFUSED and BIST_REFUSED after requests during core reset");
    wait_reg_cycles(6);
    check_reg(STATUS, 32'h0, "STATUS after requests during core reset");
    wait_core_cycles(300);
    check_reg(STATUS, 32'h0, "STATUS after requests during core reset");
    restart_after_core_reset(report);

    // START and BIST_START written as the core reset begins, before STATUS can show it
    note("resets: START and BIST_START as the core reset begins");
    requests_as_core_reset_begins(START, START_REFUSED);
    restart_after_core_reset(report);
    requests_as_core_reset_begins(BIST_START, BIST_REFUSED);
    restart_after_core_reset(report);

    // core reset clears the snapshots and keeps the register port's registers
    note("resets: core reset while idle keeps the register port's registers");
    wait_reg(REPORT_COUNT, 32'hFFFF_FFFF, 32'h0000_0001, 40, "REPORT_COUNT before core reset");
    wait_reg(AVG_SNR, 32'hFFFF_FFFF, avg_snr_of(report), 40, "AVG_SNR before core reset");
    reg_write_word(IRQ_ENABLE, REPORT_DONE);
    check_irq(1'b1, "with REPORT_DONE pending and enabled");
    #(random_offset(REG_PERIOD));
    core_reset_pulse(RESET_MIN);
    access_after_reset(IRQ_ENABLE, REPORT_DONE, 32'hFFFF_FFFF, "IRQ_ENABLE after core reset");
    wait_reg(REPORT_COUNT, 32'hFFFF_FFFF, 32'h0, 40, "REPORT_COUNT after core reset");
    wait_reg(AVG_SNR, 32'hFFFF_FFFF, 32'h0, 40, "AVG_SNR after core reset");
    check_reg(EVENTS, REPORT_DONE, "EVENTS after core reset");
    check_irq(1'b1, "after core reset with REPORT_DONE pending");
    reg_read_word(FORMAT, value);
    if (value !== (regs_words[17*report] & FORMAT_MASK))
      fail($sformatf("FORMAT after core reset expected %08h got %08h",
                     regs_words[17*report] & FORMAT_MASK, value));
    reg_write_word(EVENTS, EVENTS_MASK);
    reg_write_word(IRQ_ENABLE, 32'h0);
    run_one_report(report);
    check_idle(REPORT_DONE, REPORT_DONE);
  endtask

  // Memory BIST run

  task automatic test_bist();
    int          report;
    longint      start;
    longint      cycles;
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] words [0:16];
    report = first_report;
    for (int index = 0; index < 17; index++)
      words[index] = regs_words[17*report + index];

    // a full run on the correct memories
    note("bist: BIST_START with the block empty");
    check_reg(BIST_RESULT, 32'h0, "BIST_RESULT before the first run");
    idle_valid = 1'b1;
    reg_write_word(IRQ_ENABLE, BIST_DONE);
    reg_write_word(CONTROL, BIST_START);
    start = core_cycles;
    reg_read_word(STATUS, status);
    if (!(status & (BIST_PENDING | BIST_RUNNING)))
      fail($sformatf("STATUS %08h right after BIST_START, expected BIST_PENDING", status));
    poll_reg(STATUS, BIST_RUNNING, BIST_RUNNING, 20, "BIST_RUNNING after BIST_START", status);
    bist_quiet = 1'b1;

    // START refused and registers served while it runs
    write_format_words(words);
    reg_write_word(CONTROL, START);
    wait_reg(EVENTS, START_REFUSED, START_REFUSED, 20, "START_REFUSED during the BIST");
    check_reg(FORMAT, words[0] & FORMAT_MASK, "FORMAT during the BIST");
    wait_reg(STATUS, 32'h7F, BIST_RUNNING, 10, "STATUS during the BIST");
    reg_write_word(EVENTS, START_REFUSED);

    // wait for the interrupt
    while (!reg_irq && !failed) begin
      @(posedge reg_clk);
      if (core_cycles - start > 2 * BIST_OPERATIONS)
        fail($sformatf("BIST not done after %0d cycles", core_cycles - start));
    end
    #(SKEW);
    cycles = core_cycles - start;
    note($sformatf("bist: done after about %0d core cycles", cycles));
    reg_read_word(STATUS, status);
    if (status & BIST_RUNNING)
      fail($sformatf("STATUS %08h with BIST_DONE raised", status));
    bist_quiet = 1'b0;
    if (cycles < BIST_OPERATIONS || cycles > BIST_OPERATIONS + BIST_OPERATIONS / 10)
      fail($sformatf("BIST took %0d core cycles, expected %0d operations and about 20,500 cycles",
                     cycles, BIST_OPERATIONS));
    $display("FIGURE bist_cycles %0d", cycles);
    check_reg(EVENTS, BIST_DONE, "EVENTS after the BIST");
    wait_reg(BIST_RESULT, 32'h0001_0000, 32'h0001_0000, 40, "BIST_RESULT.DONE after the BIST");
    check_reg(BIST_RESULT, 32'h0001_0000,
              "BIST_RESULT ([9:0] FAIL_MAP, [16] DONE, [17] FAIL) after the BIST on good memories");
    reg_write_word(EVENTS, BIST_DONE);
    check_irq(1'b0, "after clearing BIST_DONE");
    reg_write_word(IRQ_ENABLE, 32'h0);

    // the memories hold reports again
    note("bist: a report after the BIST");
    run_one_report(report);

    // BIST_START refused while a report is in the block; the report continues
    note("bist: BIST_START while a report is in the block");
    idle_valid = 1'b0;
    set_ready(READY_LOW);
    write_format(report);
    start_report(report);
    wait_reg(STATUS, INGEST_ARMED, INGEST_ARMED, 20, "INGEST_ARMED");
    reg_write_word(CONTROL, BIST_START);
    wait_reg(EVENTS, BIST_REFUSED, BIST_REFUSED, 20, "BIST_REFUSED while armed");
    reg_write_word(EVENTS, BIST_REFUSED);
    sender_queue.push_back(report);
    wait_ingest_closed(report);
    reg_write_word(CONTROL, BIST_START);
    wait_reg(EVENTS, BIST_REFUSED, BIST_REFUSED, 20, "BIST_REFUSED with a report held");
    reg_write_word(EVENTS, BIST_REFUSED);
    ready_stop_after = outputs_seen + output_count[report] / 2;
    ready_mode       = READY_STOP_PAIR;
    while (ready_mode != READY_LOW && !failed)
      wait_core_cycles(1);
    reg_write_word(CONTROL, BIST_START);
    wait_reg(EVENTS, BIST_REFUSED, BIST_REFUSED, 20, "BIST_REFUSED during output");
    check_reg(BIST_RESULT, 32'h0001_0000, "BIST_RESULT after refused BIST_STARTs");
    set_ready(READY_HIGH);
    wait_outputs(100000);
    check_idle(REPORT_DONE | BIST_REFUSED, REPORT_DONE | BIST_REFUSED);
    reg_write_word(EVENTS, EVENTS_MASK);

    // core reset clears BIST_RESULT
    note("bist: core reset after the BIST");
    check_reg(BIST_RESULT, 32'h0001_0000, "BIST_RESULT before core reset");
    #(random_offset(REG_PERIOD));
    core_reset_pulse(RESET_MIN);
    access_after_reset(BIST_RESULT, 32'h0, 32'h0, "BIST_RESULT after core reset");
    wait_reg(BIST_RESULT, 32'hFFFF_FFFF, 32'h0, 40, "BIST_RESULT after core reset");

    // a second BIST_START while the first is pending is refused at once
    note("bist: BIST_START twice, then core reset during the BIST");
    idle_valid = 1'b1;
    reg_write_word(CONTROL, BIST_START);
    reg_write_word(CONTROL, BIST_START);
    wait_reg(EVENTS, EVENTS_MASK, BIST_REFUSED, 4, "BIST_REFUSED for BIST_START while BIST_PENDING");
    reg_write_word(EVENTS, BIST_REFUSED);
    poll_reg(STATUS, BIST_RUNNING, BIST_RUNNING, 20, "BIST_RUNNING after the second BIST_START",
             status);

    // core reset stops a running BIST
    bist_quiet = 1'b1;
    wait_core_cycles(random_range(500, 3000));
    bist_quiet = 1'b0;
    #(random_offset(core_period));
    core_reset_pulse(random_length());
    access_after_reset(STATUS, 32'h0, BIST_RUNNING, "STATUS after core reset during the BIST");
    wait_reg(STATUS, 32'h7F, 32'h0, 20, "STATUS after core reset during the BIST");
    wait_core_cycles(200);
    check_reg(STATUS, 32'h0, "STATUS after core reset during the BIST");
    check_reg(BIST_RESULT, 32'h0, "BIST_RESULT after a BIST stopped by core reset");
    check_reg(EVENTS, 32'h0, "EVENTS after a BIST stopped by core reset");
    run_one_report(report);
    check_idle(REPORT_DONE, REPORT_DONE);
  endtask

  // BIST on memories with a fault in every macro
  task automatic test_bist_fault();
    localparam logic [31:0] FAILED = 32'h0003_03FF;
    logic [31:0] value;
    longint      start;
    int          reads;
    if (!$test$plusargs("fakeram_fault")) begin
      fail("the bist run with a memory fault needs +fakeram_fault for the memory model");
      return;
    end
    idle_valid = 1'b1;
    reg_write_word(IRQ_ENABLE, BIST_DONE);

    // every macro fails, and the result shows it
    for (int run = 0; run < 2 && !failed; run++) begin
      note($sformatf("bist: BIST_START %0d with a faulty cell in every macro", run + 1));
      reg_write_word(CONTROL, BIST_START);
      start = core_cycles;
      if (run > 0)
        wait_reg(BIST_RESULT, 32'hFFFF_FFFF, 32'h0, 20, "BIST_RESULT cleared by BIST_START");
      poll_reg(STATUS, BIST_RUNNING, BIST_RUNNING, 20, "BIST_RUNNING after BIST_START", value);
      bist_quiet = 1'b1;
      while (!reg_irq && !failed) begin
        @(posedge reg_clk);
        if (core_cycles - start > 2 * BIST_OPERATIONS)
          fail($sformatf("BIST not done after %0d cycles", core_cycles - start));
      end
      #(SKEW);
      wait_reg(STATUS, BIST_RUNNING, 32'h0, 4, "BIST_RUNNING with BIST_DONE raised");
      bist_quiet = 1'b0;
      wait_reg(BIST_RESULT, 32'h0001_0000, 32'h0001_0000, 40, "BIST_RESULT.DONE after the BIST");
      check_reg(BIST_RESULT, FAILED,
                "BIST_RESULT ([9:0] FAIL_MAP, [16] DONE, [17] FAIL) with every macro faulty");
      check_reg(EVENTS, BIST_DONE, "EVENTS after the BIST");
      reg_write_word(EVENTS, BIST_DONE);
    end
    reg_write_word(IRQ_ENABLE, 32'h0);

    // core reset clears the whole result at once
    note("bist: core reset after the failed BIST");
    #(random_offset(REG_PERIOD));
    core_reset_pulse(RESET_MIN);
    reads = 0;
    do begin
      reg_read_word(BIST_RESULT, value);
      reads++;
      if (value !== FAILED && value !== 32'h0)
        fail($sformatf("BIST_RESULT %08h after core reset, expected %08h or 0, never a mix", value,
                       FAILED));
    end while (value !== 32'h0 && reads < 40 && !failed);
    if (value !== 32'h0)
      fail($sformatf("BIST_RESULT %08h after core reset, expected 0", value));
    check_idle(32'h0, 32'h0);
  endtask

  // Second case

  // Load another case in place of the run's own, count its totals from here, and give the
  // watchdog its traffic and the given extra cycles.
  task automatic switch_case(input string name, input longint extra_cycles);
    case_name = name;
    load_case();
    if (failed)
      return;
    first_report  = 0;
    report_span   = report_total;
    format_loaded = -1;
    foreach (report_streamed[index])
      report_streamed[index] = 1'b0;
    case_done_base    = expected_done;
    case_dropped_base = expected_dropped;
    watchdog_ns += 2.0 * real'(traffic_estimate() + extra_cycles) * core_period;
  endtask

  // every report of the +then case after the run, back to back with mtx_ready high
  task automatic run_then_case();
    if (then_case == "" || failed)
      return;
    note($sformatf("then: case %s after the run", then_case));
    switch_case(then_case, 0);
    if (failed)
      return;
    run_case(0, READY_HIGH);
  endtask

  // Main

  // The deadline may move on while the watchdog waits, when a run loads a second case. It is
  // kept to the nanosecond, because a wait for the remainder of a picosecond rounds to zero.
  initial begin : watchdog
    wait (setup_done);
    while (watchdog_ns - $realtime >= 1.0)
      #(watchdog_ns - $realtime);
    fail($sformatf("watchdog: run %s not finished after %0.0f ns", test_name, watchdog_ns));
  end

  // core cycles that the loaded reports need, with margin
  function automatic longint traffic_estimate();
    longint groups;
    groups = 0;
    for (int report = first_report; report < first_report + report_span; report++)
      groups += groups_of(report);
    return 40 * groups + 4 * longint'(summary[2]) + 4000 * report_span + 20000;
  endfunction

  // plusargs, case tables and watchdog
  task automatic setup_run();
    longint estimate;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0416;
    if (!$value$plusargs("then=%s", then_case))
      then_case = "";
    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "stalls":                      case_name = "short";
        "registers", "resets", "bist": case_name = "bist_idle";
        default:                       case_name = test_name;
      endcase
    end
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 32'h1;
    reg_phase = 0.05 + real'((32'(seed) * 32'd2654435761) % 32'd3900) / 1000.0;
    foreach (report_streamed[index])
      report_streamed[index] = 1'b0;
    foreach (report_first_cycle[index]) begin
      report_first_cycle[index] = 0;
      report_last_cycle[index]  = 0;
    end
    $display("[0.000 ns] run %s, case %s, seed %0d, core_clk %0.4f ns, reg_clk phase %0.3f ns",
             test_name, case_name, seed, core_period, reg_phase);

    load_case();
    if (failed)
      return;
    if (!$value$plusargs("first=%d", first_report))
      first_report = 0;
    if (!$value$plusargs("reports=%d", report_span))
      report_span = report_total - first_report;
    if (first_report < 0 || report_span < 1 || first_report + report_span > report_total) begin
      fail($sformatf("reports %0d to %0d are not in case %s", first_report,
                     first_report + report_span - 1, case_name));
      return;
    end

    // watchdog from the size of the traffic
    estimate = traffic_estimate();
    case (test_name)
      "errors":    estimate += 2060 * 150;
      "formats":   estimate *= 2;
      "ring":      estimate += 40000;
      "bist":      estimate += 4 * BIST_OPERATIONS + 8 * estimate;
      "resets":    estimate += 16 * estimate + 100000;
      "registers": estimate += 3 * estimate + 50000;
      default:     ;
    endcase
    watchdog_ns = 2.0 * real'(estimate) * core_period;
  endtask

  initial begin : main
    setup_run();
    setup_done = 1'b1;
    if (!failed) begin
      if (test_name == "shift") begin
        test_shift();
      end else begin
        initial_reset();
        case (test_name)
          "workload":  test_workload();
          "formats":   test_formats();
          "mixed":     test_mixed();
          "stalls":    test_stalls();
          "errors":    test_errors();
          "ring":      test_ring();
          "registers": test_registers();
          "resets":    test_resets();
          "bist":      if ($test$plusargs("fakeram_fault")) test_bist_fault(); else test_bist();
          default:     fail($sformatf("unknown run %s", test_name));
        endcase
      end
      run_then_case();
      finish_run();
    end
  end

endmodule
