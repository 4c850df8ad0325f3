# Scan phases and chains

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count $::env(TRIGLAV_SCAN_CHAINS)
set phase_count $::env(TRIGLAV_SCAN_PHASES)
set chains_per_phase [expr { $chain_count / $phase_count }]

proc is_scan_flop { inst } {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_clock_gate { inst } {
  string match ICG* [[$inst getMaster] getName]
}

proc is_buffer { inst } {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc driver_inst { net } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return NULL
  }
  return [$driver getInst]
}

proc center { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Follow a clock net up through gates and buffers to its multiplexer or port
proc clock_root { net } {
  while { $net ne "NULL" } {
    set inst [driver_inst $net]
    if { $inst eq "NULL" } {
      set bterms [$net getBTerms]
      return [expr { [llength $bterms] ? [[lindex $bterms 0] getName] : "undriven" }]
    }
    if { [is_clock_gate $inst] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [is_buffer $inst] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return undriven
}

# Find the output net of each phase multiplexer
proc mux_net { block pattern } {
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] && [string match AO22* [[$inst getMaster] getName]] } {
      set iterm [$inst findITerm Y]
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block "[$inst getName]_out"]
        $iterm connect $net
      }
      return $net
    }
  }
  utl::error FLW 930 "No clock multiplexer matches $pattern."
}

set phase_nets {}
for { set phase 0 } { $phase < $phase_count } { incr phase } {
  lappend phase_nets [mux_net $block "*core_clock_mux_${phase}*"]
}
set core_root [[driver_inst [lindex $phase_nets 0]] getName]
set reg_root [[driver_inst [mux_net $block "*reg_clock_mux*"]] getName]

# Sort the scan flops by domain
set core_flops {}
set reg_flops {}
set other_flops {}
foreach inst [$block getInsts] {
  if { ![is_scan_flop $inst] } {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set ::domain($inst) $root
  lassign [center $inst] x y
  if { $root eq $core_root } {
    lappend core_flops [list $x $y [$inst getName] $inst]
  } elseif { $root eq $reg_root } {
    lappend reg_flops [list $x $y [$inst getName] $inst]
  } else {
    lappend other_flops "[$inst getName] ($root)"
  }
}
if { [llength $other_flops] > 0 } {
  utl::error FLW 931 "Scan flops on neither the core nor the register clock: [join [lrange $other_flops 0 9] {, }]"
}

# Cut the flops into stripes of equal count, west to east
# Register-port flops stay on their own tree. They sit at the west edge, so
# they fill the start of phase 0, whose scan clock their tree takes in test.
set total [expr { [llength $core_flops] + [llength $reg_flops] }]
set core_flops [lsort -integer -index 0 [lsort -dictionary -index 2 $core_flops]]
set taken 0
set stripes {}
for { set phase 0 } { $phase < $phase_count } { incr phase } {
  set quota [expr { ($total * ($phase + 1)) / $phase_count - ($total * $phase) / $phase_count }]
  set members {}
  if { $phase == 0 } {
    set members $reg_flops
    set quota [expr { $quota - [llength $reg_flops] }]
    if { $quota < 0 } {
      utl::error FLW 932 "[llength $reg_flops] register-port flops exceed one phase."
    }
  }
  lappend members {*}[lrange $core_flops $taken [expr { $taken + $quota - 1 }]]
  incr taken $quota
  foreach member $members {
    set ::phase([lindex $member 3]) $phase
  }
  lappend stripes $members
}

# Move each flop and clock gate to its stripe's tree, cloning gates that span stripes
proc stripes_below { net } {
  if { [info exists ::below($net)] } {
    return $::below($net)
  }
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "CLK" } {
      lappend found $::phase($inst)
    } elseif { [is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK" } {
      lappend found {*}[stripes_below [[$inst findITerm GCLK] getNet]]
    }
  }
  set ::below($net) [lsort -unique -integer $found]
  return $::below($net)
}

# Scan flops that a net reaches through buffers
proc net_flops { net depth } {
  set found {}
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set inst [$load getInst]
    if { [is_scan_flop $inst] } {
      lappend found $inst
    } elseif { $depth > 0 && [is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL" } {
      lappend found {*}[net_flops [[$inst findITerm Y] getNet] [expr { $depth - 1 }]]
    }
  }
  return $found
}

# Phase of the stripe that holds most of a macro's read registers
proc read_phase { macro } {
  set votes [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" } {
      continue
    }
    foreach inst [net_flops $net 8] {
      dict incr votes $::phase($inst)
    }
  }
  if { [dict size $votes] == 0 } {
    utl::error FLW 936 "Macro [$macro getName] drives no scan flop."
  }
  set best [lindex [dict keys $votes] 0]
  dict for {phase count} $votes {
    if { $count > [dict get $votes $best] } {
      set best $phase
    }
  }
  return $best
}

