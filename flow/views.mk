# ==========================================================================
# views.mk     Hand-off views of the final database, included by Makefile
# ==========================================================================

# Views of VIEWS_WORK's final database (the ECO round's by default) into
# VIEWS_DIR, each read back once. VIEWS_TEST=1 serves work on the scripts
# with an unrouted database: its SPEF holds placement estimates, and its
# views are no deliverable.
VIEWS_WORK      ?= $(ECO_WORK)
VIEWS_DIR       ?= $(CURDIR)/build/views
VIEWS_TEST      ?= 0

# Constraint files read after each mode's own, such as an ECO's crossings
VIEWS_EXTRA_SDC ?=

# The model and the netlist see the same paths with the same parasitics,
# so they differ only by the Liberty file's rounding. 1 ps is far below
# the 8 ps hold uncertainty and far above that rounding, and a model of
# the wrong corner or of other parasitics misses it by tens of ps. A late
# model taken for the early one misses it by up to 25 ps.
VIEWS_TOLERANCE ?= 1.0

VIEWS_RESULTS = $(VIEWS_WORK)/$(STAGE_DIR)
VIEWS_ODB     = $(VIEWS_RESULTS)/6_final.odb
VIEWS_CORNERS = SS TT FF
VIEWS_MODES   = func shift

# The platform's Liberty lists for the flow's Vt mix (WC is SS, TC is TT
# and BC is FF) and its LEFs with the macros'
ifneq ($(filter views views-check,$(MAKECMDGOALS)),)
views_platform = $(shell $(ORFS) WORK_HOME=$(VIEWS_WORK) print-$(1) | sed -n 's/^$(1): *//p')
VIEWS_LIBS_SS := $(call views_platform,WC_NLDM_LIB_FILES)
VIEWS_LIBS_TT := $(call views_platform,TC_NLDM_LIB_FILES)
VIEWS_LIBS_FF := $(call views_platform,BC_NLDM_LIB_FILES)
VIEWS_LEFS    := $(foreach name,TECH_LEF SC_LEF ADDITIONAL_LEFS,$(call views_platform,$(name)))
endif

# Twelve strip-buffer banks and the pose track, and never the withdrawn shape
VIEWS_MACRO_COUNT = fakeram_256x128=12 fakeram7_128x64=1

VIEWS_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) \
	RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB) \
	VIEWS_MACROS=$(VIEWS_WORK)/macros.mk VIEWS_TEST=$(VIEWS_TEST) VIEWS_LIBS_SS="$(VIEWS_LIBS_SS)" \
	VIEWS_LIBS_TT="$(VIEWS_LIBS_TT)" VIEWS_LIBS_FF="$(VIEWS_LIBS_FF)" VIEWS_LEFS="$(VIEWS_LEFS)" \
	VIEWS_MACRO_COUNT="$(VIEWS_MACRO_COUNT)" VIEWS_EXTRA_SDC="$(VIEWS_EXTRA_SDC)"
VIEWS_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS)
VIEWS_STA      = sta -no_init -no_splash -exit -threads $(FLOW_THREADS)
VIEWS_LOG      = $(VIEWS_DIR)/work

.PHONY: views views-check

# ==========================================================================
# Views
# ==========================================================================

views:
	for file in $(VIEWS_RESULTS)/6_final.odb $(VIEWS_RESULTS)/6_final.gds \
			$(VIEWS_RESULTS)/scan_chains.txt $(VIEWS_WORK)/macros.mk; do \
		test -s $$file || { echo "views: no $$file"; exit 1; }; \
	done
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_LOG)
	if [ "$(VIEWS_TEST)" = 1 ]; then \
		echo "test mode: SPEF from placement estimates, no deliverable" > $(VIEWS_DIR)/TEST_MODE; \
	fi

# GDS as the flow merged it, and the scan chain order
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/hdr_engine.gds
	cp $(VIEWS_RESULTS)/scan_chains.txt $(VIEWS_DIR)/scan_chains.txt

# Parasitics, in a session of their own. The kit has one set of
# extraction rules, so the three corners' SPEF files are the same.
	set -o pipefail; $(VIEWS_ENV) VIEWS_SPEF=$(VIEWS_DIR)/hdr_engine_SS.spef \
		$(VIEWS_OPENROAD) flow/scripts/views_extract.tcl | tee $(VIEWS_LOG)/extract.log
	test -s $(VIEWS_DIR)/hdr_engine_SS.spef
	cp $(VIEWS_DIR)/hdr_engine_SS.spef $(VIEWS_DIR)/hdr_engine_TT.spef
	cp $(VIEWS_DIR)/hdr_engine_SS.spef $(VIEWS_DIR)/hdr_engine_FF.spef

