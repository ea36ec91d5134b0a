# ==========================================================================
# Makefile     Build, test and sign-off targets of hdr_engine
# ==========================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
THREADS ?= 8
CONFIG  := signoff/hdr_engine.toml

export TMPDIR := /tmp

.PHONY: all cases model-test unit bench mutants early ci signoff xcheck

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

# ==========================================================================
# Flow
# ==========================================================================

include flow/flow.mk

# ==========================================================================
# Continuous integration
# ==========================================================================

ci: model-test
	signoff run $(CONFIG) --only lock,design,bench,mutants,goals -j $(THREADS) --out build/signoff/ci
	$(MAKE) ci-place
	signoff run $(CONFIG) --early $(CI_PLACED_ODB) --out build/signoff/early

# ==========================================================================
# Sign-off
# ==========================================================================

signoff:
	signoff run $(CONFIG) -j $(THREADS)