# Macros that a clock gate drives
proc gated_macros { gate } {
  set macros {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] } {
      lappend macros [$iterm getInst]
    }
  }
  return $macros
}

proc centroid { net phase } {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [is_scan_flop $inst] && $::phase($inst) == $phase } {
      lassign [center $inst] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if { $count == 0 } {
    return {}
  }
  list [expr { $sum_x / $count }] [expr { $sum_y / $count }]
}

proc split_net { block net targets } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_scan_flop $inst] } {
      set target [dict get $targets $::phase($inst)]
      if { $target ne $net } {
        $iterm disconnect
        $iterm connect $target
      }
    } elseif { [is_clock_gate $inst] } {
      set phases [stripes_below [[$inst findITerm GCLK] getNet]]
      set macros [gated_macros $inst]
      if { [llength $phases] == 0 && [llength $macros] == 1 } {
        # Clock a macro from its read registers' stripe, so that a read in capture is timed
        # within one scan clock and not against the 50 ps between scan clocks
        set phase [read_phase [lindex $macros 0]]
        set target [dict get $targets $phase]
        if { [[$inst findITerm CLK] getNet] ne $target } {
          [$inst findITerm CLK] disconnect
          [$inst findITerm CLK] connect $target
        }
        incr ::macro_gates
        utl::info FLW 937 "Macro [[lindex $macros 0] getName] is clocked on phase $phase."
        continue
      }
      if { [llength $phases] == 0 } {
        continue
      }
      set gated_net [[$inst findITerm GCLK] getNet]
      set gated_targets {}
      foreach phase $phases {
        if { $phase == [lindex $phases 0] } {
          set gate $inst
        } else {
          set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_phase$phase"]
          foreach pin {ENA SE} {
            [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
          }
          [$gate findITerm GCLK] connect [odb::dbNet_create $block "[$gated_net getName]_phase$phase"]
          set location [centroid $gated_net $phase]
          if { $location eq {} } {
            set location [center $inst]
          }
          $gate setLocation {*}$location
          $gate setPlacementStatus PLACED
          incr ::cloned
        }
        set gate_clock [$gate findITerm CLK]
        set target [dict get $targets $phase]
        if { [$gate_clock getNet] ne $target } {
          $gate_clock disconnect
          $gate_clock connect $target
        }
        dict set gated_targets $phase [[$gate findITerm GCLK] getNet]
      }
      split_net $block $gated_net $gated_targets
    }
  }
}

set ::cloned 0
set ::macro_gates 0
set targets {}
for { set phase 0 } { $phase < $phase_count } { incr phase } {
  dict set targets $phase [lindex $phase_nets $phase]
}
split_net $block [lindex $phase_nets 0] $targets

# Mark synchronizer first stages, fed from a port or another clock domain
proc first_stage { inst } {
  if { [string match *stage1* [$inst getName]] } {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  for { set depth 0 } { $depth < 3 && $net ne "NULL" } { incr depth } {
    set driver [driver_inst $net]
    if { $driver eq "NULL" } {
      return [expr { [llength [$net getBTerms]] > 0 }]
    }
    if { [is_scan_flop $driver] } {
      return [expr { $::domain($driver) ne $::domain($inst) }]
    }
    if { ![is_buffer $driver] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Find the net behind a port's buffer
proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 933 "The design has no port $name."
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  if { [$bterm getIoType] eq "INPUT" } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] == 1 } {
      set buffer [[lindex $loads 0] getInst]
      if { [string match BUF* [[$buffer getMaster] getName]] } {
        return [[$buffer findITerm Y] getNet]
      }
    }
  }
  return $net
}

# Order each stripe in rows of 10 um, alternately east and west, and cut it into chains
# Within a row the flops of one clock net follow each other, ordered by their mean position.
# Flops behind different clock gates differ by up to 120 ps in clock arrival once the tree
# is built, and a shift path between them then needs hold buffers. The register-port flops
# come last in phase 0, because their tree is about 200 ps shorter than the phase trees in
# test, and a shift path from them into a phase tree would need that much hold delay.
set row_height [expr { 10 * $dbu }]
set test_mode [port_net $block test_mode]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-6s %-7s %s" chain phase length "first ... last"]

