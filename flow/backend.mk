# Triglav-BFD flow settings for the clock tree, routing and finishing
# Only variables that no stage up to detailed placement reads belong here:
# this file is an input of the clock-tree stage, not of synthesis.

# Clock tree
# The tree is built with the platform's estimate replaced by M5's resistance,
# and timing is repaired in the stage's own hook once the SDC has been read
# again with propagated clocks, so that port budgets follow the tree.
export PRE_CTS_TCL            = $(TRIGLAV_FLOW)/cts_setup.tcl
export POST_CTS_TCL           = $(TRIGLAV_FLOW)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Global route and antennas
# Repair at global route ran over 45 minutes and stopped at -117 ps, on the
# matrix store's write enable (grt-07): it is left out, and setup and
# hold are judged on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(TRIGLAV_FLOW)/grt_setup.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Detailed route
export DETAILED_ROUTE_END_ITERATION = 64

# GDS
# The platform streams only the first threshold voltage's cells, and the
# kit's SRAM model has no layout, so it stays an empty cell.
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export GDS_ALLOW_EMPTY = fakeram_256x128
