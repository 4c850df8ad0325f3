# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Read the north order
set order_file [open $::env(TRIGLAV_NORTH_ORDER) r]
set north_pins {}
foreach line [split [read $order_file] "\n"] {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  lappend north_pins $line
}
close $order_file

foreach name $north_pins {
  if { [$block findBTerm $name] eq "NULL" } {
    utl::error FLW 901 "North pin $name of $::env(TRIGLAV_NORTH_ORDER) is not a port of the design."
  }
}

# Sort the other ports for the west edge, from north to south
proc west_rank { name } {
  set groups {reg_* core_clk core_rst_n test_mode scan_enable scan_clk* scan_in* scan_out*}
  set rank 0
  foreach pattern $groups {
    if { [string match $pattern $name] } {
      return $rank
    }
    incr rank
  }
  return $rank
}

set west_keys {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [lsearch -exact $north_pins $name] >= 0 } {
    continue
  }
  set bit 0
  set base $name
  regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
  lappend west_keys [list [west_rank $name] $base $bit $name]
}
set west_keys [lsort -integer -index 2 $west_keys]
set west_keys [lsort -index 1 $west_keys]
set west_keys [lsort -integer -index 0 $west_keys]
set west_pins [lmap key $west_keys { lindex $key 3 }]

# Spread the north pins over the core width on M5
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set north_y [expr { [$die yMax] / double($dbu) }]
set span_lo [expr { [$core xMin] / double($dbu) }]
set span_hi [expr { [$core xMax] / double($dbu) }]
set step [expr { ($span_hi - $span_lo) / [llength $north_pins] }]
set index 0
foreach name $north_pins {
  set x [expr { $span_lo + ($index + 0.5) * $step }]
  place_pin -pin_name $name -layer M5 -location [list $x $north_y] \
    -pin_size {0.024 0.48} -force_to_die_boundary
  incr index
}

# Spread the west pins over the core height on M4
set west_x [expr { [$die xMin] / double($dbu) }]
set span_lo [expr { [$core yMin] / double($dbu) }]
set span_hi [expr { [$core yMax] / double($dbu) }]
set step [expr { ($span_hi - $span_lo) / [llength $west_pins] }]
set index 0
foreach name $west_pins {
  set y [expr { $span_hi - ($index + 0.5) * $step }]
  place_pin -pin_name $name -layer M4 -location [list $west_x $y] \
    -pin_size {0.48 0.024} -force_to_die_boundary
  incr index
}

utl::info FLW 902 "Placed [llength $north_pins] pins on the north edge and [llength $west_pins] on the west edge."
