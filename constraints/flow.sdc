# Triglav-BFD implementation constraints

# Functional clocks
create_clock -name core_clk -period 1041.6 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Scan clocks, in phase as in capture
# Shift staggers them, which only widens hold between stripes, and no chain leaves its stripe.
create_clock -name scan_clk0 -period 5000 -waveform {0 2500} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 5000 -waveform {0 2500} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 5000 -waveform {0 2500} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 5000 -waveform {0 2500} [get_ports scan_clk3]
set_clock_uncertainty -setup 150 [get_clocks scan_clk*]
set_clock_uncertainty -hold 8 [get_clocks scan_clk*]

# Skew between the four scan clock pins in capture
# The controller pulses one scan clock per capture cycle, and 50 ps of hold
# uncertainty between different scan clocks keeps the block safe if it does not.
# The tree and global-route stages add the flow's own margin for the
# global-route estimate's error between scan clocks (flow/scan_hold_margin.tcl),
# so that changing it reruns no earlier stage.
foreach launch {0 1 2 3} {
  foreach capture {0 1 2 3} {
    if {$launch != $capture} {
      set_clock_uncertainty -hold 50 -from [get_clocks scan_clk$launch] -to [get_clocks scan_clk$capture]
    }
  }
}

# Clock muxes
# Keep test_mode and scan_enable free, so that repair sees the paths of every mode.
# Time functional and scan clocks apart, since the clock muxes pass only one set at a time
set_clock_groups -physically_exclusive -group {core_clk reg_clk} -group {scan_clk0 scan_clk1 scan_clk2 scan_clk3}

source [file join [file dirname [info script]] common.tcl]

# Ports and crossings
source [file join [file dirname [info script]] functional.tcl]
source [file join [file dirname [info script]] scan.tcl]
