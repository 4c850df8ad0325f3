# Port registers near the core clock's mean arrival
#
# The port budgets of core_clk count from the mean clock arrival at its
# registers, and sign-off holds each register on a port path within 5% of
# the period of that mean. The tree builder delays the ungated branches of a
# phase to meet the gated ones, so the report-stream input registers came
# about 90 ps after the mean (cts-08). This step moves each late port
# register's clock pin to a new buffer fed from higher up its own branch,
# at the net whose arrival plus the leaf buffer's delay lies nearest the mean.
# It walks up through non-inverting buffers only, never across a clock gate,
# multiplexer or inverter, so each register keeps its clock and its gating.
# An early port register gets one buffer between it and its own leaf net: on
# route-17, 14 port registers at SS came up to 53.7 ps before the mean
# (u_interpolator/mtx_snr[10]), over the 52.1 ps that sign-off allows, where
# this step had measured its worst offset, an early one, at 43.3 ps.
#
# Sourced after the tree is built and before the SDC is read with propagated
# clocks (::clock_tree_built set, parasitics estimated). It reads sign-off's
# clock_arrival procedures.

namespace eval ::triglav_port_clock {
  variable tolerance 20.0
  variable early_master BUFx4_ASAP7_75t_L
  variable clock core_clk
  variable inputs  {rpt_data* rpt_valid rpt_last mtx_ready}
  variable outputs {rpt_ready mtx_data* mtx_index* mtx_beat* mtx_snr* mtx_last mtx_valid}
}

