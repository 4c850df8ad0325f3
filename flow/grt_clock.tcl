# Hold and clock sinks after global routing

# Signal slew after hold repair
# Hold repair checks a buffer's slew only against the library's limit, with
# none of the flow's slew margin, and on route-22 no slew was repaired or
# reported after the stage's last hold repair: sign-off read 93 pins over
# 0.32 ns at SS, the worst at the inputs of hold buffers hung on scan flop
# outputs. Each hold repair is therefore followed by a slew and capacitance
# repair with the flow's margins, and then by a hold repair again for what
# that took back, and the count of slew violators is printed.
proc triglav_report_slew { stage } {
  puts "triglav: $stage, [sta::max_slew_violation_count] pins over their slew limit"
}

proc triglav_repair_slew_after_hold {} {
  triglav_report_slew "after hold repair"
  repair_design_helper
  repair_timing_helper -hold
  triglav_report_slew "after slew and hold repair"
}

# Repair hold again with the kit's delay cells
# The platform bars every *xp* cell, the HB delay cells among them, so hold
# repair strings BUFx2 cells. At the tree stage of route-21 it stopped at
# -85.8 ps (RSZ-0064) on capture paths between stripes that ask for over
# 100 ps at FF, which a few delay cells give.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
log_cmd global_route -start_incremental
repair_timing_helper
triglav_repair_slew_after_hold
log_cmd detailed_placement
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_delay_cells.rpt
log_cmd estimate_parasitics -global_routing

# Buffer the far clock sinks over the stage's limit, then route and repair again
source $::env(TRIGLAV_FLOW)/clock_sinks.tcl
set clock_limit $::env(TRIGLAV_GRT_CLOCK_SLEW)
triglav_report_clock_slew grt_repaired 60
log_cmd global_route -start_incremental
set added [triglav_split_far_sinks $clock_limit triglav_grt_clock_sink]
log_cmd detailed_placement
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_sinks.rpt
log_cmd estimate_parasitics -global_routing
if { $added > 0 } {
  # The incremental global route routes only the nets changed after it starts
  log_cmd global_route -start_incremental
  repair_timing_helper
  triglav_repair_slew_after_hold
  log_cmd detailed_placement
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_repair.rpt
  log_cmd estimate_parasitics -global_routing
}

# Legalizing and routing the repairs' cells moves wires that the repairs saw,
# so slew is read again on the routed view and repaired once more where it is
# over
if { [sta::max_slew_violation_count] > 0 } {
  triglav_report_slew "after routing the repairs"
  log_cmd global_route -start_incremental
  triglav_repair_slew_after_hold
  log_cmd detailed_placement
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
  log_cmd estimate_parasitics -global_routing
}
write_guides $::env(RESULTS_DIR)/route.guide

# Report the stage's final view
triglav_report_clock_slew grt_final 60
triglav_report_slew grt_final
report_check_types -max_slew -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
