# Triglav-BFD scan-mode ports

# Scan chains, four on each phase clock
foreach {clock chains} {
  scan_clk0 {0 1 2 3}
  scan_clk1 {4 5 6 7}
  scan_clk2 {8 9 10 11}
  scan_clk3 {12 13 14 15}
} {
  set outside [at_mean_arrival $clock]
  set chain_inputs {}
  set chain_outputs {}
  foreach chain $chains {
    lappend chain_inputs "scan_in\[$chain\]"
    lappend chain_outputs "scan_out\[$chain\]"
  }
  set_input_delay {*}$outside -max 2200 [get_ports $chain_inputs]
  set_input_delay {*}$outside -min 0 [get_ports $chain_inputs]
  set_output_delay {*}$outside -max 2200 [get_ports $chain_outputs]
  set_output_delay {*}$outside -min 0 [get_ports $chain_outputs]
}

# Resets, data and test ports, against scan_clk0
# The delays are added to the functional ones, which the flow's SDC keeps as well.
set outside [at_mean_arrival scan_clk0]
set test_inputs [get_ports {core_rst_n reg_rst_n rpt_data* rpt_valid rpt_last mtx_ready reg_req reg_write reg_addr* reg_wdata* test_mode scan_enable}]
set test_outputs [get_ports {rpt_ready mtx_data* mtx_index* mtx_beat* mtx_snr* mtx_last mtx_valid reg_ack reg_rdata* reg_irq}]
set_input_delay {*}$outside -add_delay -max 2200 $test_inputs
set_input_delay {*}$outside -add_delay -min 0 $test_inputs
set_output_delay {*}$outside -add_delay -max 2200 $test_outputs
set_output_delay {*}$outside -add_delay -min 0 $test_outputs
