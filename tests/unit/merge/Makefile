# ==========================================================================
# Makefile     Unit testbench runs of the merge
# ==========================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/merge
PYTHON  ?= python3
THREADS ?= 2

RTL := $(addprefix $(ROOT)/rtl/, hdr_pkg.sv clock_gate.sv carry_save_adder.sv \
         carry_save_multiplier.sv gain_multiplier.sv weight_smoother.sv \
         weight_table.sv weighted_sum.sv merge_divider.sv output_fifo.sv merge.sv)
MODELS := $(ROOT)/tests/models/ICGx1_ASAP7_75t_R.v
BENCH  := merge_tb.sv

VERILATOR_FLAGS := --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-INITIALDLY -Wno-TIMESCALEMOD --top-module merge_tb

.PHONY: all verilator icarus clean

all: verilator icarus

# ==========================================================================
# Cases from the golden model
# ==========================================================================

# $(1) kind, $(2) entries, $(3) seed
define CASE
$(BUILD)/cases/$(1)_$(2)_$(3)/expected.hex: merge_golden.py
	$(PYTHON) merge_golden.py --kind $(1) --wt-entries $(2) --seed $(3) --out $(BUILD)/cases/$(1)_$(2)_$(3)
endef

$(eval $(call CASE,random,64,1))
$(eval $(call CASE,random,64,2))
$(eval $(call CASE,knee,64,3))
$(eval $(call CASE,extreme,64,4))
$(eval $(call CASE,random,48,5))
$(eval $(call CASE,knee,48,6))
$(eval $(call CASE,extreme,48,7))
$(eval $(call CASE,random,100,8))
$(eval $(call CASE,extreme,100,9))
$(eval $(call CASE,random,32,10))
$(eval $(call CASE,random,128,11))
$(eval $(call CASE,extreme,128,12))

# ==========================================================================
# Verilator
# ==========================================================================

define BINARY
$(BUILD)/vl_$(1)/merge_tb: $(RTL) $(MODELS) $(BENCH)
	verilator $(VERILATOR_FLAGS) -GWT_ENTRIES=$(1) -Mdir $(BUILD)/vl_$(1) -o merge_tb \
	  $(MODELS) $(RTL) $(BENCH) > $(BUILD)/vl_$(1).log
endef

$(foreach entries,32 48 64 100 128,$(eval $(call BINARY,$(entries))))

# $(1) run name, $(2) entries, $(3) case, $(4) settings
define RUN
verilator: $(BUILD)/runs/$(1).pass
$(BUILD)/runs/$(1).pass: $(BUILD)/vl_$(2)/merge_tb $(BUILD)/cases/$(3)/expected.hex
	@mkdir -p $(BUILD)/runs
	$(BUILD)/vl_$(2)/merge_tb +case_dir=$(BUILD)/cases/$(3) $(4) > $(BUILD)/runs/$(1).log 2>&1 \
	  || (tail -25 $(BUILD)/runs/$(1).log; exit 1)
	@grep -q "merge_tb PASS" $(BUILD)/runs/$(1).log
	@grep -E "merge_tb PASS|credit peak|reset at" $(BUILD)/runs/$(1).log | tee $$@
endef

FULL_RATE := +issue_percent=100 +ready_percent=100 +expect_no_stall=1
GAPS      := +issue_percent=60 +ready_percent=70
BURSTS    := +issue_percent=85 +ready_percent=40 +ready_hold=60 +expect_full=1

$(eval $(call RUN,full_rate_64,64,random_64_1,$(FULL_RATE) +seed=1))
$(eval $(call RUN,gaps_64,64,random_64_1,$(GAPS) +seed=2))
$(eval $(call RUN,bursts_64,64,random_64_2,$(BURSTS) +seed=3))
$(eval $(call RUN,reset_64,64,random_64_2,$(BURSTS) +seed=4 +reset_at=4000))
$(eval $(call RUN,knee_64,64,knee_64_3,$(GAPS) +seed=5))
$(eval $(call RUN,extreme_64,64,extreme_64_4,$(GAPS) +seed=6))
$(eval $(call RUN,gaps_48,48,random_48_5,$(GAPS) +seed=7))
$(eval $(call RUN,reset_48,48,random_48_5,$(BURSTS) +seed=15 +reset_at=2500))
$(eval $(call RUN,knee_48,48,knee_48_6,$(BURSTS) +seed=8))
$(eval $(call RUN,extreme_48,48,extreme_48_7,$(GAPS) +seed=9))
$(eval $(call RUN,gaps_100,100,random_100_8,$(GAPS) +seed=10))
$(eval $(call RUN,extreme_100,100,extreme_100_9,$(BURSTS) +seed=11))
$(eval $(call RUN,gaps_32,32,random_32_10,$(GAPS) +seed=12))
$(eval $(call RUN,gaps_128,128,random_128_11,$(GAPS) +seed=13))
$(eval $(call RUN,full_rate_128,128,extreme_128_12,$(FULL_RATE) +seed=14))

# ==========================================================================
# Icarus, four-state
# ==========================================================================

define ICARUS
icarus: $(BUILD)/runs/icarus_$(1).pass
$(BUILD)/runs/icarus_$(1).pass: $(RTL) $(MODELS) $(BENCH) $(BUILD)/cases/$(3)/expected.hex
	@mkdir -p $(BUILD)/runs
	iverilog -g2012 -P merge_tb.WT_ENTRIES=$(2) -s merge_tb -o $(BUILD)/icarus_$(1).vvp \
	  $(MODELS) $(RTL) $(BENCH)
	vvp -n $(BUILD)/icarus_$(1).vvp +case_dir=$(BUILD)/cases/$(3) $(4) \
	  > $(BUILD)/runs/icarus_$(1).log 2>&1 || (tail -25 $(BUILD)/runs/icarus_$(1).log; exit 1)
	@grep -q "merge_tb PASS" $(BUILD)/runs/icarus_$(1).log
	@grep -E "merge_tb PASS|credit peak|reset at" $(BUILD)/runs/icarus_$(1).log | tee $$@
endef

$(eval $(call ICARUS,reset_64,64,random_64_2,$(BURSTS) +seed=21 +reset_at=4000))
$(eval $(call ICARUS,extreme_48,48,extreme_48_7,$(GAPS) +seed=22))

clean:
	rm -rf $(BUILD)
