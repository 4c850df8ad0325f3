# Detailed route of the timing ECO
# Reads the ECO's database (eco.tcl), in which the touched nets have new
# global routes and no wires, and every other net keeps its detailed route.

source $::env(SCRIPTS_DIR)/load.tcl
log_cmd read_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
if { ![grt::have_routes] } {
  error "eco: the ECO database has no global routes"
}
set block [ord::get_db_block]

# Route, and retry where the router stops on a pin without access point
# An ECO's detailed route on a routed block can stop with DRT-1231 on a pin
# of a net that the ECO did not touch (route-17's ECO stopped so after 41
# minutes). The wires of every net on the instance of each pin that the
# stopped route named are removed and the route is started again, up to
# TRIGLAV_ECO_ROUTE_RETRIES times. The log of this session names the pins; the
# error that reaches Tcl carries only the message's number. On route-19 the
# router named two pins at once, and the one left over stopped it again
# (run record Timing ECO on route-19). Each start runs the router's first
# iteration over the whole die again.
set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set retries 0
while { [catch { log_cmd detailed_route {*}$route_args } message] } {
  if { ![string match *DRT-1231* $message] || $retries >= $::env(TRIGLAV_ECO_ROUTE_RETRIES) } {
    error "eco: detailed route stopped after $retries retries: $message"
  }
  incr retries
  set lines [split [read [set channel [open $log]]] \n]
  close $channel
  # Every pin that the stopped route named, since the last retry
  set pins {}
  foreach line $lines {
    if { [string match "eco: retry *" $line] } {
      set pins {}
    }
    if { [regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] } {
      lappend pins $pin
    }
  }
  if { $pins eq {} } {
    error "eco: DRT-1231 reported, but no pin found in $log"
  }
  set nets {}
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
    if { $inst eq "NULL" } {
      error "eco: instance of pin $pin not found"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        lappend nets [$net getName]
      }
    }
  }
  set pin [join $pins ", "]
  puts "eco: retry $retries after DRT-1231 on $pin: wiring removed from [llength $nets] nets: $nets"
}

# Antennas: one round of repair, as the flow's route stage does
if { [check_antennas] } {
  repair_antennas
  log_cmd detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if { ![design_is_routed] } {
  error "eco: the design has unrouted nets"
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco_grt.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
