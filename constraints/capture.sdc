# Triglav-BFD scan capture constraints

# Scan clocks, all four in phase
create_clock -name scan_clk0 -period 5000 -waveform {0 2500} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 5000 -waveform {0 2500} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 5000 -waveform {0 2500} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 5000 -waveform {0 2500} [get_ports scan_clk3]
set_clock_uncertainty -setup 150 [get_clocks scan_clk*]
set_clock_uncertainty -hold 8 [get_clocks scan_clk*]

# Skew between the four scan clock pins in capture
# The controller pulses one scan clock per capture cycle, and 50 ps of hold
# uncertainty between different scan clocks keeps the block safe if it does not.
foreach launch {0 1 2 3} {
  foreach capture {0 1 2 3} {
    if {$launch != $capture} {
      set_clock_uncertainty -hold 50 -from [get_clocks scan_clk$launch] -to [get_clocks scan_clk$capture]
    }
  }
}

# Mode
# Select the scan clocks at the clock muxes and hold every clock gate open
set_case_analysis 1 [get_ports test_mode]
# Select D at every scan flop
set_case_analysis 0 [get_ports scan_enable]

source [file join [file dirname [info script]] common.tcl]

# Ports
source [file join [file dirname [info script]] scan.tcl]

# Functional clock pins, which reach nothing past the clock muxes in test mode
set outside [at_mean_arrival scan_clk0]
set_input_delay {*}$outside -max 2200 [get_ports {core_clk reg_clk}]
set_input_delay {*}$outside -min 0 [get_ports {core_clk reg_clk}]
