# Triglav-BFD scan enable constraints

# Scan clocks, all four in phase
# The test sequence changes scan_enable 2200 ps into the last load cycle and into the capture
# cycle, after every scan clock edge of that cycle, so the next edges of all four clocks come
# at most 2800 ps later. Clocks in phase give every path that window.
create_clock -name scan_clk0 -period 5000 -waveform {0 2500} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 5000 -waveform {0 2500} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 5000 -waveform {0 2500} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 5000 -waveform {0 2500} [get_ports scan_clk3]
set_clock_uncertainty -setup 150 [get_clocks scan_clk*]
set_clock_uncertainty -hold 8 [get_clocks scan_clk*]

# Skew between the four scan clock pins
# As in capture, 50 ps of hold uncertainty between different scan clocks keeps the block safe
# if the controller pulses two of them in one cycle.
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

source [file join [file dirname [info script]] common.tcl]

# Ports
# scan.tcl gives scan_enable its 2200 ps budget against scan_clk0. Left free, it is timed to the
# SE pin of every scan flop and to the SRAM clock gate enables.
source [file join [file dirname [info script]] scan.tcl]

# Functional clock pins, which reach nothing past the clock muxes in test mode
set outside [at_mean_arrival scan_clk0]
set_input_delay {*}$outside -max 2200 [get_ports {core_clk reg_clk}]
set_input_delay {*}$outside -min 0 [get_ports {core_clk reg_clk}]
