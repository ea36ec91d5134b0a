# ==========================================================================
# Makefile     Unit testbench runs of the register block
# ==========================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/apb
THREADS ?= 2
SEEDS   ?= 1 2 3 4

RTL := $(addprefix $(ROOT)/rtl/, hdr_pkg.sv sync_2ff.sv reset_sync.sv clock_gate.sv \
         cdc_handshake.sv apb_regs.sv)
MODELS := $(ROOT)/tests/models/ICGx1_ASAP7_75t_R.v
BENCH  := apb_regs_tb.sv

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-INITIALDLY -Wno-ZERODLY --top-module apb_regs_tb

.PHONY: all verilator icarus lint clean

all: lint verilator icarus

lint:
	verilator --lint-only -Wall -Wno-LATCH -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module apb_regs $(MODELS) $(RTL)

# ==========================================================================
# Verilator, one run per seed and table size
# ==========================================================================

define BINARY
$(BUILD)/vl_$(1)/apb_regs_tb: $(RTL) $(MODELS) $(BENCH)
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -GWT_ENTRIES=$(1) -Mdir $(BUILD)/vl_$(1) -o apb_regs_tb \
	  $(MODELS) $(RTL) $(BENCH) > $(BUILD)/vl_$(1).log
endef

$(foreach entries,32 64 128,$(eval $(call BINARY,$(entries))))

# $(1) entries, $(2) seed
define RUN
verilator: $(BUILD)/runs/vl_$(1)_$(2).pass
$(BUILD)/runs/vl_$(1)_$(2).pass: $(BUILD)/vl_$(1)/apb_regs_tb
	@mkdir -p $(BUILD)/runs
	$(BUILD)/vl_$(1)/apb_regs_tb +seed=$(2) > $(BUILD)/runs/vl_$(1)_$(2).log 2>&1 \
	  || (tail -25 $(BUILD)/runs/vl_$(1)_$(2).log; exit 1)
	@grep -q "apb_regs_tb PASS" $(BUILD)/runs/vl_$(1)_$(2).log \
	  || (grep -m 20 ERROR $(BUILD)/runs/vl_$(1)_$(2).log; tail -2 $(BUILD)/runs/vl_$(1)_$(2).log; exit 1)
	@grep "^apb_regs_tb" $(BUILD)/runs/vl_$(1)_$(2).log | tee $$@
endef

$(foreach seed,$(SEEDS),$(eval $(call RUN,64,$(seed))))
$(eval $(call RUN,32,11))
$(eval $(call RUN,128,12))

# ==========================================================================
# Icarus, four-state
# ==========================================================================

icarus: $(BUILD)/runs/icarus_64_21.pass
$(BUILD)/runs/icarus_64_21.pass: $(RTL) $(MODELS) $(BENCH)
	@mkdir -p $(BUILD)/runs
	iverilog -g2012 -s apb_regs_tb -o $(BUILD)/icarus.vvp $(MODELS) $(RTL) $(BENCH)
	vvp -n $(BUILD)/icarus.vvp +seed=21 > $(BUILD)/runs/icarus_64_21.log 2>&1 \
	  || (tail -25 $(BUILD)/runs/icarus_64_21.log; exit 1)
	@grep -q "apb_regs_tb PASS" $(BUILD)/runs/icarus_64_21.log \
	  || (grep -m 20 ERROR $(BUILD)/runs/icarus_64_21.log; tail -2 $(BUILD)/runs/icarus_64_21.log; exit 1)
	@grep "^apb_regs_tb" $(BUILD)/runs/icarus_64_21.log | tee $@

clean:
	rm -rf $(BUILD)
