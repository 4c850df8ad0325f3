# Triglav-BFD functional constraints

# Clocks
create_clock -name core_clk -period 1041.6 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Mode
# Select the functional clocks at the clock muxes and leave the clock gates to their enables
set_case_analysis 0 [get_ports test_mode]
# Select D at every scan flop
set_case_analysis 0 [get_ports scan_enable]
# Disable the SI checks of the scan flops, since scan_enable selects D. The kit's unconditional SI arc would
# otherwise time the chains, and scan_in at its test budget, in core_clk.
set_disable_timing -from CLK -to SI [get_lib_cells */SDFHx*]

source [file join [file dirname [info script]] common.tcl]

# Ports and crossings
source [file join [file dirname [info script]] functional.tcl]

# Test ports
# No timed path reaches them in functional use. They keep the test budget, against reg_clk.
set outside [at_mean_arrival reg_clk]
set test_inputs [get_ports {test_mode scan_enable scan_clk* scan_in*}]
set_input_delay {*}$outside -max 2200 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 2200 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
