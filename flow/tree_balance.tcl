# Balance the five clock trees against each other, in each mode
#
# The tree builder balances each tree below its clock_mux, never the trees
# against each other. In cts-11 the four phase trees of core_clk reached
# their sinks at a mean of 583.9, 651.9, 611.0 and 637.5 ps at SS in
# functional mode, and in test mode, where each takes its own scan clock pin,
# the register tree came 250 ps before phase 0. Paths between trees then
# asked for hold buffers: before repair, 1,066 endpoints from phase 2 into
# phase 3 and 408 from the register port into report ingest missed hold by
# up to 83 and 212 ps.
#
# Each clock_mux has a functional input (A1) and a test input (B1), and the
# tree below the mux is common to both modes. A chain of buffers ahead of an
# input delays that tree in that mode only. Functional mode brings the four
# phase trees to the latest phase's mean arrival; the register tree runs on
# reg_clk there, which is asynchronous to core_clk, and is left alone. Test
# mode brings all five trees to the latest one's mean arrival, since the
# capture constraints time the four scan clocks, and scan_clk0 on the
# register tree, rising together.
#
# The mean late arrival of a tree's sinks at SS is measured in functional
# mode, where every sink is timed. OpenSTA passes no clock through a clock
# gate whose test enable is held at 1, so in test mode most sinks are
# untimed; the test mean is the functional mean moved by the change of
# arrival at the mux output between the modes.
#
# Sourced in the clock-tree stage's hook, once the tree is built and the
# parasitics estimated, before the port registers are moved. It reads the
# sink lists that flow/tree_report.tcl groups by root (tree_sinks,
# tree_roots), so that report is sourced first.

namespace eval ::triglav_tree_balance {
  variable master BUFx4_ASAP7_75t_L
  # One buffer's delay at SS, ps, as measured on cts-11, until a chain's own
  # step has been measured
  variable step_guess 26.0
  # A tree within this of its target is left as it is, ps: about half a step
  variable tolerance 13.0
  variable rounds 4
  variable inputs {function A1 test B1}
  variable chains [dict create]
}

# Late arrival of a pin at SS, ps, or "" when untimed
proc ::triglav_tree_balance::arrival { pin_name } {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if { $value eq "" || $value < -1e20 || $value > 1e20 } {
    return ""
  }
  return $value
}

# Mean late arrival of each tree's sinks and of each mux output, per mode
proc ::triglav_tree_balance::measure { sinks roots } {
  set means [dict create]
  foreach {view mode} {function 0 test 1} {
    set_case_analysis $mode [get_ports test_mode]
    dict for {inst_name root} $roots {
      set out [arrival "$inst_name/Y"]
      if { $out eq "" } {
        unset_case_analysis [get_ports test_mode]
        error "tree balance: $inst_name/Y is untimed in $view mode"
      }
      dict set means $root mux_$view $out
      if { $view ne "function" } {
        continue
      }
      set total 0.0
      set count 0
      foreach pin_name [dict get $sinks $root] {
        set value [arrival $pin_name]
        if { $value ne "" } {
          set total [expr { $total + $value }]
          incr count
        }
      }
      if { $count == 0 } {
        unset_case_analysis [get_ports test_mode]
        error "tree balance: no timed sink on the $root tree"
      }
      dict set means $root sinks [expr { $total / $count }]
    }
    unset_case_analysis [get_ports test_mode]
  }
  dict for {root values} $means {
    set mean [dict get $values sinks]
    dict set means $root function $mean
    dict set means $root test \
      [expr { $mean - [dict get $values mux_function] + [dict get $values mux_test] }]
  }
  return $means
}

# Extra delay that each mux input needs, ps: {root view} -> delay
proc ::triglav_tree_balance::targets { means } {
  set needs [dict create]
  foreach view {function test} {
    set latest -1e9
    dict for {root values} $means {
      if { $view eq "function" && $root eq "register" } {
        continue
      }
      set latest [expr { max($latest, [dict get $values $view]) }]
    }
    dict for {root values} $means {
      if { $view eq "function" && $root eq "register" } {
        continue
      }
      dict set needs [list $root $view] [expr { $latest - [dict get $values $view] }]
    }
  }
  return $needs
}

# Add count buffers at the end of the chain ahead of a mux input
proc ::triglav_tree_balance::extend { inst_name root view count } {
  variable master
  variable inputs
  variable chains
  set key [list $root $view]
  set made [expr { [dict exists $chains $key] ? [dict get $chains $key] : 0 }]
  triglav_clock_chain $inst_name [dict get $inputs $view] $master \
    triglav_tree_delay_${root}_$view triglav_tree_clk_${root}_$view $made $count
  dict set chains $key [expr { $made + $count }]
}

proc ::triglav_tree_balance::settle {} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

proc ::triglav_tree_balance::run { sinks roots } {
  variable step_guess
  variable tolerance
  variable rounds
  variable chains
  set means [measure $sinks $roots]
  dict for {root values} $means {
    puts [format "tree balance: %-9s function %6.1f ps, test %6.1f ps (mux output %6.1f and %6.1f ps)" \
      $root [dict get $values function] [dict get $values test] \
      [dict get $values mux_function] [dict get $values mux_test]]
  }
  set mux [dict create]
  dict for {inst_name root} $roots {
    dict set mux $root $inst_name
  }

  # Rounds of buffers at each chain's measured step, until every tree is
  # within the tolerance of the latest one
  set start $means
  for { set round 1 } { $round <= $rounds } { incr round } {
    set added 0
    dict for {key need} [targets $means] {
      lassign $key root view
      if { $need <= $tolerance } {
        continue
      }
      set step $step_guess
      if { [dict exists $chains $key] } {
        set gained [expr { [dict get $means $root $view] - [dict get $start $root $view] }]
        if { $gained > 0 } {
          set step [expr { $gained / [dict get $chains $key] }]
        }
      }
      set count [expr { max(1, int(round($need / $step))) }]
      extend [dict get $mux $root] $root $view $count
      incr added $count
    }
    if { $added == 0 } {
      break
    }
    settle
    set means [measure $sinks $roots]
    puts "tree balance: round $round added $added buffers"
  }
  set spread 0.0
  foreach view {function test} {
    set values {}
    dict for {root value} $means {
      if { $view eq "test" || $root ne "register" } {
        lappend values [dict get $value $view]
      }
    }
    set spread [expr { max($spread, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]) }]
  }
  dict for {root values} $means {
    set buffers {}
    foreach view {function test} {
      set key [list $root $view]
      lappend buffers [expr { [dict exists $chains $key] ? [dict get $chains $key] : 0 }]
    }
    puts [format "tree balance: %-9s function %6.1f ps, test %6.1f ps, %d and %d buffers ahead of the mux" \
      $root [dict get $values function] [dict get $values test] {*}$buffers]
  }
  puts [format "tree balance: widest spread of tree means %.1f ps" $spread]
  return $means
}

# The stage fails on any error, with the stack printed to say where
if { [catch { ::triglav_tree_balance::run $tree_sinks $tree_roots } result] } {
  puts $::errorInfo
  error "tree balance: $result"
}
