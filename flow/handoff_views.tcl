# Triglav-BFD hand-off: netlists, abstract LEF and pin file from the final database

set odb_file $::env(HANDOFF_ODB)
set out_dir $::env(HANDOFF_DIR)
set work_dir [file join $out_dir work]
file mkdir $work_dir
set signal_top $::env(HANDOFF_SIGNAL_TOP)

proc say {text} { puts "handoff_views: $text"; flush stdout }

read_db $odb_file
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set top [$block getName]
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }
say "read $odb_file: block $top, [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

# Netlists
# write_verilog keeps physical-only instances (taps, fillers, decaps) unless
# -remove_cells names their masters: without -include_pwr_gnd it writes them
# with no connections at all. Physical-only here is a master of a physical
# type, or one without a signal pin. Tie cells are kept: they drive the
# constant inputs of 271 cells on route-19, which would be left undriven.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
  ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT COVER COVER_BUMP}
set used {}
foreach inst [$block getInsts] { dict incr used [$inst getMaster] }
set physical {}
set physical_count 0
dict for {master count} $used {
  set signals 0
  foreach mterm [$master getMTerms] { incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}] }
  if {[$master getType] in $physical_types || !$signals} {
    lappend physical [$master getName]
    incr physical_count $count
    say "physical-only master [$master getName] ([$master getType]): $count instances"
  }
}
say "writing $out_dir/$top.v without $physical_count physical-only instances of [llength $physical] masters"
write_verilog -remove_cells $physical $out_dir/$top.v
say "writing $out_dir/$top.pg.v with every instance and the supply pins"
write_verilog -include_pwr_gnd $out_dir/$top.pg.v

# Abstract LEF
# write_abstract_lef gives the pins, the M9 supply straps as VDD and VSS pins
# and, with -bloat_occupied_layers, one obstruction a layer over the bounding
# box of the shapes on it. On route-19 that box stops 2.16 um short of the die's
# east edge and 0.085 um above its south edge, it covers the signal pins on
# their own layers, it blocks M8 and M9 whole although they carry only the
# supply mesh, and it adds the implant layers. So its obstructions are
# replaced: M1 to the top signal layer are blocked over the whole die, less a
# notch one track pitch wider than each signal pin on the pin's layer; above
# the top signal layer only the supply shapes that are not pins are blocked
# (the M8 mesh), and M9 carries the VDD and VSS pins alone.
set raw_lef $work_dir/$top.abstract_raw.lef
say "write_abstract_lef -bloat_occupied_layers $raw_lef"
write_abstract_lef -bloat_occupied_layers $raw_lef

set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set top_level [[$tech findLayer $signal_top] getRoutingLevel]

# Rectangles of outer less the union of holes, as {x0 y0 x1 y1} in dbu.
proc subtract {outer holes} {
  lassign $outer ox0 oy0 ox1 oy1
  set ys [list $oy0 $oy1]
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    foreach y [list $hy0 $hy1] { if {$y > $oy0 && $y < $oy1} { lappend ys $y } }
  }
  set ys [lsort -integer -unique $ys]
  set bands {}
  for {set i 0} {$i < [llength $ys] - 1} {incr i} {
    set y0 [lindex $ys $i]
    set y1 [lindex $ys $i+1]
    set cuts {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hy0 < $y1 && $hy1 > $y0 && $hx0 < $ox1 && $hx1 > $ox0} { lappend cuts [list [expr {max($hx0, $ox0)}] [expr {min($hx1, $ox1)}]] }
    }
    set free {}
    set x $ox0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx0 cx1
      if {$cx0 > $x} { lappend free [list $x $cx0] }
      set x [expr {max($x, $cx1)}]
    }
    if {$x < $ox1} { lappend free [list $x $ox1] }
    # Merge with the band below when the free spans are the same
    if {[llength $bands] && [lindex $bands end 2] eq $free && [lindex $bands end 1] == $y0} {
      lset bands end 1 $y1
    } else {
      lappend bands [list $y0 $y1 $free]
    }
  }
  set rects {}
  foreach band $bands {
    lassign $band y0 y1 free
    foreach span $free { lappend rects [list [lindex $span 0] $y0 [lindex $span 1] $y1] }
  }
  return $rects
}

