# SRAM row

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel $::env(TRIGLAV_MACRO_CHANNEL)

# Find the SRAMs, report buffer first, each unit by index
proc macro_key { name } {
  set unit 2
  if { [string match *u_report_buffer* $name] } {
    set unit 0
  } elseif { [string match *u_matrix_store* $name] } {
    set unit 1
  }
  set index 0
  regexp {u_ram_([0-9]+)} $name -> index
  return [list $unit $index $name]
}

set keys {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x128" } {
    lappend keys [macro_key [$inst getName]]
  }
}
set keys [lsort -integer -index 1 $keys]
set keys [lsort -integer -index 0 $keys]
if { [llength $keys] != 10 || [lindex $keys end 0] > 1 } {
  utl::error FLW 910 "Expected ten fakeram_256x128 macros under u_report_buffer and u_matrix_store, found: [lmap key $keys { lindex $key 2 }]"
}

# Center the row on the core, flush with its south edge
set master [[$block findInst [lindex $keys 0 2]] getMaster]
set width [expr { [$master getWidth] / double($dbu) }]
set height [expr { [$master getHeight] / double($dbu) }]
set row_width [expr { 10 * $width + 5 * $channel }]
set core_width [expr { ([$core xMax] - [$core xMin]) / double($dbu) }]
set site_width 0.054
set x [expr { [$core xMin] / double($dbu) \
  + round(($core_width - $row_width) / 2.0 / $site_width) * $site_width }]
set y [expr { [$core yMin] / double($dbu) }]

# Place each pair face to face: the west macro mirrored, pins east
set channels {}
set index 0
foreach key $keys {
  set name [lindex $key 2]
  if { $index % 2 == 0 } {
    place_macro -macro_name $name -location [list $x $y] -orientation MY
    set x [expr { $x + $width }]
    lappend channels $x
    set x [expr { $x + $channel }]
  } else {
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    set x [expr { $x + $width }]
  }
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

# Keep logic out of the channel mouths, where the macro pins meet the read buses
set mouth_low [expr { $y + $height - 16.0 }]
set mouth_high [expr { $y + $height + 6.0 }]
foreach west $channels {
  create_blockage -region [list $west $mouth_low [expr { $west + $channel }] $mouth_high] -soft
}

utl::info FLW 911 "Placed 10 macros in one row at y = $y with [llength $channels] channels of $channel um."
