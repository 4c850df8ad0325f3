# Placement summary

if { ![info exists report_stage] } {
  set report_stage detail_place
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set micron2 [expr { double($dbu) * $dbu }]

# Count cells and area by kind
set cell_count 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set fast_count 0
set scan_count 0
set gate_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * double([$master getHeight]) / $micron2 }]
  set name [$master getName]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] eq "CORE_WELLTAP" } {
    set tap_area [expr { $tap_area + $area }]
  } elseif { ![$master isFiller] } {
    incr cell_count
    set cell_area [expr { $cell_area + $area }]
    if { [string match *_ASAP7_75t_SL $name] } {
      incr fast_count
    }
    if { [string match SDFH* $name] } {
      incr scan_count
    }
    if { [string match ICG* $name] } {
      incr gate_count
    }
  }
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * double([$core dy]) / $micron2 }]
set utilization [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]
set free_area [expr { $core_area - $macro_area }]

# Collect the worst setup paths at the slow corner, by unit
proc unit_of { pin } {
  set name [get_full_name $pin]
  set cut [string last / $name]
  if { $cut < 0 } {
    return "(port)"
  }
  set instance [string range $name 0 [expr { $cut - 1 }]]
  set levels [split $instance /]
  if { [llength $levels] < 2 } {
    return "(top)"
  }
  return [join [lrange $levels 0 [expr { min(1, [llength $levels] - 2) }]] /]
}

# Path ends die with the next timing update, so take the worst slack first
estimate_parasitics -placement
set worst_slack [sta::format_time [sta::worst_slack_cmd max] 1]
set total_negative [sta::format_time [sta::total_negative_slack_cmd max] 1]
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 \
  -endpoint_path_count 1 -sort_by_slack -slack_max 0]
set by_unit {}
foreach path $paths {
  set slack [get_property $path slack]
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  if { ![dict exists $by_unit $key] } {
    dict set by_unit $key [list 0 $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  dict set by_unit $key [lreplace [dict get $by_unit $key] 0 0 [expr { [lindex [dict get $by_unit $key] 0] + 1 }]]
}

# Write the summary
set report [open $::env(REPORTS_DIR)/triglav_${report_stage}.rpt w]
puts $report "Triglav-BFD placement summary after $report_stage"
puts $report ""
puts $report [format "%-34s %d" "Standard cells" $cell_count]
puts $report [format "%-34s %.1f um2" "Standard cell area" $cell_area]
puts $report [format "%-34s %.1f um2" "Tap area" $tap_area]
puts $report [format "%-34s %.1f um2" "Macro area" $macro_area]
puts $report [format "%-34s %.1f um2" "Core area" $core_area]
puts $report [format "%-34s %.1f %%" "Utilization (cells, taps, macros)" $utilization]
puts $report [format "%-34s %.1f %%" "Cell density outside macros" [expr { 100.0 * ($cell_area + $tap_area) / $free_area }]]
puts $report [format "%-34s %.1f %%" "SLVT share of cells" [expr { 100.0 * $fast_count / max(1, $cell_count) }]]
puts $report [format "%-34s %d" "Scan flops" $scan_count]
puts $report [format "%-34s %d" "Clock gates" $gate_count]
puts $report [format "%-34s %s ps" "Setup WNS at SS" $worst_slack]
puts $report [format "%-34s %s ps" "Setup TNS at SS" $total_negative]
puts $report [format "%-34s %d" "Failing endpoints (2000 a group)" [llength $paths]]
puts $report ""
puts $report "Failing endpoints by unit, worst first; (port) is a pin of the block"
puts $report [format "%-64s %9s %10s  %s" "start unit -> end unit" endpoints "worst (ps)" "worst path"]
foreach {key value} $by_unit {
  lassign $value count slack start end
  puts $report [format "%-64s %9d %10.1f  %s -> %s" $key $count $slack $start $end]
}
close $report
utl::info FLW 940 "Placement summary in $::env(REPORTS_DIR)/triglav_${report_stage}.rpt: WNS $worst_slack ps, utilization [format %.1f $utilization]%."
