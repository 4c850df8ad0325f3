# Clock gate subtrees balanced to their tree
#
# The tree builder balances a gated branch against the free branches of its
# tree only coarsely, so the registers behind a clock gate can see their clock
# well before or after the rest of their phase. On route-22 the capture clock
# of the worst setup path, behind a decode lane's fetch gate, arrived 72 ps
# before its launch clock at SS, and the worst hold path ran between two gated
# subtrees of phase 3 whose clocks were 93 ps apart at FF (run record Whole
# sign-off of route-22). A chain of buffers ahead of a gate's clock pin delays
# the gate's whole subtree, so each gate whose registers' mean late arrival at
# SS, in functional mode, lies more than the tolerance before the mean of all
# the registers of its tree gets buffers until it lies within it. A subtree
# that lies late is reported and left as it is.
#
# The nearest gate above a register is its gate, so a nested gate's registers
# count for the inner gate, and the outer gate's chain moves them too; the
# rounds measure again after each change. The macros' own clock gates drive
# only a macro clock pin, which flow/macro_clock.tcl places, and are not
# touched here. Sourced in the clock-tree stage's hook once the leaf drivers
# are placed, ahead of the macro clocks and of the balance of whole trees.

namespace eval ::triglav_gate_balance {
  variable master BUFx4_ASAP7_75t_L
  # One buffer's delay at SS, ps, until a chain's own step has been measured
  variable step_guess 26.0
  # A subtree within this of its tree's mean is left as it is, ps: about half
  # a step
  variable tolerance 13.0
  variable rounds 3
  # Most buffers that one round adds ahead of one gate
  variable most 6
  # gate -> {buffers made, arrival before the first, index of the chain}
  variable chains [dict create]
}

# Walk a register's clock pin up to its tree's root: {gate root}, where gate
# is the nearest clock gate or "" and root is the first cell that is not a
# buffer, an inverter or a clock gate (the tree's clock mux)
proc ::triglav_gate_balance::walk { iterm } {
  set gate ""
  set net [$iterm getNet]
  for { set step 0 } { $step < 64 && $net ne "NULL" } { incr step } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return [list $gate port]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      if { $gate eq "" } {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list $gate [$inst getName]]
    }
  }
  error "gate balance: no tree root above [[$iterm getInst] getName]"
}

# Register clock pins grouped by tree root and by gate
proc ::triglav_gate_balance::groups {} {
  set by_root [dict create]
  set by_gate [dict create]
  set gate_root [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![regexp {^(DFF|SDF|DLL|DHL)} [$master getName]] } {
      continue
    }
    set iterm [$inst findITerm CLK]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    lassign [walk $iterm] gate root
    set pin "[$inst getName]/CLK"
    dict lappend by_root $root $pin
    if { $gate ne "" } {
      dict lappend by_gate $gate $pin
      dict set gate_root $gate $root
    }
  }
  return [list $by_root $by_gate $gate_root]
}

# Mean late arrival of a list of pins, ps, or "" when none is timed
proc ::triglav_gate_balance::mean { pins } {
  set total 0.0
  set count 0
  foreach pin_name $pins {
    set value [get_property [get_pins $pin_name] arrival_max_rise]
    if { $value ne "" && $value > -1e20 && $value < 1e20 } {
      set total [expr { $total + $value }]
      incr count
    }
  }
  return [expr { $count ? $total / $count : "" }]
}

# How far each gate's registers lie before their tree's mean, ps (negative:
# after it): gate -> {offset gate mean}
proc ::triglav_gate_balance::offsets { by_root by_gate gate_root } {
  set_case_analysis 0 [get_ports test_mode]
  set root_mean [dict create]
  dict for {root pins} $by_root {
    dict set root_mean $root [mean $pins]
  }
  set result [dict create]
  dict for {gate pins} $by_gate {
    set tree [dict get $root_mean [dict get $gate_root $gate]]
    set own [mean $pins]
    if { $tree eq "" || $own eq "" } {
      continue
    }
    dict set result $gate [list [expr { $tree - $own }] $own]
  }
  unset_case_analysis [get_ports test_mode]
  return $result
}

proc ::triglav_gate_balance::summary { label offsets } {
  variable tolerance
  set early 0
  set late 0
  set worst_early 0.0
  set worst_late 0.0
  dict for {gate values} $offsets {
    set offset [lindex $values 0]
    if { $offset > $tolerance } {
      incr early
    } elseif { $offset < -$tolerance } {
      incr late
    }
    set worst_early [expr { max($worst_early, $offset) }]
    set worst_late [expr { max($worst_late, -$offset) }]
  }
  puts [format "gate balance: %s, %d gates, %d early and %d late by over %.0f ps, worst %.1f ps early and %.1f ps late" \
    $label [dict size $offsets] $early $late $tolerance $worst_early $worst_late]
}

# Add count buffers at the end of the chain ahead of a gate's clock pin
proc ::triglav_gate_balance::extend { gate count } {
  variable master
  variable chains
  lassign [dict get $chains $gate] made start index
  triglav_clock_chain $gate CLK $master triglav_gate_delay_$index triglav_gate_clk_$index $made $count
  dict set chains $gate [lreplace [dict get $chains $gate] 0 0 [expr { $made + $count }]]
}

proc ::triglav_gate_balance::run {} {
  variable step_guess
  variable tolerance
  variable rounds
  variable most
  variable chains
  lassign [groups] by_root by_gate gate_root
  set offsets [offsets $by_root $by_gate $gate_root]
  summary before $offsets
  set next 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    set added 0
    set gates 0
    dict for {gate values} $offsets {
      lassign $values offset own
      if { $offset <= $tolerance } {
        continue
      }
      set step $step_guess
      if { [dict exists $chains $gate] } {
        lassign [dict get $chains $gate] made start
        set gained [expr { $own - $start }]
        if { $gained > 0 && $made > 0 } {
          set step [expr { $gained / $made }]
        }
      } else {
        dict set chains $gate [list 0 $own $next]
        incr next
      }
      set count [expr { min($most, max(1, int(round($offset / $step)))) }]
      extend $gate $count
      incr added $count
      incr gates
    }
    if { $added == 0 } {
      break
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set offsets [offsets $by_root $by_gate $gate_root]
    puts "gate balance: round $round added $added buffers ahead of $gates gates"
  }
  summary after $offsets
  set total 0
  dict for {gate chain} $chains {
    incr total [lindex $chain 0]
  }
  puts "gate balance: [dict size $chains] gates delayed, $total buffers in all"
}

# The stage fails on any error, with the stack printed to say where
if { [catch { ::triglav_gate_balance::run } result] } {
  puts $::errorInfo
  error "gate balance: $result"
}
