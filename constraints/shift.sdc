# Triglav-BFD scan shift constraints

# Scan clocks, each phase an eighth of the period after the one before
create_clock -name scan_clk0 -period 5000 -waveform {0 2500} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 5000 -waveform {625 3125} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 5000 -waveform {1250 3750} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 5000 -waveform {1875 4375} [get_ports scan_clk3]
set_clock_uncertainty -setup 150 [get_clocks scan_clk*]
set_clock_uncertainty -hold 8 [get_clocks scan_clk*]

# Mode
# Select the scan clocks at the clock muxes and hold every clock gate open
set_case_analysis 1 [get_ports test_mode]
# Select SI at every scan flop and stop the SRAM clocks
set_case_analysis 1 [get_ports scan_enable]

# Functional checks across the stagger
# Disable the D checks of the scan flops, since scan_enable selects SI. The kit's unconditional D arc would
# otherwise time functional paths between stripes in 625 ps.
set_disable_timing -from CLK -to D [get_lib_cells */SDFHx*]
# Disable the enable checks of the clock gates, since test_mode holds every gate open. The kit's unconditional
# ENA arc would otherwise time functional enables between stripes in 625 ps.
set_disable_timing -from CLK -to ENA [get_lib_cells */ICGx*]

source [file join [file dirname [info script]] common.tcl]

# Ports
source [file join [file dirname [info script]] scan.tcl]

# Functional clock pins, which reach nothing past the clock muxes in test mode
set outside [at_mean_arrival scan_clk0]
set_input_delay {*}$outside -max 2200 [get_ports {core_clk reg_clk}]
set_input_delay {*}$outside -min 0 [get_ports {core_clk reg_clk}]
