# ==========================================================================
# flow.mk     Implementation targets of hdr_engine, included by Makefile
# ==========================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad
KIT_PYTHON   ?= $(or $(PYTHON_EXE),python3)

# The release withdrew this shape, and no view may name it
WITHDRAWN := fakeram7_256x256

# The specification's SLVT limit, percent of standard cells
SLVT_MAX := 28

# Six threads at most on the shared machine
FLOW_THREADS ?= 6

FLOW_WORK := $(CURDIR)/build/hdr_engine
CI_WORK   := $(CURDIR)/build/ci
STAGE_DIR  = results/asap7/hdr_engine/base
REPORT_DIR = reports/asap7/hdr_engine/base

CI_PLACED_ODB := $(CI_WORK)/$(STAGE_DIR)/3_5_place_dp.odb
PLACED_ODB    := $(FLOW_WORK)/$(STAGE_DIR)/3_place.odb

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(FLOW_THREADS)

RTL_FILES = $(shell python3 flow/scripts/design_files.py $(CURDIR))

.PHONY: synth floorplan place cts route pdn-relay final withdrawn-check final-checks scan report-placed layout-image flow-checks ci-place flow-tests eco grid-drop

# ==========================================================================
# Stages, for a work folder $(1)
# ==========================================================================

# Macro list without the withdrawn shape
define macro_list
	python3 flow/scripts/macro_list.py --platform $(PLATFORM_DIR) \
		--withdrawn $(WITHDRAWN) --out $(1)/macros.mk $(RTL_FILES)
endef

# Outline from the synthesized area
define outline
	python3 flow/scripts/outline.py \
		--synth-report $(1)/$(REPORT_DIR)/synth_stat.txt \
		--cell-lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		--macro-lef $$(sed -n 's/^MACRO_LEFS *= *//p' $(1)/macros.mk) \
		--out-mk $(1)/outline.mk --out-json $(1)/outline.json
endef

synth:
	$(call macro_list,$(FLOW_WORK))
	$(ORFS) WORK_HOME=$(FLOW_WORK) synth
	$(KIT_PYTHON) flow/scripts/check_withdrawn_shape.py --withdrawn $(WITHDRAWN) \
		$(FLOW_WORK)/macros.mk $(FLOW_WORK)/$(STAGE_DIR)/1_2_yosys.v

floorplan: synth
	$(call outline,$(FLOW_WORK))
	$(ORFS) WORK_HOME=$(FLOW_WORK) floorplan

place: floorplan
	$(ORFS) WORK_HOME=$(FLOW_WORK) place

cts: place
	$(ORFS) WORK_HOME=$(FLOW_WORK) cts

route: cts
	$(ORFS) WORK_HOME=$(FLOW_WORK) route

