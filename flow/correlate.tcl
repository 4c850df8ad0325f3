# Hold correlation between global-route estimate and extraction
#
# Times the worst hold endpoints of one mode at one corner on one database,
# either with the flow's global-route estimate (no CORRELATE_SPEF) or with an
# extracted SPEF, and writes one row per endpoint and every net of its paths,
# so that scripts/correlate.py can compare the two views endpoint by endpoint.
# Run from the repository root with the sign-off mode's SDC. The endpoints are
# the CORRELATE_COUNT worst of this view, or those listed in CORRELATE_ENDS.

set corner $::env(CORRELATE_CORNER)
set work $::env(CORRELATE_WORK)
file mkdir $work

# Read the corner's libraries
# ICG arcs carry a 'when' that OpenSTA reads as blocking the clock with SE
# held at 1, which leaves every gated register untimed in test modes, so
# the sequential libraries are read from a copy without it.
set platform /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set lib [lindex [glob $platform/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
    if { $group eq "SEQ" } {
      if { [string match *.gz $lib] } {
        set text [exec zcat $lib]
      } else {
        set file [open $lib]
        set text [read $file]
        close $file
      }
      set lib $work/[file rootname [file tail $lib]].lib
      set file [open $lib w]
      puts $file [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
      close $file
    }
    read_liberty $lib
  }
}
read_liberty $platform/fakeram_256x128.lib
read_db $::env(CORRELATE_DB)

# Load the parasitics of the view
if { [info exists ::env(CORRELATE_SPEF)] && $::env(CORRELATE_SPEF) ne "" } {
  # Read with the file's own hierarchy divider
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(CORRELATE_SPEF)] 1]
  sta::set_path_divider $divider
  read_spef $::env(CORRELATE_SPEF)
  sta::set_path_divider /
  set view extracted
} else {
  source /opt/orfs/flow/platforms/asap7/setRC.tcl
  if { [info exists ::env(CORRELATE_LAYER_RC)] && $::env(CORRELATE_LAYER_RC) ne "" } {
    source $::env(CORRELATE_LAYER_RC)
  }
  estimate_parasitics -global_routing
  set view estimate
}

# Constrain the mode as sign-off does
set ::clock_tree_built 1
source $::env(CORRELATE_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation

# Pick the endpoints
set ends {}
if { [info exists ::env(CORRELATE_ENDS)] && $::env(CORRELATE_ENDS) ne "" } {
  set file [open $::env(CORRELATE_ENDS)]
  foreach line [split [read $file] \n] {
    if { $line ne "" } {
      lappend ends $line
    }
  }
  close $file
} else {
  foreach path_end [find_timing_paths -path_delay min -group_path_count $::env(CORRELATE_COUNT) \
                      -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [get_full_name [$path_end pin]]
  }
}
puts "correlate: $view view, [llength $ends] endpoints"

# Write each endpoint with its full path report
set out [open $::env(CORRELATE_OUT) w]
puts $out "# view $view corner $corner sdc [file tail $::env(CORRELATE_SDC)]"
set done 0
foreach end_name $ends {
  set pin [get_pins -quiet $end_name]
  if { $pin eq "" } {
    puts $out "missing\t$end_name"
    continue
  }
  set path_end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
  if { $path_end eq "" } {
    puts $out "untimed\t$end_name"
    continue
  }
  set data [$path_end path]
  set start [lindex [$data pins] 0]
  puts $out [format "end\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $end_name [get_full_name $start] \
    [get_name [$path_end target_clk]] \
    [expr { [$path_end slack] * 1e12 }] [expr { [$path_end data_arrival_time] * 1e12 }] \
    [expr { [$path_end data_required_time] * 1e12 }] [expr { [$path_end source_clk_latency] * 1e12 }] \
    [expr { [$path_end target_clk_delay] * 1e12 }] [expr { [$path_end margin] * 1e12 }] \
    [expr { [$path_end clk_skew] * 1e12 }]]
  report_checks -path_delay min -to $pin -format full_clock_expanded -fields {net input_pin} -digits 3 > $work/path.rpt
  set file [open $work/path.rpt]
  puts $out "report\t$end_name"
  puts -nonewline $out [read $file]
  puts $out "endreport"
  close $file
  incr done
  if { $done % 50 == 0 } {
    puts "correlate: $done of [llength $ends] endpoints written"
  }
}
close $out
puts "correlate: wrote $::env(CORRELATE_OUT)"