# Logical and LVS netlists
	set -o pipefail; $(VIEWS_ENV) $(VIEWS_OPENROAD) flow/scripts/views_netlist.tcl | tee $(VIEWS_LOG)/netlist.log

# Integration SDC by mode
	set -o pipefail; for mode in $(VIEWS_MODES); do \
		$(VIEWS_ENV) VIEWS_MODE=$$mode $(VIEWS_OPENROAD) flow/scripts/views_sdc.tcl \
			| tee $(VIEWS_LOG)/sdc_$$mode.log || exit 1; \
	done

# Late and early Liberty models by corner, one session each
	set -o pipefail; for corner in $(VIEWS_CORNERS); do \
		$(VIEWS_ENV) VIEWS_CORNER=$$corner $(VIEWS_OPENROAD) flow/scripts/views_liberty.tcl \
			| tee $(VIEWS_LOG)/liberty_$$corner.log || exit 1; \
		test -s $(VIEWS_DIR)/hdr_engine_$$corner.lib || exit 1; \
		test -s $(VIEWS_DIR)/hdr_engine_$${corner}_early.lib || exit 1; \
	done

# Abstract LEF
	$(KIT_PYTHON) flow/scripts/views_lef.py write --odb $(VIEWS_ODB) --lef $(VIEWS_DIR)/hdr_engine.lef \
		--clocks $$(sed -n 's/^create_clock .*\[get_ports {\(.*\)}\]$$/\1/p' $(VIEWS_DIR)/hdr_engine_func.sdc)

	$(MAKE) --no-print-directory views-check

# ==========================================================================
# Read-back of every view
# ==========================================================================

views-check:
# GDS in KLayout
	$(KIT_PYTHON) flow/scripts/views_check.py gds --gds $(VIEWS_DIR)/hdr_engine.gds \
		--lef $(VIEWS_DIR)/hdr_engine.lef --top hdr_engine --withdrawn $(WITHDRAWN) \
		$(addprefix --macro ,$(VIEWS_MACRO_COUNT))

# LEF in OpenROAD, against the database; then the LVS netlist on the LEFs
	$(KIT_PYTHON) flow/scripts/views_lef.py check --odb $(VIEWS_ODB) --lef $(VIEWS_DIR)/hdr_engine.lef \
		--tech-lef $(firstword $(VIEWS_LEFS))
	set -o pipefail; $(VIEWS_ENV) $(VIEWS_OPENROAD) flow/scripts/views_read.tcl | tee $(VIEWS_LOG)/read_lvs.log

# Netlist, SPEF and each mode's SDC in OpenSTA
	set -o pipefail; for mode in $(VIEWS_MODES); do \
		$(VIEWS_ENV) VIEWS_SIDE=sdc VIEWS_MODE=$$mode VIEWS_CORNER=SS $(VIEWS_STA) flow/scripts/views_timing.tcl \
			| tee $(VIEWS_LOG)/read_sdc_$$mode.log || exit 1; \
		! grep -E "^(Warning|Error).*(not found|no objects)" $(VIEWS_LOG)/read_sdc_$$mode.log || exit 1; \
	done

# Late and early Liberty models against the netlist and SPEF, corner by
# corner
	$(KIT_PYTHON) flow/scripts/views_check.py wrapper --netlist $(VIEWS_DIR)/hdr_engine.v \
		--out $(VIEWS_LOG)/hdr_engine_model.v
	set -o pipefail; for corner in $(VIEWS_CORNERS); do \
		for side in block late early; do \
			$(VIEWS_ENV) VIEWS_SIDE=$$side VIEWS_CORNER=$$corner \
				VIEWS_FIGURES=$(VIEWS_LOG)/ports_$${side}_$$corner.txt \
				$(VIEWS_STA) flow/scripts/views_timing.tcl | tee $(VIEWS_LOG)/ports_$${side}_$$corner.log || exit 1; \
		done; \
		$(KIT_PYTHON) flow/scripts/views_check.py compare --tolerance $(VIEWS_TOLERANCE) \
			--block $(VIEWS_LOG)/ports_block_$$corner.txt --model $(VIEWS_LOG)/ports_late_$$corner.txt || exit 1; \
		$(KIT_PYTHON) flow/scripts/views_check.py compare --early --tolerance $(VIEWS_TOLERANCE) \
			--block $(VIEWS_LOG)/ports_block_$$corner.txt --model $(VIEWS_LOG)/ports_early_$$corner.txt || exit 1; \
	done
