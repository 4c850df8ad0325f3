# Timing ECO on the routed block

# Load the routed database with the flow's corners and constraints
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(TRIGLAV_ECO_INPUT)
set ::clock_tree_built 1
source $::env(TRIGLAV_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TRIGLAV_FLOW)/layer_rc.tcl

# Read the extracted parasitics into each corner
# Nets that repair changes are estimated from placement, and the rest keep
# their extracted values. The stock final report reads the file once,
# without a corner, and its fast-corner hold then differs from sign-off's.
foreach corner {slow fast} {
  log_cmd read_spef -corner $corner $::env(TRIGLAV_ECO_PARASITICS)
}

# Report the routed block before the ECO
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

# Keep every placed cell where it is
# Only the buffers that repair adds, and the cells that it resizes, may move
# in detailed placement, so the rest of the routing stays as it is. Global
# routing starts its incremental mode from the routed block's guides before
# any change, so that it later routes only the nets whose wiring is removed.
remove_fillers
source $::env(TRIGLAV_FLOW)/grt_setup.tcl
log_cmd global_route -start_incremental -allow_congestion
set block [ord::get_db_block]
set locked {}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair slew and capacitance, then hold, on the extracted parasitics
# Setup repair is left to the earlier stages, since on a routed database it
# rebuilds nets from routes that miss some of their pins and stops (RSZ-0074).
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_buffer_percent $::env(TRIGLAV_ECO_BUFFER_PERCENT) -verbose

# Place the new and resized cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName] } {
    $inst setPlacementStatus PLACED
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Remove the wiring of every net whose pins were added, moved or resized
set touched [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    incr added
  } elseif { [dict get $before $name] ne [[$inst getMaster] getName] } {
    incr resized
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
set wires 0
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "eco: $added cells added, $resized resized, wiring removed from $wires of [dict size $touched] nets"

# Route the touched nets again
# On route-15, with the stage's 3,001 new cells, global routing's incremental
# mode ran on in maze routing for over 20 minutes without an end in sight, so
# its congestion passes are bounded and what overflow is left goes to the
# detailed router, which reports its own violations.
log_cmd global_route -end_incremental -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
