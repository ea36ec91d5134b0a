# ==========================================================================
# Makefile     Unit tests of the warp generator and the reciprocal
# ==========================================================================

ROOT    := $(abspath ../../..)
OUT     ?= $(ROOT)/build/warp
PYTHON  ?= python3
SEED    ?= 1
CASES   := identity rotation shift window random dense

SOURCES := $(ROOT)/tests/models/ICGx1_ASAP7_75t_R.v \
           $(ROOT)/rtl/clock_gate.sv \
           $(ROOT)/rtl/recip_unit.sv \
           $(ROOT)/rtl/warp_multiplier.sv \
           $(ROOT)/rtl/warp_stepper.sv \
           $(ROOT)/rtl/warp_gen.sv

VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

.PHONY: all recip warp icarus clean

all: recip warp icarus

# ==========================================================================
# Reciprocal
# ==========================================================================

$(OUT)/recip/Vtb_recip: tb_recip.sv $(SOURCES)
	mkdir -p $(OUT)
	$(VERILATOR) --top-module tb_recip -Mdir $(OUT)/recip tb_recip.sv $(SOURCES) > $(OUT)/recip_build.log

recip: $(OUT)/recip/Vtb_recip
	$< +seed=$(SEED)

# ==========================================================================
# Warp generator, three lanes on one reciprocal
# ==========================================================================

$(OUT)/vectors/.written: warp_golden.py
	$(PYTHON) warp_golden.py --out $(OUT)/vectors --seed $(SEED)
	touch $@

$(OUT)/warp/Vtb_warp: tb_warp.sv $(SOURCES)
	mkdir -p $(OUT)
	$(VERILATOR) --top-module tb_warp -Mdir $(OUT)/warp tb_warp.sv $(SOURCES) > $(OUT)/warp_build.log

warp: $(OUT)/warp/Vtb_warp $(OUT)/vectors/.written
	for name in $(CASES); do \
	  dense=0; [ $$name = dense ] && dense=1; \
	  $< +vectors=$(OUT)/vectors/$$name +seed=$(SEED) +dense=$$dense || exit 1; \
	done

# Four-state run, in which no control output may be unknown after reset
icarus: $(OUT)/vectors/.written
	iverilog -g2012 -o $(OUT)/tb_warp.vvp -s tb_warp tb_warp.sv $(SOURCES)
	vvp -n $(OUT)/tb_warp.vvp +vectors=$(OUT)/vectors/identity +seed=$(SEED)

clean:
	rm -rf $(OUT)/recip $(OUT)/warp $(OUT)/vectors $(OUT)/tb_warp.vvp
