# Clock sink slew at the typical corner
#
# Sign-off limits the slew at every clock pin of a register, clock gate or macro to 60 ps at the
# typical corner. On route-19, 20 such pins were over it in func mode, up to 140.5 ps, each 40 to
# 90 um from its net's driver with the net's other sinks close to the driver, while 135 clock pins
# lay over 40 um from their driver (run record Timing ECO on route-19). Distance therefore does
# not pick them, and the split below reads the slew itself, on the session's parasitics. The
# session must load the typical corner.

proc triglav_typical_slew { pin } {
  array set keys {-corner typical}
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set slew [$vertex slew_scenes_string $rf $scenes max 0 6]
      if { ![string is double -strict $slew] } {
        error "clock sinks: unparsed slew '$slew' at [get_full_name $pin]"
      }
      set worst [expr { max($worst, $slew) }]
    }
  }
  return $worst
}

# Every clock sink pin with its slew at TT, ps, and place, um
proc triglav_clock_sinks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sinks {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {CLK clk} } {
        continue
      }
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list [triglav_typical_slew $pin] $pin [expr { $x / double($dbu) }] \
        [expr { $y / double($dbu) }] [$net getName]]
    }
  }
  return $sinks
}

# Report the sinks over the limit, slowest first
proc triglav_report_clock_slew { stage limit } {
  set sinks [lsort -real -decreasing -index 0 [triglav_clock_sinks]]
  set over 0
  foreach sink $sinks {
    if { [lindex $sink 0] > $limit } {
      incr over
    }
  }
  puts [format "clock sinks: %s, %d clock pins, %d over %.0f ps at TT, worst %.1f ps" \
    $stage [llength $sinks] $over $limit [lindex $sinks 0 0]]
  foreach sink [lrange $sinks 0 [expr { min($over, 20) - 1 }]] {
    lassign $sink slew pin x y net
    puts [format "clock sinks: %s %.1f ps at %s (%.1f, %.1f) on %s" $stage $slew [get_full_name $pin] $x $y $net]
  }
  return $over
}

# Give the far sinks of each net a buffer of their own
# The sinks of a net over the limit are grouped within 20 um of the group's first (slowest) sink,
# and each group gets a clock buffer at its centre, which shortens the slow wire to a few
# microns. The buffer's own input is a buffer pin, which the limit does not cover. The buffer
# moves the group's clock arrival by a few picoseconds, which a later repair must see.
# A macro's clock pin is left to its own clock gate, which drives it alone from beside the pin
# and whose chain the macro clock offset has set (flow/macro_clock.tcl): a sink's place here is
# its cell's origin, which for a macro is a corner far from the pin, and on route-23 a buffer put
# there for a 45.3 ps macro pin drove it at 141.2 ps and moved the macro's clock.
proc triglav_split_far_sinks { limit prefix } {
  set far [dict create]
  foreach sink [lsort -real -decreasing -index 0 [triglav_clock_sinks]] {
    if { [[[[sta::sta_to_db_pin [lindex $sink 1]] getInst] getMaster] isBlock] } {
      if { [lindex $sink 0] > $limit } {
        puts [format "clock sinks: macro pin %s, %.1f ps, left to its clock gate" \
          [get_full_name [lindex $sink 1]] [lindex $sink 0]]
      }
      continue
    }
    if { [lindex $sink 0] > $limit } {
      dict lappend far [lindex $sink 4] $sink
    }
  }
  set count 0
  dict for {net_name sinks} $far {
    set groups {}
    foreach sink $sinks {
      lassign $sink slew pin x y
      set placed 0
      for { set i 0 } { $i < [llength $groups] } { incr i } {
        lassign [lindex $groups $i 0] _ _ x0 y0
        if { abs($x - $x0) + abs($y - $y0) <= 20.0 } {
          lset groups $i [concat [lindex $groups $i] [list $sink]]
          set placed 1
          break
        }
      }
      if { !$placed } {
        lappend groups [list $sink]
      }
    }
    foreach group $groups {
      set pins {}
      set xs 0.0
      set ys 0.0
      foreach sink $group {
        lassign $sink slew pin x y
        lappend pins $pin
        set xs [expr { $xs + $x }]
        set ys [expr { $ys + $y }]
        puts [format "clock sinks: sink %s at (%.1f, %.1f), %.1f ps, on %s" [get_full_name $pin] $x $y $slew $net_name]
      }
      set x [expr { $xs / [llength $group] }]
      set y [expr { $ys / [llength $group] }]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
        -buffer_name ${prefix}_buffer_${count}_ -net_name ${prefix}_net_${count}_

      # Find the buffer from a sink's net, since insert_buffer appends to the names given
      set sink_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
      set inst NULL
      foreach iterm [$sink_net getITerms] {
        if { [$iterm isOutputSignal] } {
          set inst [$iterm getInst]
        }
      }
      if { $inst eq "NULL" || ![string match ${prefix}_buffer_${count}_* [$inst getName]] } {
        error "clock sinks: [get_full_name [lindex $pins 0]] is not driven by the new clock buffer"
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
          [$iterm getNet] setSigType CLOCK
        }
      }
      puts [format "clock sinks: buffer %s for %d sinks at (%.1f, %.1f)" [$inst getName] [llength $group] $x $y]
      incr count
    }
  }
  puts "clock sinks: $count clock buffers for far sinks over $limit ps"
  return $count
}
