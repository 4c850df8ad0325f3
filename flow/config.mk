# Triglav-BFD flow settings

TRIGLAV_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export TRIGLAV_ROOT
export TRIGLAV_FLOW = $(TRIGLAV_ROOT)/flow

export DESIGN_NAME     = triglav_bfd
export DESIGN_NICKNAME = triglav_bfd
export PLATFORM        = asap7

# Sources
TRIGLAV_DESIGN_FILES = $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(TRIGLAV_ROOT)/design.json)
export VERILOG_FILES     ?= $(addprefix $(TRIGLAV_ROOT)/,$(TRIGLAV_DESIGN_FILES))
export VERILOG_TOP_PARAMS = LANES 2
export TRIGLAV_SDC       ?= $(TRIGLAV_ROOT)/constraints/flow.sdc
export SDC_FILE           = $(TRIGLAV_FLOW)/constraints.tcl

# SRAM macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Corners, SS for synthesis and placement, SS, FF and TT for repair
# Sign-off reads hold at TT too, where capture hold failed on route-19
# (-6.1 ps), and judges clock slew there.
export CORNER            = WC
export CORNERS           = slow fast typical
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Threshold voltages: the first gives the flops and clock buffers
export ASAP7_USE_VT = LVT SLVT

# Synthesis
# The stock adder map (FAx1, HAxp5) and Yosys's own ABC pass give slow
# arithmetic at this size, so both are left out. DFFHQx4 must also be
# barred on make's command line (flow/flow.mk), because the platform
# overwrites DONT_USE_CELLS, and plain flops then map to DFFHQN, which
# has a scan twin.
export SYNTH_HDL_FRONTEND    = slang
export SYNTH_HIER_SEPARATOR  = /
export SYNTH_ARGS            = -noabc
export ADDER_MAP_FILE        =
export ABC_CLOCK_PERIOD_IN_PS = 1041.6
export SYNTH_CANONICALIZE_TCL = $(TRIGLAV_FLOW)/synth_keep.tcl

# Small arrays of the RTL (tables, buffers) are read as memories and built
# from flops and logic, over the flow's guard of 4,096 bits.
export SYNTH_MEMORY_MAX_BITS = 65536

# Floorplan
# Core of 3:2, long side north, for 53% of cells, taps and macros at the
# floorplan: after the scan swap and the floorplan's sizing the cells took
# 23,839 um2, taps 269 and the macros 14,045, so the core is
# 38,153 / 0.53 = 71,990 um2, or nearly 6,086 sites by 811 rows. Derive it
# again from 2_floorplan.odb at RTL freeze.
export DIE_AREA  = 0 0 332.964 223.290
export CORE_AREA = 2.160 2.160 330.804 221.130
export PRE_FLOORPLAN_TCL   = $(TRIGLAV_FLOW)/keep_clock_muxes.tcl
export POST_FLOORPLAN_TCL  = $(TRIGLAV_FLOW)/floorplan.tcl
export IO_CONSTRAINTS      = $(TRIGLAV_FLOW)/pins.tcl
export TRIGLAV_NORTH_ORDER = $(TRIGLAV_ROOT)/pins/north.order

# Macros: one row flush south, pairs face to face across an 18 um channel
export MACRO_PLACEMENT_TCL = $(TRIGLAV_FLOW)/macro_place.tcl
export TRIGLAV_MACRO_CHANNEL = 18.0
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# Taps and power grid
export TAPCELL_TCL = $(TRIGLAV_FLOW)/tapcell.tcl
export PDN_TCL     = $(TRIGLAV_FLOW)/pdn.tcl
export TRIGLAV_MESH_PITCH = 10.0
export TRIGLAV_MESH_WIDTH = 1.6
export TRIGLAV_BUMP_PITCH = 50.0
export TRIGLAV_BUMP_PAD   = 16.0

# Routing layers: M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H       = M4
export IO_PLACER_V       = M5

# Placement
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.62
export POST_GLOBAL_PLACE_TCL  = $(TRIGLAV_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(TRIGLAV_FLOW)/place_report.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TRIGLAV_FLOW)/repair_report.tcl
export TRIGLAV_SCAN_CHAINS    = 16
export TRIGLAV_SCAN_PHASES    = 4

# Repair
# Slew and capacitance are repaired with a margin of a fifth against the
# estimate: on the first clean route (route-15) 1,406 pins broke the slew
# limit at SS, worst 0.98 ns against 0.32, and the worst setup path (-182.8 ps)
# ran through register outputs at 0.46 ns of slew, on nets that placement had
# estimated within the limit.
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN       = 20
export CAP_MARGIN        = 20
export TNS_END_PERCENT   = 100

# Reports: the placement summaries replace the stock metrics, which take
# three minutes a stage at this size
export SKIP_REPORT_METRICS  = 1
export PRE_FINAL_REPORT_TCL = $(TRIGLAV_FLOW)/layer_rc.tcl

# Clock tree, routing and finishing: settings read only after placement, in
# a file of their own so that changing them reruns no earlier stage
include $(TRIGLAV_FLOW)/backend.mk
