# Timing repair on the built tree

# Move leaf clock drivers next to their loads, delay the early clock gate
# subtrees to their tree's mean, bring each macro's clock pin to its read
# registers, balance the five trees against each other in each mode, bring the
# late and early port registers to the core clock's mean arrival, then read
# the constraints again with propagated clocks: port budgets then count from
# the tree's mean arrival at each corner.
set ::clock_tree_built 1
source $::env(TRIGLAV_FLOW)/clock_leaf_place.tcl
source $::env(TRIGLAV_FLOW)/clock_chain.tcl
source $::env(TRIGLAV_FLOW)/gate_balance.tcl
source $::env(TRIGLAV_FLOW)/macro_clock.tcl
set report_stage cts_built
source $::env(TRIGLAV_FLOW)/tree_report.tcl
source $::env(TRIGLAV_FLOW)/tree_balance.tcl
source $::env(TRIGLAV_FLOW)/port_clock.tcl
source $::env(TRIGLAV_SDC)
source $::env(TRIGLAV_FLOW)/scan_hold_margin.tcl
estimate_parasitics -placement

# Report the tree before repair and keep it, so that repair can be rerun alone
set report_stage cts_tree
source $::env(TRIGLAV_FLOW)/tree_report.tcl
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Repair slew and capacitance on the nets that the tree stage changed, with
# the flow's margins, then setup and hold. Setup is repaired to the setup
# margin, and hold buffers go only where they leave setup that margin.
repair_design_helper
set ::env(SETUP_SLACK_MARGIN) $::env(TRIGLAV_SETUP_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired block
set report_stage cts_repair
source $::env(TRIGLAV_FLOW)/place_report.tcl
source $::env(TRIGLAV_FLOW)/tree_report.tcl

# Report the clock pins' slew at TT on placement parasitics
source $::env(TRIGLAV_FLOW)/clock_sinks.tcl
triglav_report_clock_slew cts_repair 60
