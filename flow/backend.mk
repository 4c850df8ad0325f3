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
# Sink clusters of at most 15 registers within 25 um. With the tree builder's
# own choice (30 and 50 um on the register tree of phase 3) route-18's tree had
# 352 clock pins over 60 ps of slew at SS at global route, the worst register
# pin at 227.6 ps; with these settings (run ctsA, same placement) 270 and
# 162.3 ps, 4,642 clock buffers for 5,601, port registers within 28.2 ps of
# the mean for 43.3, and hold at -40.7 ps after the stage's repair for -56.4
# (run record Clock slew at global route).
export CTS_CLUSTER_SIZE       = 15
export CTS_CLUSTER_DIAMETER   = 25

# Macro clocks
# Each macro clock pin is brought this far ahead of its read registers' mean
# arrival at SS (Triglav-BFD plan, section Macro clocks).
export TRIGLAV_MACRO_CLOCK_OFFSET = 100

# Hold margin between scan clocks
# Added by the tree and global-route stages to the 50 ps of hold uncertainty
# between different scan clocks that flow.sdc and sign-off carry (ps): the 5th
# percentile of the global-route estimate's error in capture on route-21
# (flow/scan_hold_margin.tcl).
export TRIGLAV_SCAN_HOLD_MARGIN = 10

# Setup margin
# The tree and global-route stages repair setup to this slack (ps), and their
# hold repair puts a buffer only where it leaves the driver this much setup
# slack. On route-19, whose flow added no hold margin between scan clocks, the
# global-route view read setup at +1.5 ps and sign-off at -5.6 ps; on route-21
# and route-22 the view read +0.1 and +0.7 ps and sign-off -51.7 and -61.1 ps,
# on paths that carried five and seven hold buffers (design review case 31).
export TRIGLAV_SETUP_MARGIN = 20

# Hold margin
# config.mk's 10 ps stands for every stage. On route-17 the flow's own timing
# at global route (grt-17, global-route parasitics, both corners) gave hold
# -31.4 ps where sign-off gave -44.0 ps on the routed block, 12.6 ps more
# optimistic, and repair at global route with the 10 ps margin ended at
# +1.7 ps (grt-17r), 8.3 ps short of it: covering both takes 21 ps. A margin
# that wide does not fit one stage: after grt-17r's repair 13 endpoints (per
# clock group) sat under 10 ps of hold slack, 1,822 under 12, 7,778 under 15
# and 38,728 under 20, and a trial at 25 ps (grt-17r25) found 28,733
# endpoints to repair and was stopped after 20 minutes at 1,036 buffers. The
# rest of the gap stays a listed hold miss until its cause, not yet traced,
# is removed (run record Repair at global route).

# Global route and antennas
# Repair at global route (slew and capacitance, setup, hold) runs before the
# detailed route, since an ECO after it works through the whole die (eco-17). On
# grt-17r (the tree of cts-17) it took 54 minutes with eight threads and
# brought the flow's timing at global route from setup -64.0 and hold -31.4 ps
# to +0.3 and +1.7 ps, and slew violators from 64 to 24, with no overflow.
# (On an older netlist, grt-07, it had run over 45 minutes and stopped at
# -117 ps on the matrix store's write enable.)
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(TRIGLAV_FLOW)/grt_setup.tcl

# Clock sinks over this slew at TT on the global route's parasitics get a
# buffer of their own after the stage's repair, which then runs again (ps).
# The estimate put a long leaf driver's input wire at 47.5 ps where
# extraction read 64.7 (route-19), and with every sink under 50 ps on the
# stage's view of route-22 sign-off read one at 64.5 ps, so the stage keeps
# 15 ps from the limit.
export POST_GLOBAL_ROUTE_TCL  = $(TRIGLAV_FLOW)/grt_clock.tcl
export TRIGLAV_GRT_CLOCK_SLEW = 45
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Detailed route
export DETAILED_ROUTE_END_ITERATION = 64

# GDS
# The platform streams only the first threshold voltage's cells, and the
# kit's SRAM model has no layout, so it stays an empty cell.
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export GDS_ALLOW_EMPTY = fakeram_256x128
