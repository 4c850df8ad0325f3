# Triglav-BFD hand-off: the timing model against the flat block
#
# The model is instantiated in a wrapper with the same ports and timed in the
# flat session's port context (clocks, port delays from the clock edge, loads,
# BUFx4 drives, case analysis on ports; no derate, since the model has none),
# with clocks propagated, on the same path ends that the flat session timed:
# for each port, side and capture clock the worst slack. Paths bounded by a
# set_max_delay (the resets in func and bist) and, in func and bist, paths
# between core_clk and reg_clk are left out: their bounds are exceptions of the
# SDC, which integration applies at its level, not arcs of the model.

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)
proc say {text} { puts "handoff_compare $::mode $::corner: $text"; flush stdout }

# The model's latest clock-to-output for max paths, its earliest for min paths
read_liberty -max $::env(HANDOFF_MODEL)
read_liberty -min [file rootname $::env(HANDOFF_MODEL)]_min.lib
read_liberty $::env(HANDOFF_DRIVER_LIB)

# Wrapper with the pin file's signal ports
set channel [open $::env(HANDOFF_PINS) r]
gets $channel
set buses {}
set bits {}
while {[gets $channel line] >= 0} {
  lassign [split $line ,] name direction side
  if {$side eq "top"} continue
  set base $name
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} { dict lappend bits $base $bit }
  dict set buses $base $direction
}
close $channel
set declarations {}
set connections {}
dict for {name direction} $buses {
  set range ""
  if {[dict exists $bits $name]} {
    set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
  }
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
set channel [open $work/wrapper.v w]
puts $channel "module triglav_bfd_wrapper ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  triglav_bfd model ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $work/wrapper.v
link_design triglav_bfd_wrapper
source $work/context.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
say "wrapper of [dict size $buses] ports around $::env(HANDOFF_MODEL), context $work/context.sdc"

proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }
# {capture {slack arrival}} of the worst path ends of port on side
proc model_ends {port direction side} {
  set found {}
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach end [find_timing_paths $option [get_ports $port] -path_delay $side -group_path_count 1] {
    if {[$end is_unconstrained]} continue
    set capture [$end target_clk]
    set capture [expr {$capture eq "NULL" || $capture eq "" ? "-" : [get_name $capture]}]
    dict set found $capture [list [ps [$end slack]] [ps [$end data_arrival_time]]]
  }
  return $found
}

set in [open $work/flat.tsv r]
gets $in
set out [open $work/compare.tsv w]
puts $out [join {mode corner port direction side launch capture check flat_slack_ps model_slack_ps model_minus_flat_ps macro note} \t]
set compared 0
set left_out 0
set missing 0
set cache {}
while {[gets $in line] >= 0} {
  lassign [split $line \t] port direction side launch capture check slack arrival macro endpoint
  set note ""
  if {$check eq "path_delay"} {
    set note "left out: set_max_delay bound"
  } elseif {$mode in {func bist} && $launch ne $capture} {
    set note "left out: crossing between clocks, bounded in the SDC"
  }
  if {$note ne ""} {
    incr left_out
    puts $out [join [list $mode $corner $port $direction $side $launch $capture $check $slack - - $macro $note] \t]
    continue
  }
  if {![dict exists $cache $port $side]} { dict set cache $port $side [model_ends $port $direction $side] }
  set ends [dict get $cache $port $side]
  if {![dict exists $ends $capture]} {
    incr missing
    puts $out [join [list $mode $corner $port $direction $side $launch $capture $check $slack - - $macro "model has no path"] \t]
    continue
  }
  set model [lindex [dict get $ends $capture] 0]
  incr compared
  puts $out [join [list $mode $corner $port $direction $side $launch $capture $check $slack $model \
                     [format %.2f [expr {$model - $slack}]] $macro ""] \t]
}
close $in
close $out
say "compared $compared path ends, $left_out left out, $missing without a model path: $work/compare.tsv"