# Signal pins by layer, bloated by one track pitch of that layer
set pin_holes {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set bloat [$layer getPitch]
      dict lappend pin_holes [$layer getName] [list [expr {[$box xMin] - $bloat}] [expr {[$box yMin] - $bloat}] \
                                                 [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}]]
    }
  }
}

# Supply shapes above the top signal layer (sign-off's routing check keeps
# signal wiring at or below it)
set upper {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    # The vias' metal lies within the straps that they join
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= $top_level} continue
      dict set upper [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
  }
}

# Supply pin shapes: their layers are not blocked
set pin_layers {}
set supply_rects 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set pin_layers [[$box getTechLayer] getName] 1
      incr supply_rects
    }
  }
}

# Read the tool's LEF, keep its header and pins, and write the new obstructions
set channel [open $raw_lef r]
set raw [split [read $channel] \n]
close $channel
set obs_at [lsearch -exact $raw "  OBS"]
if {$obs_at < 0} { error "$raw_lef has no OBS section" }
set lef_lines [lrange $raw 0 $obs_at-1]
set pins_in_lef [llength [lsearch -all -regexp $lef_lines {^  PIN }]]
if {$pins_in_lef != [llength [$block getBTerms]]} {
  error "$raw_lef has $pins_in_lef pins, the block [llength [$block getBTerms]]"
}
lappend lef_lines "  OBS"
set obstruction_count 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  set level [$layer getRoutingLevel]
  if {$level <= $top_level} {
    set holes [expr {[dict exists $pin_holes $name] ? [dict get $pin_holes $name] : {}}]
    set rects [subtract $die_box $holes]
    set why "whole die less [llength $holes] pin notches"
  } elseif {[dict exists $upper $name] && ![dict exists $pin_layers $name]} {
    set rects [dict keys [dict get $upper $name]]
    set why "supply wiring"
  } else {
    continue
  }
  lappend lef_lines "    LAYER $name ;"
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    lappend lef_lines "      RECT  [um $x0] [um $y0] [um $x1] [um $y1] ;"
  }
  incr obstruction_count [llength $rects]
  say "obstruction $name: [llength $rects] rectangles ($why)"
}
lappend lef_lines "  END" "END $top" "END LIBRARY" ""
set channel [open $out_dir/$top.lef.tmp w]
puts -nonewline $channel [join $lef_lines \n]
close $channel
file rename -force $out_dir/$top.lef.tmp $out_dir/$top.lef
say "wrote $out_dir/$top.lef: size [um [$die dx]] x [um [$die dy]], $pins_in_lef pins ($signal_pins signal, $supply_rects supply rectangles on [dict keys $pin_layers]), $obstruction_count obstruction rectangles"

# Pin file
# Each signal pin's side, layer, centre and size, the north edge from west to
# east, the west edge from north to south, then the east and south edges, and
# each supply pin rectangle last.
set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set direction [string tolower [$bterm getIoType]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {$supply} {
        set side top
        set rank 4
        set key $cx
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north; set rank 0; set key $cx
      } elseif {[$box xMin] <= [$die xMin]} {
        set side west; set rank 1; set key [expr {-$cy}]
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east; set rank 2; set key [expr {-$cy}]
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south; set rank 3; set key $cx
      } else {
        error "pin $name at ([um $cx], [um $cy]) is on no edge of the die"
      }
      lappend rows [list $rank $key $name $direction $side $layer [um $cx] [um $cy] [um [$box getDX]] [um [$box getDY]]]
    }
  }
}
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]
set channel [open $out_dir/${top}_pins.csv.tmp w]
puts $channel "name,direction,side,layer,x_um,y_um,width_um,height_um"
set sides {}
foreach row $rows {
  puts $channel [join [lrange $row 2 end] ,]
  dict incr sides [lindex $row 4]
}
close $channel
file rename -force $out_dir/${top}_pins.csv.tmp $out_dir/${top}_pins.csv
say "wrote $out_dir/${top}_pins.csv: [llength $rows] rows ([join [lmap {side n} $sides {string cat $side " " $n}] {, }])"
