# ==========================================================================
# Makefile     Build, test and sign-off targets of hdr_engine
# ==========================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
THREADS ?= 8
CONFIG  ?= signoff/hdr_engine.toml

export TMPDIR := /tmp

.PHONY: all cases model-test unit bench mutants early ci signoff signoff-run xcheck

all: bench

# ==========================================================================
# Reference model and test cases
# ==========================================================================

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-test:
	$(PYTHON) -m unittest discover -s tests/model

# ==========================================================================
# Function
# ==========================================================================

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(THREADS) --out build/signoff/mutants

xcheck:
	sh tests/xcheck/run.sh

formal:
	bash tests/formal/merge_scale_sum/run.sh
	bash tests/formal/cdc_req_new/run.sh
	bash tests/formal/reset_pulse/run.sh

# ==========================================================================
# Flow
# ==========================================================================

include flow/flow.mk
include flow/views.mk

# ==========================================================================
# Continuous integration
# ==========================================================================

# Placement and goals are judged on the database that CI places, so that
# the die area is measured and the bench's goals are still held.
ci: model-test
	$(MAKE) ci-place FLOW_THREADS=$(THREADS)
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants,placement,goals -j $(THREADS) \
		-D work=$(patsubst $(CURDIR)/%,%,$(CI_WORK)) -D database=$(notdir $(CI_PLACED_ODB)) \
		--out build/signoff/ci
	signoff run $(CONFIG) --early $(CI_PLACED_ODB) --out build/signoff/early

# ==========================================================================
# Sign-off
# ==========================================================================

# The block is built from an empty work folder, with its ECO round, and
# signed off. Work folders are emptied first, because the flow remakes a
# stage only when its input files change and never when a project script
# does. Every step after the build runs even when an earlier one fails, and
# the target fails at its end with the list of failed steps.
signoff:
	rm -rf $(FLOW_WORK) $(ECO_WORK)
	failed=""; \
	$(MAKE) final FLOW_WORK=$(FLOW_WORK)                           || failed="$$failed final"; \
	$(MAKE) eco FLOW_WORK=$(FLOW_WORK) ECO_WORK=$(ECO_WORK)        || failed="$$failed eco"; \
	$(MAKE) signoff-run ECO_WORK=$(ECO_WORK)                       || failed="$$failed signoff-run"; \
	$(MAKE) scan SCAN_NETLIST=$(ECO_WORK)/$(STAGE_DIR)/6_final.v \
		SCAN_CHAINS=$(ECO_WORK)/$(STAGE_DIR)/scan_chains.txt       || failed="$$failed scan"; \
	$(MAKE) xcheck                                                 || failed="$$failed xcheck"; \
	$(MAKE) final-checks FLOW_WORK=$(ECO_WORK)                     || failed="$$failed final-checks"; \
	$(MAKE) withdrawn-check FLOW_WORK=$(ECO_WORK)                  || failed="$$failed withdrawn-check"; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL in$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# The sign-off command on the ECO round's result, in both modes in one
# call, its figures written to runs/signoff.csv. The command exits 0 on
# SIGNOFF OPEN too, so only SIGNOFF PASS passes here.
SIGNOFF_OUT ?= build/signoff/full
signoff-run:
	mkdir -p $(dir $(SIGNOFF_OUT))
	set -o pipefail; signoff run $(CONFIG) -D work=$(patsubst $(CURDIR)/%,%,$(ECO_WORK)) \
		-j $(FLOW_THREADS) --record --out $(SIGNOFF_OUT) | tee $(SIGNOFF_OUT).txt
	grep -q "SIGNOFF PASS" $(SIGNOFF_OUT).txt || { echo "signoff-run: not signed off"; exit 1; }
