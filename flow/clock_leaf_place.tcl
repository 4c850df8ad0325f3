# Leaf clock drivers next to their sinks
#
# The tree builder clusters the sinks of a clock net and places one leaf driver
# for each cluster, but the legalized driver can end up far from its sinks.
# Global routing gives the clock layers (M4 and up) only to clock nets that
# drive no register, so a leaf net is routed from M2 up, and a long one, with
# its sinks in a macro pin channel, picks up the resistance of M2 and M3 and
# misses the clock slew limit. This moves every leaf driver (a buffer or a
# clock gate whose loads are all register or macro clock pins) that lies more
# than triglav_leaf_limit um (Manhattan) from the centre of its load pins to
# that centre; the legalizer then puts it on the nearest free site. The net
# that feeds the driver is not a leaf net, so its longer wire gets the clock
# layers. On the tree of route-18 (runs ctsB and leafg, global-route
# parasitics) this took clock pins over 60 ps of slew at SS from 352 to 293,
# and the worst register clock pin from 227.6 to under 168 ps.
#
# Sourced first in the clock-tree stage's hook (flow/cts_repair.tcl), before
# the trees are measured and balanced.

proc triglav_place_leaf_drivers { limit } {
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set moved 0
  set resized 0
  set before 0.0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver ""
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { ![$master isBlock] && ![regexp {^(S?DFF|SDF|DHL|DLL)} [$master getName]] } {
        set leaf 0
        break
      }
      lappend loads $iterm
    }
    if { !$leaf || $driver eq "" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set driver_master [[$driver getMaster] getName]
    if { ![string match BUF* $driver_master] && ![string match ICG* $driver_master] } {
      continue
    }
    if { [$driver isFixed] } {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      if { !$ok } {
        set box [[$iterm getInst] getBBox]
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set centre_x [expr { $sum_x / [llength $loads] }]
    set centre_y [expr { $sum_y / [llength $loads] }]
    set box [$driver getBBox]
    set driver_x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    set driver_y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    set distance [expr { (abs($driver_x - $centre_x) + abs($driver_y - $centre_y)) / $dbu }]
    set macro_load [expr { [llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock] }]
    if { [string match ICGx1_* $driver_master] && $macro_load } {
      # A macro's own clock gate: one size that drives the macro's clock pin
      # (25 fF) at a slew that the tree's buffers give
      set stronger [[ord::get_db] findMaster [string map {ICGx1_ ICGx4_} $driver_master]]
      if { $stronger ne "NULL" } {
        $driver swapMaster $stronger
        incr resized
      }
    }
    if { $distance <= $limit } {
      continue
    }
    set before [expr { $before + $distance }]
    $driver setLocation [expr { int($centre_x - [$box getDX] / 2.0) }] \
      [expr { int($centre_y - [$box getDY] / 2.0) }]
    $driver setPlacementStatus PLACED
    incr moved
  }
  puts "triglav: moved $moved leaf clock drivers that lay over $limit um from their loads' centre (mean [expr {$moved ? $before / $moved : 0}] um)"
  puts "triglav: $resized macro clock gates resized from ICGx1 to ICGx4"
  return $moved
}

set triglav_leaf_limit 10.0
triglav_place_leaf_drivers $triglav_leaf_limit
detailed_placement
estimate_parasitics -placement
