# Triglav-BFD functional ports and crossings

# Report stream
set outside [at_mean_arrival core_clk]
set report_inputs [get_ports {rpt_data* rpt_valid rpt_last}]
set_input_delay {*}$outside -max 470 $report_inputs
set_input_delay {*}$outside -min 0 $report_inputs
set_output_delay {*}$outside -max 470 [get_ports rpt_ready]
set_output_delay {*}$outside -min 0 [get_ports rpt_ready]

# Matrix stream
set matrix_outputs [get_ports {mtx_data* mtx_index* mtx_beat* mtx_snr* mtx_last mtx_valid}]
set_input_delay {*}$outside -max 520 [get_ports mtx_ready]
set_input_delay {*}$outside -min 0 [get_ports mtx_ready]
set_output_delay {*}$outside -max 520 $matrix_outputs
set_output_delay {*}$outside -min 0 $matrix_outputs

# Register port
set outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata* reg_irq}]
set_input_delay {*}$outside -max 1600 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 1600 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# Resets
# The delays only give the pins a clock. The bounds below time their paths.
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival reg_clk] 0 [get_ports reg_rst_n]
# Bound the asynchronous core reset on its way to the core reset synchronizer
set_max_delay 1041.6 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks core_clk]
# Skip hold on the core reset, whose edges are asynchronous to core_clk
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks core_clk]
# Bound the asynchronous register-port reset on its way to its synchronizer
set_max_delay 1041.6 -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_clocks reg_clk]
# Skip hold on the register-port reset, whose edges are asynchronous to reg_clk
set_false_path -hold -from [get_ports reg_rst_n] -to [get_clocks reg_clk]

# Crossings between core_clk and reg_clk
# Bound register-port requests and held format data into the core to one core_clk period
set_max_delay 1041.6 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Skip hold into the core, since the paths end on synchronizers or on data held across the handshake
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Bound core flags, acknowledges and held snapshots into the register port to one core_clk period
set_max_delay 1041.6 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Skip hold into the register port, since the paths end on synchronizers or on held snapshots
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
