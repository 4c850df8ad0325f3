// Reset X testbench

`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 1.0416;
  localparam realtime REG_PERIOD  = 4.0;
  localparam realtime REG_OFFSET  = 0.37;
  localparam int      OUTPUTS     = 21;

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
  logic         mtx_ready   = 1'b1;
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

  // Cones of the control outputs, written by the driver script
  `include "reset_x_cones.svh"

  // functional clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(REG_OFFSET);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // control outputs in one vector, numbered as in the cone include
  wire [OUTPUTS-1:0] controls = {scan_out, reg_irq, reg_ack, mtx_last, mtx_valid, rpt_ready};

  function automatic string control_name(input int index);
    case (index)
      0:       return "rpt_ready";
      1:       return "mtx_valid";
      2:       return "mtx_last";
      3:       return "reg_ack";
      4:       return "reg_irq";
      default: return $sformatf("scan_out[%0d]", index - 5);
    endcase
  endfunction

  // the interface's values in reset: all low, scan_out because test_mode is 0
  function automatic bit low_in_reset(input int index);
    return index != 2;
  endfunction

  // One register access, held until reg_ack
  task automatic register_access(input logic write, input logic [5:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit acknowledged);
    @(posedge reg_clk);
    #0.1;
    reg_req      = 1'b1;
    reg_write    = write;
    reg_addr     = address;
    reg_wdata    = data;
    acknowledged = 1'b0;
    for (int cycle = 0; cycle < 8 && !acknowledged; cycle++) begin
      @(posedge reg_clk);
      acknowledged = reg_ack === 1'b1;
    end
    read_data = reg_rdata;
    #0.1;
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  endtask

  int unknown_samples [OUTPUTS];
  int high_samples    [OUTPUTS];
  int reset_errors    [OUTPUTS];
  int first_unknown   [OUTPUTS];

  initial begin : main
    realtime     reset_ns;
    int          settle_cycles;
    int          check_cycles;
    int          failures;
    int          data_unknown;
    logic [31:0] read_data;
    bit          acknowledged;

    if (!$value$plusargs("reset_ns=%f", reset_ns))
      reset_ns = 50.0;
    if (!$value$plusargs("settle_cycles=%d", settle_cycles))
      settle_cycles = 32;
    if (!$value$plusargs("check_cycles=%d", check_cycles))
      check_cycles = 64;
    $display("RESET: both resets low for %0.1f ns with both clocks running", reset_ns);

    // Hold both resets, and sample the outputs in the last 4.5 ns of the reset
    for (int index = 0; index < OUTPUTS; index++) begin
      reset_errors[index]    = 0;
      unknown_samples[index] = 0;
      high_samples[index]    = 0;
      first_unknown[index]   = -1;
    end
    #(reset_ns - 4.5);
    repeat (4) begin
      @(negedge core_clk);
      for (int index = 0; index < OUTPUTS; index++)
        if (low_in_reset(index) && controls[index] !== 1'b0)
          reset_errors[index]++;
    end
    #(reset_ns - $realtime);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    $display("RESET: released at %0.3f ns", $realtime);

    // Let the synchronizers and reset pipelines finish
    repeat (settle_cycles) @(posedge core_clk);
    if ($test$plusargs("force_x")) begin
      $display("RESET: self-test forces a flop of reg_irq to X");
      force_x_source();
    end

    // Enable every interrupt and read EVENTS, so that reg_irq shows the events' state
    failures = 0;
    if ($test$plusargs("enable_irq")) begin
      register_access(1'b1, 6'h04, 32'h3F, read_data, acknowledged);
      if (acknowledged)
        register_access(1'b0, 6'h03, 32'h0, read_data, acknowledged);
      if (!acknowledged) begin
        failures++;
        $display("RESET: no reg_ack for a register access after reset");
      end
      $display("RESET: IRQ_ENABLE written with 0x3F, EVENTS reads %h", read_data);
    end

    // Sample every control output between core_clk edges
    for (int cycle = 0; cycle < check_cycles; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(controls[index])) begin
          unknown_samples[index]++;
          if (first_unknown[index] < 0)
            first_unknown[index] = cycle;
        end else if (controls[index]) begin
          high_samples[index]++;
        end
      end
    end

    // Report each output
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] != 0) begin
        failures++;
        $display("OUTPUT %s FAIL: unknown in %0d of %0d samples after reset, first in cycle %0d",
                 control_name(index), unknown_samples[index], check_cycles, first_unknown[index]);
        report_x_sources(index);
      end else begin
        $display("OUTPUT %s PASS: known in %0d samples after reset, high in %0d",
                 control_name(index), check_cycles, high_samples[index]);
      end
      if (reset_errors[index] != 0) begin
        failures++;
        $display("OUTPUT %s FAIL: not low in %0d of 4 samples at the end of reset",
                 control_name(index), reset_errors[index]);
      end
    end

    // Data outputs may stay unknown, since they are qualified by the control outputs
    data_unknown = 0;
    foreach (mtx_data[bit_index])
      data_unknown += int'($isunknown(mtx_data[bit_index]));
    $display("RESET: not checked: %0d of 256 mtx_data bits unknown, mtx_index %b, mtx_beat %b, mtx_snr %b, reg_rdata %h",
             data_unknown, mtx_index, mtx_beat, mtx_snr, reg_rdata);

    if (failures == 0)
      $display("RESET PASS: %0d control outputs known after reset", OUTPUTS);
    else
      $display("RESET FAIL: %0d checks", failures);
    $finish;
  end

endmodule