# The registers, by name, that capture from the input ports or
# launch to the output ports, read from the timing paths of the ports
proc ::triglav_port_clock::registers {} {
  variable inputs
  variable outputs
  set names {}
  set ends {}
  foreach path [find_timing_paths -from [get_ports $inputs] -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend ends [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to [get_ports $outputs] -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend ends [get_property $path startpoint]
  }
  foreach pin $ends {
    if { $pin eq "NULL" || $pin eq "" || [$pin is_top_level_port] } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    dict set names [get_full_name $cell] $cell
  }
  if { ![dict size $names] } {
    error "port clock: no register found on the port paths"
  }
  return $names
}

# A pin of a database instance, with the brackets of its name escaped
proc ::triglav_port_clock::pin_name { inst term } {
  return "[string map {\[ \\[ \] \\]} [$inst getName]]/$term"
}

# Late arrival of a clock pin at the slow corner, in ps
proc ::triglav_port_clock::arrival { pin_name } {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if { $value eq "" || $value < -1e20 || $value > 1e20 } {
    return ""
  }
  return $value
}

# The stage reads the SDC that the flow wrote, which has no source lines,
# so load the procedures as the SDC's common part does.
if { [info commands ::clock_arrival::measure] eq "" } {
  source /opt/signoff/sdc.tcl
}

proc ::triglav_port_clock::run {} {
  variable tolerance
  variable early_master
  variable clock
  set block [ord::get_db_block]

  # Latency of every register of the clock, and their mean, at each corner
  lassign [::clock_arrival::measure $clock] name pins means
  if { ![dict size $means] } {
    error "port clock: $clock has no propagated latency, so the tree is not built"
  }
  set corner [lindex [dict keys $means] 0]
  foreach c [dict keys $means] {
    if { [string match -nocase *slow* $c] } {
      set corner $c
    }
  }
  set mean [expr { [dict get $means $corner] * 1e12 }]
  set latency [dict create]
  dict for {pin corners} $pins {
    if { [dict exists $corners $corner] } {
      dict set latency [get_full_name [get_cells -of_objects $pin]] [expr { [dict get $corners $corner] * 1e12 }]
    }
  }
  puts [format "port clock: %s mean arrival %.1f ps at %s, %d registers" $clock $mean $corner [dict size $latency]]

  # Late port registers, grouped by the net chosen for them
  set registers [registers]
  set groups [dict create]
  set late 0
  set early 0
  set worst 0.0
  dict for {inst_name cell} $registers {
    if { ![dict exists $latency $inst_name] } {
      continue
    }
    set offset [expr { [dict get $latency $inst_name] - $mean }]
    set worst [expr { max($worst, abs($offset)) }]
    if { $offset < -$tolerance } {
      # Early: one more buffer between the register and its own leaf net
      set inst [sta::sta_to_db_inst $cell]
      set iterm [$inst findITerm CLK]
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL" } {
        puts "port clock: $inst_name has no driven CLK pin, and stays"
        continue
      }
      set leaf [[[$iterm getNet] getFirstOutput] getInst]
      if { ![regexp {^(BUF|HB)} [[$leaf getMaster] getName]] } {
        puts [format "port clock: %s is %.1f ps early and fed by %s, not a buffer, and stays" \
          $inst_name [expr { -$offset }] [$leaf getName]]
        continue
      }
      incr early
      dict lappend groups [list [$iterm getNet] $early_master] $inst
      continue
    }
    if { $offset <= $tolerance } {
      continue
    }
    incr late
    set inst [sta::sta_to_db_inst $cell]
    set iterm [$inst findITerm CLK]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL" } {
      puts "port clock: $inst_name has no driven CLK pin, and stays"
      continue
    }
    set net [$iterm getNet]
    set leaf [[$net getFirstOutput] getInst]
    # Delay of the leaf buffer and its wire, which the new buffer will repeat
    set leaf_in [arrival [pin_name $leaf A]]
    if { $leaf_in eq "" || ![regexp {^(BUF|HB)} [[$leaf getMaster] getName]] } {
      puts "port clock: $inst_name is fed by [$leaf getName], not a buffer, and stays"
      continue
    }
    set step [expr { [dict get $latency $inst_name] - $leaf_in }]
    # Walk up the branch: each buffer's input net is a candidate
    set best_net ""
    set best_error [expr { abs($offset) }]
    set driver $leaf
    for { set level 0 } { $level < 16 } { incr level } {
      if { ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
        break
      }
      set up_net [[$driver findITerm A] getNet]
      if { $up_net eq "NULL" } {
        break
      }
      set up_arrival [arrival [pin_name $driver A]]
      if { $up_arrival eq "" } {
        break
      }
      set error [expr { abs($up_arrival + $step - $mean) }]
      if { $error < $best_error } {
        set best_error $error
        set best_net $up_net
      }
      set up_driver [$up_net getFirstOutput]
      if { $up_driver eq "NULL" } {
        break
      }
      set driver [$up_driver getInst]
    }
    if { $best_net eq "" } {
      puts [format "port clock: %s is %.1f ps late and no net higher up is nearer the mean" $inst_name $offset]
      continue
    }
    dict lappend groups [list $best_net [[$leaf getMaster] getName]] $inst
  }
  puts [format "port clock: %d port registers, %d late and %d early by more than %.0f ps, worst offset %.1f ps" \
    [dict size $registers] $late $early $tolerance $worst]

  # One new buffer for each group, at the group's centre
  set count 0
  set index 0
  set moved 0
  dict for {key insts} $groups {
    lassign $key source master_name
    set master [[ord::get_db] findMaster $master_name]
    set x 0
    set y 0
    foreach inst $insts {
      lassign [$inst getLocation] ix iy
      incr x $ix
      incr y $iy
    }
    set x [expr { $x / [llength $insts] }]
    set y [expr { $y / [llength $insts] }]
    while { [$block findInst triglav_port_clkbuf_$index] ne "NULL" || [$block findNet triglav_port_clk_$index] ne "NULL" } {
      incr index
    }
    set buffer [odb::dbInst_create $block $master triglav_port_clkbuf_$index]
    set out [odb::dbNet_create $block triglav_port_clk_$index]
    incr index
    $out setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $out
    foreach inst $insts {
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      $iterm connect $out
      incr moved
    }
    incr count
  }
  puts "port clock: $count buffers added, $moved registers moved"
  return $count
}

# The stage fails on any error, with the stack printed to say where
if { [catch { ::triglav_port_clock::run } count] } {
  puts $::errorInfo
  error "port clock: $count"
}
if { $count > 0 } {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
