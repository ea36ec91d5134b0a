# ==========================================================================
# Makefile     Unit tests of the pose unit
# ==========================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/pose
SEED    ?= 1

RTL     := $(ROOT)/rtl/pose_pkg.sv \
           $(ROOT)/rtl/pose_rom.sv \
           $(ROOT)/rtl/pose_multiplier.sv \
           $(ROOT)/rtl/pose_unit.sv \
           $(ROOT)/rtl/sram_track.sv \
           $(ROOT)/rtl/clock_gate.sv
MODELS  := $(ROOT)/tests/models/ICGx1_ASAP7_75t_R.v \
           $(ROOT)/tests/models/fakeram7_128x64.v

.PHONY: test multiplier unit lint clean

test: multiplier unit

multiplier: $(BUILD)/tb_pose_multiplier.vvp
	vvp -n $< | tee $(BUILD)/multiplier.log
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/multiplier.log

unit: $(BUILD)/tb_pose_unit.vvp
	python3 pose_golden.py $(BUILD)/vectors $(SEED)
	vvp -n $< +vectors=$(BUILD)/vectors +seed=$(SEED) | tee $(BUILD)/unit.log
	grep -q '^[1-9][0-9]* passed, 0 failed$$' $(BUILD)/unit.log

lint:
	verilator --lint-only -Wall -Wno-LATCH -Wno-UNUSEDSIGNAL --top-module pose_unit $(RTL) $(MODELS)

$(BUILD)/tb_pose_multiplier.vvp: tb_pose_multiplier.sv $(ROOT)/rtl/pose_multiplier.sv
	mkdir -p $(BUILD)
	iverilog -g2012 -o $@ $^

$(BUILD)/tb_pose_unit.vvp: tb_pose_unit.sv $(RTL) $(MODELS)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $@ $^

clean:
	rm -rf $(BUILD)