for { set phase 0 } { $phase < $phase_count } { incr phase } {
  set path {}
  array unset group_sum
  array unset group_count
  foreach member [lindex $stripes $phase] {
    lassign $member x y name inst
    set row [expr { $y / $row_height }]
    set key [expr { $row % 2 ? -$x : $x }]
    set group [list $row [[[$inst findITerm CLK] getNet] getName]]
    if { ![info exists group_sum($group)] } {
      set group_sum($group) 0
      set group_count($group) 0
    }
    set group_sum($group) [expr { $group_sum($group) + $key }]
    incr group_count($group)
    set tier [expr { $::domain($inst) eq $reg_root }]
    lappend path [list $row $key $name $inst $group $tier]
  }
  set path [lmap item $path {
    set group [lindex $item 4]
    lreplace $item 4 4 [expr { $group_sum($group) / $group_count($group) }] [lindex $group 1]
  }]
  set path [lsort -integer -index 1 [lsort -dictionary -index 2 $path]]
  set path [lsort -dictionary -index 5 $path]
  set path [lsort -integer -index 4 $path]
  set path [lsort -integer -index 0 $path]
  set path [lsort -integer -index 6 $path]
  set flops [lmap item $path { lindex $item 3 }]

  for { set part 0 } { $part < $chains_per_phase } { incr part } {
    set chain [expr { $phase * $chains_per_phase + $part }]
    set first [expr { ([llength $flops] * $part) / $chains_per_phase }]
    set last [expr { ([llength $flops] * ($part + 1)) / $chains_per_phase - 1 }]
    set members [lrange $flops $first $last]

    # End on a flop that is no synchronizer's first stage
    for { set index [expr { [llength $members] - 1 }] } { $index >= 0 } { incr index -1 } {
      if { ![first_stage [lindex $members $index]] } {
        break
      }
    }
    if { $index < 0 } {
      utl::error FLW 934 "Chain $chain holds only synchronizer first stages."
    }
    set tail [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $tail

    # Stitch scan_in, the flops and the gated scan_out
    set previous [port_net $block "scan_in\[$chain\]"]

    # Buffer the scan input where the flow's port buffering has not
    # The RTL leaves scan_in unread, so the flow finds no load on it and puts
    # no buffer there, and the chain's first flop would meet the port directly
    # (route-19: sign-off's electrical check failed port_buffers on scan_in[3];
    # hold repair had put a buffer on the other fifteen). The buffer stands
    # inside the core by its pin.
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    if { $previous eq [$in_port getNet] } {
      set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
      [$buffer findITerm Y] connect $previous
      set core [$block getCoreArea]
      set pin_box [[lindex [$in_port getBPins] 0] getBBox]
      set x [expr { min(max([$pin_box xMin], [$core xMin] + 2 * $dbu), [$core xMax] - 4 * $dbu) }]
      set y [expr { min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 2 * $dbu) }]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    foreach inst $members {
      set scan_in [$inst findITerm SI]
      $scan_in disconnect
      $scan_in connect $previous
      set previous [[$inst findITerm QN] getNet]
      if { $previous eq "NULL" } {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    set sink $out_port
    if { $out_net ne "NULL" } {
      set driver [driver_inst $out_net]
      if { $driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]] } {
        set sink [$driver findITerm A]
        set out_net [$sink getNet]
      }
    }
    if { $out_net ne "NULL" } {
      $sink disconnect
      set tie [driver_inst $out_net]
      if { [llength [$out_net getITerms]] <= 1 && [llength [$out_net getBTerms]] == 0 } {
        if { $tie ne "NULL" } {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $out_net
      }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm Y] connect $gated

    # Buffer the port where the flow's port buffering has not
    # The RTL ties scan_out low, so the flow finds a tie cell on it and puts no
    # buffer there, and sign-off's electrical check wants a buffer between each
    # port and its logic (route-17: the 16 scan_out ports).
    set core [$block getCoreArea]
    set pin_box [[lindex [$out_port getBPins] 0] getBBox]
    if { $sink eq $out_port } {
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $gated
      set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
      [$buffer findITerm Y] connect $port_net
      $out_port connect $port_net
      $buffer setLocation [expr { [$core xMin] + 2 * $dbu }] [expr { [$pin_box yMin] }]
      $buffer setPlacementStatus PLACED
    } else {
      $sink connect $gated
    }

    # Place the gate by its port, so that test_mode to scan_out stays short
    $gate setLocation [expr { [$core xMin] + 2 * $dbu }] [expr { [$pin_box yMin] }]
    $gate setPlacementStatus PLACED

    puts $report [format "%-6d %-6d %-7d %s ... %s" $chain $phase [llength $members] \
      [[lindex $members 0] getName] [$tail getName]]
  }
}
close $report

utl::info FLW 935 "Stitched $total scan flops into $chain_count chains over $phase_count phases;\
 [llength $reg_flops] on the register clock, $::cloned clock gates cloned, $::macro_gates macro clock gates\
 moved to their read registers' phase."

# Report the stitched placement
set report_stage global_place
source $::env(TRIGLAV_FLOW)/place_report.tcl
