# Macro clock arrival
#
# The tree builder gives each macro's clock gate a short branch of its own. On route-19's tree the
# macro clock pins arrived 99 to 215 ps ahead of their read registers at SS in functional mode and
# up to 240 ps ahead in capture, and every read-data bit carried a chain of hold buffers. A chain of buffers ahead of each gate's clock pin brings the
# macro clock pin to TRIGLAV_MACRO_CLOCK_OFFSET ps ahead of the mean arrival of the macro's read
# registers at SS in functional mode. The offset leaves hold margin on both sides of the macro,
# for its clock-to-output on the read side and its 50 ps hold time on the write side (Triglav-BFD
# plan, section Macro clocks). Sourced in the clock-tree stage's hook once the leaf drivers are
# placed, ahead of the tree balance, which moves each tree as a whole.

set macro_offset $::env(TRIGLAV_MACRO_CLOCK_OFFSET)
set macro_buffer BUFx4_ASAP7_75t_L
set block [ord::get_db_block]

proc triglav_late_arrival { pin_name } {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if { $value eq "" || $value < -1e20 || $value > 1e20 } {
    error "macro clock: $pin_name is untimed"
  }
  return $value
}

# Registers that a net reaches through buffers
proc triglav_net_registers { net depth } {
  set found {}
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] } {
      lappend found "[$inst getName]/CLK"
    } elseif { $depth > 0 && [regexp {^(BUF|HB)} $master] } {
      set out [[$inst findITerm Y] getNet]
      if { $out ne "NULL" } {
        lappend found {*}[triglav_net_registers $out [expr { $depth - 1 }]]
      }
    }
  }
  return $found
}

# Find each macro's gate and read registers
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    error "macro clock: [$inst getName] is clocked by [$gate getName], not by a clock gate"
  }
  set readers {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    lappend readers {*}[triglav_net_registers [$iterm getNet] 8]
  }
  set readers [lsort -unique $readers]
  if { [llength $readers] == 0 } {
    error "macro clock: [$inst getName] drives no register"
  }
  lappend macros [list [$inst getName] [$gate getName] $readers [llength $macros]]
}

# Measure the macro pin against its read registers in functional mode
proc triglav_macro_offsets { macros } {
  set_case_analysis 0 [get_ports test_mode]
  set result {}
  foreach entry $macros {
    lassign $entry name gate readers
    set total 0.0
    foreach pin $readers {
      set total [expr { $total + [triglav_late_arrival $pin] }]
    }
    set mean [expr { $total / [llength $readers] }]
    lappend result [list $name $gate $mean [triglav_late_arrival "$name/clk"] [lindex $entry 3]]
  }
  unset_case_analysis [get_ports test_mode]
  return $result
}

# Add buffers ahead of each gate, measuring each chain's step after the first round
set chains [dict create]
set step_guess 26.0
for { set round 1 } { $round <= 3 } { incr round } {
  set added 0
  foreach entry [triglav_macro_offsets $macros] {
    lassign $entry name gate mean arrival index
    set need [expr { $mean - $macro_offset - $arrival }]
    puts [format "macro clock: round %d %s registers %.1f ps, clock pin %.1f ps, short by %.1f ps" \
      $round $name $mean $arrival $need]
    set made [expr { [dict exists $chains $gate] ? [lindex [dict get $chains $gate] 0] : 0 }]
    set step $step_guess
    if { $made > 0 } {
      set gained [expr { $arrival - [lindex [dict get $chains $gate] 1] }]
      if { $gained > 0 } {
        set step [expr { $gained / $made }]
      }
    }
    if { $need < $step / 2 } {
      continue
    }
    set count [expr { max(1, int(round($need / $step))) }]
    triglav_clock_chain $gate CLK $macro_buffer triglav_macro_delay_$index triglav_macro_clk_$index $made $count
    set start [expr { $made ? [lindex [dict get $chains $gate] 1] : $arrival }]
    dict set chains $gate [list [expr { $made + $count }] $start]
    incr added $count
  }
  if { $added == 0 } {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  puts "macro clock: round $round added $added buffers"
}

# Report both modes
# In test mode OpenSTA passes no clock through a gate whose test enable is held at 1, so
# registers behind such a gate are untimed there.
foreach {view mode} {function 0 test 1} {
  set_case_analysis $mode [get_ports test_mode]
  foreach entry $macros {
    lassign $entry name gate readers
    set arrivals {}
    foreach pin $readers {
      set value [get_property [get_pins $pin] arrival_max_rise]
      if { $value ne "" && $value > -1e20 && $value < 1e20 } {
        lappend arrivals $value
      }
    }
    set arrival [get_property [get_pins "$name/clk"] arrival_max_rise]
    set made [expr { [dict exists $chains $gate] ? [lindex [dict get $chains $gate] 0] : 0 }]
    if { [llength $arrivals] == 0 || $arrival eq "" || $arrival < -1e20 || $arrival > 1e20 } {
      puts "macro clock: $view $name untimed, $made buffers"
      continue
    }
    set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    puts [format "macro clock: %s %s clock pin %.1f ps, read registers %.1f ps, ahead by %.1f ps, %d buffers" \
      $view $name $arrival $mean [expr { $mean - $arrival }] $made]
  }
  unset_case_analysis [get_ports test_mode]
}