# Supply grid laid again on a globally routed database from an older
# pdn.tcl (vias only), into a new work folder RELAY_WORK, which then routes
RELAY_WORK ?= $(CURDIR)/build/relay
pdn-relay:
	mkdir -p $(RELAY_WORK)/$(STAGE_DIR) $(RELAY_WORK)/logs
	cp -a $(FLOW_WORK)/$(STAGE_DIR)/. $(RELAY_WORK)/$(STAGE_DIR)/
	cp -a $(FLOW_WORK)/macros.mk $(FLOW_WORK)/outline.mk $(FLOW_WORK)/outline.json $(RELAY_WORK)/
	set -o pipefail; FLOW_DIR=$(CURDIR)/flow RELAY_IN=$(FLOW_WORK)/$(STAGE_DIR)/5_1_grt.odb \
		RELAY_OUT=$(RELAY_WORK)/$(STAGE_DIR)/5_1_grt.odb \
		$(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/scripts/pdn_relay.tcl \
		| tee $(RELAY_WORK)/logs/pdn_relay.log

# Fill, final report and the GDS
final: route
	$(ORFS) WORK_HOME=$(FLOW_WORK) finish
	$(MAKE) --no-print-directory withdrawn-check FLOW_WORK=$(FLOW_WORK)

# No view of the final design names the withdrawn shape
withdrawn-check:
	$(KIT_PYTHON) flow/scripts/check_withdrawn_shape.py --withdrawn $(WITHDRAWN) $(FLOW_WORK)/macros.mk \
		$(FLOW_WORK)/$(STAGE_DIR)/1_2_yosys.v $(FLOW_WORK)/$(STAGE_DIR)/6_final.odb \
		$(FLOW_WORK)/$(STAGE_DIR)/6_final.def $(FLOW_WORK)/$(STAGE_DIR)/6_final.v $(FLOW_WORK)/$(STAGE_DIR)/6_final.gds

# ==========================================================================
# Checks of the placed design
# ==========================================================================

# Placed database against the floorplan, scan and constraint targets, $(1)
# the work folder, $(2) the database, $(3) 1 after global placement only and
# $(4) the floorplan check's option for that case
define placed_checks
	$(KIT_PYTHON) flow/scripts/check_withdrawn_shape.py --withdrawn $(WITHDRAWN) $(1)/macros.mk \
		$(1)/$(STAGE_DIR)/1_2_yosys.v $(2)
	$(KIT_PYTHON) flow/scripts/check_floorplan.py --odb $(2) --config flow/config.mk \
		--outline $(1)/outline.json $(4)
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_ODB=$(2) CHECK_SDC=flow/constraints/hdr_engine_flow.sdc \
		CHECK_MACROS=$(1)/macros.mk CHECK_GLOBAL=$(3) \
		$(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/scripts/check_setup.tcl
endef

flow-checks:
	$(call placed_checks,$(FLOW_WORK),$(PLACED_ODB),0)

report-placed:
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow REPORT_ODB=$(PLACED_ODB) \
		REPORT_SDC=flow/constraints/hdr_engine_func.sdc REPORT_MACROS=$(FLOW_WORK)/macros.mk \
		REPORT_SLVT_MAX=$(SLVT_MAX) \
		$(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/scripts/report_placed.tcl \
		| tee $(FLOW_WORK)/placed_timing.rpt
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow REPORT_ODB=$(PLACED_ODB) REPORT_DIR=$(FLOW_WORK) \
		$(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/scripts/report_congestion.tcl \
		| tee $(FLOW_WORK)/placed_congestion.log

layout-image:
	$(KIT_PYTHON) flow/scripts/layout_image.py --odb $(PLACED_ODB) --out $(FLOW_WORK)/placed.png

# ==========================================================================
# The project's own checks of the final database
# ==========================================================================

FINAL_ODB := $(FLOW_WORK)/$(STAGE_DIR)/6_final.odb
FINAL_SDC ?= flow/constraints/hdr_engine_func.sdc

# Floorplan targets and utilization over the L, Vt mix, and insertion delay
# and skew over every register and SRAM clock pin, one corner a session.
# FINAL_SDC lists the constraint files of the mode, in order.
final-checks:
	$(KIT_PYTHON) flow/scripts/check_floorplan.py --odb $(FINAL_ODB) --config flow/config.mk \
		--outline $(FLOW_WORK)/outline.json
	set -o pipefail; PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow REPORT_ODB=$(FINAL_ODB) \
		REPORT_SDC="$(FINAL_SDC)" REPORT_MACROS=$(FLOW_WORK)/macros.mk REPORT_SLVT_MAX=$(SLVT_MAX) \
		$(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/scripts/report_placed.tcl \
		| tee $(FLOW_WORK)/final_cells.rpt
	set -o pipefail; for corner in slow fast; do \
		PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow REPORT_ODB=$(FINAL_ODB) \
			REPORT_SDC="$(FINAL_SDC)" REPORT_MACROS=$(FLOW_WORK)/macros.mk \
			REPORT_CORNER=$$corner REPORT_SPEF=$(FLOW_WORK)/$(STAGE_DIR)/6_final.spef \
			$(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/scripts/report_clock_tree.tcl \
			| tee $(FLOW_WORK)/clock_tree_$$corner.rpt || exit 1; \
	done

# ==========================================================================
# Scan shift through every chain of the final netlist
# ==========================================================================

SCAN_NETLIST ?= $(FLOW_WORK)/$(STAGE_DIR)/6_final.v
SCAN_CHAINS  ?= $(FLOW_WORK)/$(STAGE_DIR)/scan_chains.txt

scan:
	THREADS=3 tests/scan/run.sh $(SCAN_NETLIST) $(SCAN_CHAINS)

# ==========================================================================
# Continuous integration: through detailed placement
# ==========================================================================

# Placement here is neither timing- nor routability-driven, because CI
# judges constraints, macros, supplies and legal placement, and the full run
# judges timing. CI goes on to detailed placement (about two minutes more)
# because sign-off's placement check needs legal cells on their rows. Slew
# is repaired without the full run's margin, which would take three more
# minutes of repair and is not judged here.
CI_SETTINGS = WORK_HOME=$(CI_WORK) SKIP_REPORT_METRICS=1 GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 \
	SLEW_MARGIN=

ci-place:
	$(call macro_list,$(CI_WORK))
	$(ORFS) $(CI_SETTINGS) synth
	$(call outline,$(CI_WORK))
	$(ORFS) $(CI_SETTINGS) $(CI_PLACED_ODB)
	$(call placed_checks,$(CI_WORK),$(CI_PLACED_ODB),0)

# ==========================================================================
# The checks, each shown failing on its own bad input
# ==========================================================================

flow-tests:
	bash tests/flow/run_checks.sh

# ==========================================================================
# ECO round on the routed database
# ==========================================================================

# One round of flow/scripts/eco.tcl on FLOW_WORK's routed, filled database,
# in a work folder of its own (ECO_WORK), then the flow's final report and
# GDS there. ECO_ROUTE=0 is a trial that stops before routing. The round's
# database exists only if the script ran to its end.
ECO_WORK        ?= $(CURDIR)/build/eco
ECO_HOLD_MARGIN ?= 5
ECO_ROUTE       ?= 1
eco:
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_WORK)/$(STAGE_DIR) $(ECO_WORK)/logs
	cp -a $(FLOW_WORK)/macros.mk $(FLOW_WORK)/outline.mk $(FLOW_WORK)/outline.json $(ECO_WORK)/
	cd $(FLOW_WORK)/$(STAGE_DIR) && cp -a 1_2_yosys.v clock_period.txt \
		scan_chains.txt 5_route.sdc $(ECO_WORK)/$(STAGE_DIR)/
	cp -a $(FLOW_WORK)/$(STAGE_DIR)/6_1_fill.odb $(ECO_WORK)/$(STAGE_DIR)/6_0_eco_in.odb
	cp -a $(FLOW_WORK)/$(STAGE_DIR)/6_1_fill.sdc $(ECO_WORK)/$(STAGE_DIR)/6_0_eco_in.sdc
	$(ORFS) WORK_HOME=$(ECO_WORK) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_extract run
	test -s $(ECO_WORK)/$(STAGE_DIR)/6_0_eco_in.spef
	$(ORFS) WORK_HOME=$(ECO_WORK) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ROUTE=$(ECO_ROUTE) \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	if [ "$(ECO_ROUTE)" = 1 ]; then \
		test -s $(ECO_WORK)/$(STAGE_DIR)/6_1_fill.odb || { echo "eco: no database written"; exit 1; }; \
		$(ORFS) WORK_HOME=$(ECO_WORK) do-6_final.sdc do-6_report do-gds && \
		$(MAKE) --no-print-directory withdrawn-check FLOW_WORK=$(ECO_WORK); \
	fi

# Static drop of GRID_DB's grid (GRID_RELAY=1: laid again from pdn.tcl,
# GRID_M9_OFFSET fixing the M9 offset), in GRID_WORK
GRID_WORK      ?= $(CURDIR)/build/grid
GRID_RELAY     ?= 0
GRID_M9_OFFSET ?=
grid-drop:
	rm -rf $(GRID_WORK)
	mkdir -p $(GRID_WORK)/$(STAGE_DIR)
	cp -a $(FLOW_WORK)/macros.mk $(FLOW_WORK)/outline.mk $(GRID_WORK)/
	cp -a $(GRID_DB) $(GRID_WORK)/$(STAGE_DIR)/grid_in.odb
	cp -a $(basename $(GRID_DB)).sdc $(GRID_WORK)/$(STAGE_DIR)/grid_in.sdc
	$(ORFS) WORK_HOME=$(GRID_WORK) PROJECT_FLOW_DIR=$(CURDIR)/flow GRID_RELAY=$(GRID_RELAY) \
		GRID_M9_OFFSET=$(GRID_M9_OFFSET) RUN_SCRIPT=$(CURDIR)/flow/scripts/grid_drop.tcl \
		RUN_LOG_NAME_STEM=grid_drop run
	test -s $(GRID_WORK)/$(STAGE_DIR)/grid_VSS.csv
