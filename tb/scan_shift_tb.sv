// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int      CHAINS      = 16;
  localparam int      PHASES      = 4;
  localparam int      LEAD_BITS   = 32;
  localparam realtime FIRST_EDGE  = 10.0;

  // ports
  logic         core_clk    = 1'b0;
  logic         core_rst_n  = 1'b1;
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
  logic         reg_rst_n   = 1'b1;
  logic         reg_req     = 1'b0;
  logic         reg_write   = 1'b0;
  logic [5:0]   reg_addr    = '0;
  logic [31:0]  reg_wdata   = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
  logic         test_mode   = 1'b1;
  logic         scan_enable = 1'b1;
  logic [3:0]   scan_clk    = '0;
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
    .scan_clk0   (scan_clk[0]),
    .scan_clk1   (scan_clk[1]),
    .scan_clk2   (scan_clk[2]),
    .scan_clk3   (scan_clk[3]),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // shift waveform in ps
  int period_ps;
  int rise_ps [PHASES];
  int fall_ps [PHASES];

  // chain table
  int chain_in     [CHAINS];
  int chain_out    [CHAINS];
  int chain_phase  [CHAINS];
  int chain_length [CHAINS];
  int chain_invert [CHAINS];
  int chain_seen   [CHAINS];

  // results per chain
  int checked    [CHAINS];
  int mismatches [CHAINS];
  int unknowns   [CHAINS];
  int first_bad  [CHAINS];

  int     longest;
  int     shifts;
  int     failures;
  logic   table_ready = 1'b0;
  logic   shift_done  = 1'b0;

  // Read the chain table written by the driver script
  task automatic read_table();
    string path;
    int    file;
    int    fields;
    int    index;
    int    port_in;
    int    port_out;
    int    phase;
    int    length;
    int    invert;
    int    rows;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains=FILE given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %s", path);
      $finish;
    end
    fields = $fscanf(file, "%d %d %d %d %d %d %d %d %d\n", period_ps, rise_ps[0], fall_ps[0],
                     rise_ps[1], fall_ps[1], rise_ps[2], fall_ps[2], rise_ps[3], fall_ps[3]);
    if (fields != 9) begin
      $display("SCAN FAIL: no shift waveform in the first line of %s", path);
      $finish;
    end
    foreach (rise_ps[phase]) begin
      if (rise_ps[phase] < 0 || rise_ps[phase] >= period_ps || fall_ps[phase] <= rise_ps[phase] ||
          fall_ps[phase] >= rise_ps[phase] + period_ps) begin
        $display("SCAN FAIL: scan_clk%0d rises at %0d ps and falls at %0d ps in a %0d ps period",
                 phase, rise_ps[phase], fall_ps[phase], period_ps);
        $finish;
      end
    end
    foreach (chain_seen[chain])
      chain_seen[chain] = 0;
    rows = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %d %d %d\n", index, port_in, port_out, phase, length, invert);
      if (fields <= 0)
        break;
      if (fields != 6 || index < 0 || index >= CHAINS || port_in < 0 || port_in >= CHAINS ||
          port_out < 0 || port_out >= CHAINS || phase < 0 || phase >= PHASES || length < 1) begin
        $display("SCAN FAIL: bad row %0d in %s", rows, path);
        $finish;
      end
      chain_in[index]     = port_in;
      chain_out[index]    = port_out;
      chain_phase[index]  = phase;
      chain_length[index] = length;
      chain_invert[index] = invert;
      chain_seen[index]++;
      rows++;
    end
    $fclose(file);
    foreach (chain_seen[chain]) begin
      if (chain_seen[chain] != 1) begin
        $display("SCAN FAIL: chain %0d appears %0d times in %s", chain, chain_seen[chain], path);
        $finish;
      end
    end
  endtask

  // Shift one chain on its phase: compare and drive at the falling edge
  task automatic run_chain(input int chain);
    int          phase;
    int          length;
    logic [31:0] state;
    logic        bits [];
    logic        expected;
    logic        observed;

    phase  = chain_phase[chain];
    length = chain_length[chain];
    bits   = new[shifts];

    // 0011 lead-in, then a 32-bit LFSR seeded by the chain
    state = 32'h1 + 32'(chain) * 32'h9E37_79B9;
    for (int n = 0; n < shifts; n++) begin
      if (n < longest + LEAD_BITS) begin
        bits[n] = logic'((n >> 1) & 1);
      end else begin
        state   = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        bits[n] = state[0];
      end
    end

    checked[chain]    = 0;
    mismatches[chain] = 0;
    unknowns[chain]   = 0;
    first_bad[chain]  = -1;
    scan_in[chain_in[chain]] = bits[0];

    for (int edge_count = 0; edge_count < shifts; edge_count++) begin
      @(negedge scan_clk[phase]);
      observed = scan_out[chain_out[chain]];
      if (edge_count >= length - 1) begin
        expected = bits[edge_count - length + 1] ^ logic'(chain_invert[chain] != 0);
        checked[chain]++;
        if ($isunknown(observed)) begin
          unknowns[chain]++;
          if (first_bad[chain] < 0)
            first_bad[chain] = edge_count;
        end else if (observed !== expected) begin
          mismatches[chain]++;
          if (first_bad[chain] < 0)
            first_bad[chain] = edge_count;
        end
      end
      if (edge_count + 1 < shifts)
        scan_in[chain_in[chain]] = bits[edge_count + 1];
    end
  endtask

  // Four scan clocks on the description's waveform
  for (genvar phase = 0; phase < PHASES; phase++) begin : g_clock
    initial begin
      wait (table_ready);
      #(FIRST_EDGE + rise_ps[phase] / 1000.0);
      while (!shift_done) begin
        scan_clk[phase] = 1'b1;
        #((fall_ps[phase] - rise_ps[phase]) / 1000.0);
        scan_clk[phase] = 1'b0;
        #((period_ps - fall_ps[phase] + rise_ps[phase]) / 1000.0);
      end
    end
  end

  // One shifting process per chain
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    initial begin
      wait (table_ready);
      run_chain(chain);
    end
  end

  initial begin : main
    realtime start;
    string   polarity;
    read_table();

    // length of the run from the longest chain
    longest = 0;
    foreach (chain_length[chain])
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    shifts = 2 * (longest + LEAD_BITS);
    $display("SCAN: %0d chains, longest %0d flops, %0d shift cycles per chain", CHAINS, longest, shifts);
    foreach (rise_ps[phase])
      $display("SCAN: scan_clk%0d rises at %0d ps and falls at %0d ps of %0d ps", phase, rise_ps[phase],
               fall_ps[phase], period_ps);
    start = $realtime;
    table_ready = 1'b1;

    // wait for every chain to finish its last compare
    #(FIRST_EDGE);
    for (int cycle = 1; cycle <= shifts + 1; cycle++) begin
      #(period_ps / 1000.0);
      if (cycle % 500 == 0) begin
        $display("SCAN: %0d of %0d shift cycles", cycle, shifts);
        $fflush;
      end
    end
    shift_done = 1'b1;
    #(period_ps / 1000.0);

    // results per chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      polarity = chain_invert[chain] != 0 ? "inverting" : "non-inverting";
      if (checked[chain] != shifts - chain_length[chain] + 1 || mismatches[chain] != 0 ||
          unknowns[chain] != 0) begin
        failures++;
        $display("CHAIN %0d FAIL: phase %0d, length %0d, %s, %0d bits checked, %0d mismatches, %0d unknown, first at shift %0d",
                 chain, chain_phase[chain], chain_length[chain], polarity, checked[chain],
                 mismatches[chain], unknowns[chain], first_bad[chain]);
      end else begin
        $display("CHAIN %0d PASS: phase %0d, length %0d, %s, %0d bits checked",
                 chain, chain_phase[chain], chain_length[chain], polarity, checked[chain]);
      end
    end
    $display("SCAN: %0.1f ns of shift simulated", $realtime - start);
    if (failures == 0)
      $display("SCAN PASS: %0d chains", CHAINS);
    else
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
