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
# The flow's corners include the typical one, at which sign-off judges clock
# slew and reads hold as well.
foreach corner $::env(CORNERS) {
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
# routing starts its incremental mode before any change, so that it later
# routes only the nets whose wiring is removed.
#
# In a session that starts from a routed database, global routing's
# incremental mode builds its grid anew, and (as read in an earlier version of
# its source) counts every routed net's wires as obstructions, so the
# capacity it sees is what the detailed route has left free. The flow's layer
# adjustments (grt_setup.tcl), and the platform's that the database keeps,
# would derate that capacity a second time: on route-15 the touched nets'
# global route then ran on in maze routing (run record Timing ECO stage on the
# clean route). The stage sets them to zero.
remove_fillers
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set_global_routing_layer_adjustment $layer 0
}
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

# Buffer the scan ports
# Scan stitching before commit c33dd4e joined each chain's test-mode gate
# straight to its scan_out port, and sign-off's electrical check wants a
# buffer between every port and its logic (route-17: 16 ports). The RTL
# leaves scan_in unread, so the flow's port buffering finds no load on it,
# and stitching joins each scan_in port straight to its chain's first flop
# (route-19: scan_in[3] had no buffer; hold repair had put one on the other
# fifteen). Each new buffer stands by its port; a scan_out port that a buffer
# drives, and a scan_in port whose every load is a buffer, are left alone.
proc triglav_port_buffered { bterm } {
  set loads 0
  set buffer_loads 0
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [string match BUF* [[[$iterm getInst] getMaster] getName]]
    if { [$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] } {
      return $buffer
    }
    if { [$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] } {
      incr loads
      incr buffer_loads $buffer
    }
  }
  expr { $loads > 0 && $loads == $buffer_loads }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction index] } {
    continue
  }
  if { [triglav_port_buffered $bterm] } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron] }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron] }]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] \
    -location [list $x $y] -buffer_name scan_${direction}_buffer_${index}_ \
    -net_name scan_${direction}_buffered_${index}_
  puts "eco: $name buffered at ($x, $y)"
}

# Split clock nets whose far sinks have slow edges
source $::env(TRIGLAV_FLOW)/clock_sinks.tcl
triglav_split_far_sinks $::env(TRIGLAV_ECO_CLOCK_SLEW) triglav_clock_sink

# Repair slew and capacitance, then setup and hold, on the extracted parasitics
# Setup repair only resizes cells and swaps their threshold voltage: on a
# routed database its buffering rebuilds nets from routes that miss some of
# their pins and stops (RSZ-0074), and a pin swap would change a net that the
# stage does not see as touched. route-17's worst setup path (-50.7 ps, the
# memory BIST's polarity tag into its mismatch registers) runs through an
# XOR2x2 at 0.14 ns input slew and an OR5x1 driving 21 fF. Nets that repair
# adds or splits have no wire parasitics in this view (EST-0027), so its
# slack is optimistic on them until the final report's extraction.
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
if { [catch {
  log_cmd repair_timing -setup -setup_margin 0 -sequence "sizeup,vt_swap" \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
    -skip_last_gasp -verbose
} message] } {
  puts "eco: setup repair stopped: $message"
}
report_worst_slack -max -digits 1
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
# mode ran on in maze routing for over 20 minutes without an end in sight.
# The touched nets are short (a hold buffer sits by its load), so they are
# routed globally without capacity limits and without congestion passes, and
# the detailed router, which sees the real tracks, settles them.
log_cmd global_route -end_incremental -infinite_cap -allow_congestion -congestion_iterations 1 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The detailed route runs in a session of its own (eco_route.tcl), from this
# database, which keeps the global routes of every net.
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_eco_grt.sdc
