# Clock tree summary

if { ![info exists report_stage] } {
  set report_stage tree
}
# Flattened names keep the hierarchy's slash escaped
set tree_roots {
  {u_core_clock_mux_0\/u_mux} phase0
  {u_core_clock_mux_1\/u_mux} phase1
  {u_core_clock_mux_2\/u_mux} phase2
  {u_core_clock_mux_3\/u_mux} phase3
  {u_reg_clock_mux\/u_mux}    register
}

# Walk a clock pin back to its tree root
# Buffers, inverters and clock gates are passed, and anything else ends the walk.
proc triglav_tree_root { iterm roots } {
  set net [$iterm getNet]
  for { set step 0 } { $step < 64 && $net ne "NULL" } { incr step } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return "port"
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if { [dict exists $roots $name] } {
      return [dict get $roots $name]
    }
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return "other"
    }
  }
  return "other"
}

# Group the sinks by root
set tree_sinks [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    set pin [$inst findITerm clk]
  } elseif { [regexp {^(DFF|SDF|DLL|DHL)} $name] } {
    set pin [$inst findITerm CLK]
  } else {
    continue
  }
  if { $pin eq "NULL" } {
    continue
  }
  set root [triglav_tree_root $pin $tree_roots]
  dict lappend tree_sinks $root [$inst getName]/[[$pin getMTerm] getName]
}

# Report arrivals per tree, functional and test views
foreach {view mode} {function 0 test 1} {
  set_case_analysis $mode [get_ports test_mode]
  foreach root [lsort [dict keys $tree_sinks]] {
    set late {}
    set early {}
    foreach pin_name [dict get $tree_sinks $root] {
      set pin [get_pins $pin_name]
      set arrival [get_property $pin arrival_max_rise]
      if { $arrival ne "" && $arrival > -1e20 && $arrival < 1e20 } {
        lappend late $arrival
        lappend early [get_property $pin arrival_min_rise]
      }
    }
    if { [llength $late] == 0 } {
      puts [format "tree %s %s %-9s sinks %6d  untimed" $report_stage $view $root [llength [dict get $tree_sinks $root]]]
      continue
    }
    set late [lsort -real $late]
    set early [lsort -real $early]
    set mean [expr { [tcl::mathop::+ {*}$late] / [llength $late] }]
    set untimed [expr { [llength [dict get $tree_sinks $root]] - [llength $late] }]
    puts [format "tree %s %s %-9s sinks %6d  late %6.1f to %6.1f mean %6.1f ps  early %6.1f to %6.1f ps  untimed %d" \
      $report_stage $view $root [llength $late] [lindex $late 0] [lindex $late end] $mean \
      [lindex $early 0] [lindex $early end] $untimed]
  }
  unset_case_analysis [get_ports test_mode]
}
