# ==========================================================================
# config.mk     ORFS settings of hdr_engine on ASAP7
# ==========================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# ==========================================================================
# Design
# ==========================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = hdr_engine
export DESIGN_NICKNAME = hdr_engine

export VERILOG_FILES  := $(shell python3 $(FLOW_DIR)/scripts/design_files.py $(PROJECT_DIR))
export SDC_FILE        = $(PROJECT_DIR)/flow/constraints/hdr_engine_flow.sdc
export FLOW_SDC_FILE   = $(SDC_FILE)

# Macro views, written by flow/scripts/macro_list.py without the withdrawn shape
MACRO_LIST = $(WORK_HOME)/macros.mk
-include $(MACRO_LIST)

export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# ==========================================================================
# Libraries and corners
# ==========================================================================

# LVT comes first, so flip-flops and clock buffers are LVT. SLVT stays
# below 28% of cells at this period.
export ASAP7_USE_VT = LVT RVT SLVT

# The platform defaults to the fast corner, so synthesis is pointed at SS.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The platform assigns this list with '=', so it is overridden here. DFFHQx4
# and DFFLQx4 have no scan twin, which leaves DFFHQN and DFFLQN to synthesis.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# M8 and M9 carry the supply mesh, and the platform gives them no resistance
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/set_rc.tcl

# ==========================================================================
# Synthesis
# ==========================================================================

# The flow's own ABC call with the speed script maps the design in either
# case. With the platform's adder map and Yosys's generic ABC pass as well,
# placement had 3.9% fewer cells and 8.4% less cell area but missed setup at
# SS by 380 ps, through 20 half adders in series that the last ABC call can
# no longer restructure (runs/synth_settings.rst). Both stay off.
# ABC_AREA = 0 is the flow's default and selects the speed script.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =
export ABC_AREA           = 0

# Register arrays and the pose unit's program ROM are mapped to flip-flops
# and logic as the RTL is read, one word per element, so that each register
# keeps the name that the rtl check pairs it by
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/scripts/synth_names.tcl

# ==========================================================================
# Floorplan
# ==========================================================================

# Outline from flow/scripts/outline.py: DIE_AREA and CORE_AREA
OUTLINE_MK = $(WORK_HOME)/outline.mk
-include $(OUTLINE_MK)

# The floorplan script runs as FOOTPRINT_TCL, right after rows and tracks
# are made, so the flow's own pin placer is skipped. Signal pins are
# placed after the grid, clear of its M5 straps.
export FOOTPRINT_TCL       = $(FLOW_DIR)/scripts/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export PDN_TCL             = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/scripts/pdn_post.tcl

# Rows start within 1 um of a macro after rounding to the site grid, so
# that the channel rows are wide enough for taps
export MACRO_PLACE_HALO  = 1 1
export MACRO_ROWS_HALO_X = 0.9
export MACRO_ROWS_HALO_Y = 1

# ==========================================================================
# Placement
# ==========================================================================

export PLACE_DENSITY = 0.60

# Slew is repaired 10% inside Liberty's 320 ps, because sign-off's
# extraction read up to 3% more slew on long nets than the flow's did
export SLEW_MARGIN = 10

# Fanout bound for repair after placement and after global routing; at
# global routing the SRAM inputs' hold margin is raised for the repair and
# taken back before the stage's SDC is written (macro_hold.tcl)
export PRE_RESIZE_TCL        = $(FLOW_DIR)/scripts/design_rules.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/scripts/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_post.tcl

# Scan chains are stitched by location once global placement has placed
# every flip-flop
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl

# ==========================================================================
# Clock tree
# ==========================================================================

# The SRAMs leave the clock net while the tree is built and get a branch of
# the register tree after it. Clock gates and SRAM branches are then
# balanced to the ungated registers by measured arrival, and the scan
# chains are reordered by leaf. The constraints are read again once the
# tree exists, because port budgets count from its mean arrival, and only
# then is timing repaired (setup at SS, hold at SS and FF).
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 10
# Extra hold margin at the SRAM inputs for the repairs after the tree and
# after global routing (macro_hold.tcl: run 8 lost 13.4 to 16.8 ps there
# between estimated and routed wires)
export MACRO_HOLD_MARGIN      = 15

# ==========================================================================
# Routing
# ==========================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL     = $(FLOW_DIR)/scripts/fastroute.tcl

# Detailed routing reached 18 violations by its sixth pass at 8 threads,
# and then ran out of the machine's 47 GB in its stubborn-tile passes
# (33 to 46 GB). It stops after seven passes, and what is left is judged
# at sign-off. The router counts its passes from 0 and runs the end pass
# too: at 7, run 7 started an eighth pass on stubborn tiles with 28
# violations left, grew from 32 to 49 GB and was killed (signal 9). At 6 it
# stops after pass 6. Antenna repair after it would rerun the router, so
# antennas are repaired at global routing alone.
export DETAILED_ROUTE_END_ITERATION = 6
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_pre.tcl
