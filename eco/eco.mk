# ==========================================================================
# eco.mk     Functional ECO of release 1.1
# ==========================================================================

# Release 1.0's sources stay as they are. The ECO's RTL and bench are a
# copy with the patches of eco/patches applied in name order.
ECO_SRC     := build/release11/src
ECO_DESIGN  := build/release11/design.json
ECO_CONFIG  := eco/hdr_engine_eco.toml
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
ECO_SDC     := eco/constraints/hdr_engine_reset_hold.sdc

.PHONY: eco-src eco-bench

eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -a rtl tb tests model flow design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 eco/design_json.py $(ECO_SRC) $(ECO_DESIGN)

eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_bench

# ==========================================================================
# Reference netlist of the patched RTL
# ==========================================================================

# Synthesized once, with release 1.0's settings, from the copy's own flow
# configuration. Sign-off proves the ECO's netlist equal to this one.
ECO_SYNTH_WORK := $(CURDIR)/build/release11/synth
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(ECO_SRC)/flow/config.mk NUM_CORES=$(FLOW_THREADS)

.PHONY: eco-synth

eco-synth: eco-src
	rm -rf $(ECO_SYNTH_WORK)
	$(call macro_list,$(ECO_SYNTH_WORK))
	$(ECO_ORFS) WORK_HOME=$(ECO_SYNTH_WORK) synth
	$(KIT_PYTHON) flow/scripts/check_withdrawn_shape.py --withdrawn $(WITHDRAWN) \
		$(ECO_SYNTH_WORK)/macros.mk $(ECO_SYNTH_WORK)/$(STAGE_DIR)/1_2_yosys.v

# ==========================================================================
# Functional ECO on release 1.0's final database
# ==========================================================================

# Starts from ECO_START, release 1.0's work folder after its ECO round
# (make eco), and works in ECO_FUNC_WORK: extraction in a session of its
# own, then eco/scripts/eco_functional.tcl, then the flow's final report
# and GDS. The patched RTL's netlist from eco-synth stands beside the result
# as 1_2_yosys.v, the reference that sign-off proves the ECO against.
ECO_START     ?= $(ECO_WORK)
ECO_FUNC_WORK ?= $(CURDIR)/build/release11/eco

.PHONY: eco-functional

eco-functional:
	test -s $(ECO_SYNTH_WORK)/$(STAGE_DIR)/1_2_yosys.v || { echo "eco-functional: run make eco-synth first"; exit 1; }
	rm -rf $(ECO_FUNC_WORK)
	mkdir -p $(ECO_FUNC_WORK)/$(STAGE_DIR) $(ECO_FUNC_WORK)/logs
	cp -a $(ECO_START)/macros.mk $(ECO_START)/outline.mk $(ECO_START)/outline.json $(ECO_FUNC_WORK)/
	cd $(ECO_START)/$(STAGE_DIR) && cp -a clock_period.txt 5_route.sdc $(ECO_FUNC_WORK)/$(STAGE_DIR)/
	cp -a $(ECO_START)/$(STAGE_DIR)/scan_chains.txt $(ECO_FUNC_WORK)/$(STAGE_DIR)/scan_chains_in.txt
	cp -a $(ECO_START)/$(STAGE_DIR)/6_final.odb $(ECO_FUNC_WORK)/$(STAGE_DIR)/6_0_eco_in.odb
	cp -a $(ECO_START)/$(STAGE_DIR)/6_final.sdc $(ECO_FUNC_WORK)/$(STAGE_DIR)/6_0_eco_in.sdc
	cp -a $(ECO_SYNTH_WORK)/$(STAGE_DIR)/1_2_yosys.v $(ECO_FUNC_WORK)/$(STAGE_DIR)/
	$(ORFS) WORK_HOME=$(ECO_FUNC_WORK) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_extract run
	test -s $(ECO_FUNC_WORK)/$(STAGE_DIR)/6_0_eco_in.spef
	$(ORFS) WORK_HOME=$(ECO_FUNC_WORK) ECO_NETLIST=$(CURDIR)/eco/scripts/reset_hold_netlist.tcl \
		ECO_SDC=$(CURDIR)/$(ECO_SDC) \
		RUN_SCRIPT=$(CURDIR)/eco/scripts/eco_functional.tcl RUN_LOG_NAME_STEM=6_0_eco_functional run
	test -s $(ECO_FUNC_WORK)/$(STAGE_DIR)/6_1_fill.odb || { echo "eco-functional: no database written"; exit 1; }
	$(ORFS) WORK_HOME=$(ECO_FUNC_WORK) do-6_final.sdc do-6_report do-gds
	$(MAKE) --no-print-directory withdrawn-check FLOW_WORK=$(ECO_FUNC_WORK)

# ==========================================================================
# Checks of the patched copy
# ==========================================================================

.PHONY: eco-xcheck

# Four-state run from reset on the patched RTL, in the copy
eco-xcheck: eco-src
	sh $(ECO_SRC)/tests/xcheck/run.sh

# ==========================================================================
# Hand-off views of release 1.1
# ==========================================================================

.PHONY: eco-views

eco-views:
	$(MAKE) views VIEWS_WORK=$(ECO_FUNC_WORK) VIEWS_EXTRA_SDC=$(ECO_SDC)
