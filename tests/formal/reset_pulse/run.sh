#!/usr/bin/env bash
# ==========================================================================
# run.sh     Register crossing proof under reset pulses of any length
# ==========================================================================

# From anywhere. apb_regs must prove every property and reach every cover
# statement. A copy whose sequencer is held by apb_hold must fail local,
# and a copy whose crossing error takes core_reset_p must fail in_flight.
# access with one reset pin per synchronizer is a known miss, and its
# counterexample is expected.

set -uo pipefail
cd "$(dirname "$0")/../../.."
here=tests/formal/reset_pulse
work=build/formal/reset_pulse
rm -rf $work
mkdir -p $work
errors=0

# Design with its reset synchronizers: $1 case, $2 source folder
build() {
  local dir=$work/$1
  local src=$2
  local files
  mkdir -p $dir
  files=$(printf "$src/%s.sv " sync_2ff reset_sync cdc_handshake clock_gate apb_regs)
  yosys -q -l $dir/design.log -p "read_slang --top apb_regs_resets -G WT_ENTRIES=32 -I$src $files tests/models/ICGx1_ASAP7_75t_R.v $here/apb_regs_resets.sv
    hierarchy -top apb_regs_resets
    proc
    flatten
    opt_clean
    memory
    setundef -zero -init
    write_rtlil $dir/design.il" > /dev/null || return 1
  cp $here/reset_pulse.sby $here/reset_pulse_check.sv $dir/
}

# One task against its expected status: $1 case, $2 task, $3 expected.
# The status and the step of a failure are added to the case's summary.
summary=""
wrong=0
check() {
  local dir=$work/$1
  local status=ERROR
  local step=""
  if [[ -f $dir/design.il ]]; then
    (cd $dir && sby -f reset_pulse.sby $2 > $2.log 2>&1)
    status=$(awk 'NR == 1 {print $1}' $dir/reset_pulse_$2/status 2>/dev/null)
    status=${status:-ERROR}
    step=$(grep -o 'failed assertion .* step [0-9]*' $dir/$2.log | grep -o '[0-9]*$' | head -1)
  fi
  summary="$summary, $2 $status${step:+ at step $step}"
  if [[ $status != "$3" ]]; then
    summary="$summary (expected $3)"
    wrong=1
  fi
}

# Print one line for a case: $1 label, $2 case, $3 prefix when every task
# came out as expected
report() {
  if [[ $wrong -eq 0 ]]; then
    echo "${3:-ok   } $1:${summary#,}"
  else
    echo "WRONG $1:${summary#,} (see $work/$2)"
    errors=$((errors + 1))
  fi
  summary=""
  wrong=0
}

# ==========================================================================
# Design
# ==========================================================================

build design rtl
check design access      PASS
check design acknowledge PASS
check design in_flight   PASS
check design local       PASS
check design cover       PASS
check design local_cover PASS
report "apb_regs (rtl)" design

# ==========================================================================
# Sequencer held by apb_hold
# ==========================================================================

# A rejected form of the reset hold. With clk stopped apb_hold never falls, so
# ID and BRIDGE get no apb_pready.
held=$work/held_src
mkdir -p $held
cp rtl/{sync_2ff,reset_sync,cdc_handshake,clock_gate}.sv $held/
sed '0,/if (apb_reset) begin/s//if (apb_reset | apb_hold) begin/' rtl/apb_regs.sv > $held/apb_regs.sv
if grep -A1 'if (apb_reset | apb_hold) begin' $held/apb_regs.sv | grep -q 'cross_wait'; then
  build held $held
fi
check held local FAIL
report "apb_regs with sequencer reset apb_reset | apb_hold ($held)" held

# ==========================================================================
# Crossing error from the raw core reset
# ==========================================================================

# The previous form of cross_error, which also took core_reset_p. That
# output is asserted asynchronously, so in silicon apb_pslverr and the
# apb_prdata flip-flops could each take a different value of it. The model
# gives it to every flip-flop at once, and the form fails because a transfer
# whose apb_pready rises at the first pclk edge after the fall of rst_n
# ends with an error.
raw=$work/raw_reset_src
mkdir -p $raw
cp rtl/{sync_2ff,reset_sync,cdc_handshake,clock_gate}.sv $raw/
sed 's/assign cross_error  = cross_slverr | core_held;/assign cross_error  = cross_slverr | core_reset_p | core_held;/' \
  rtl/apb_regs.sv > $raw/apb_regs.sv
if grep -q 'assign cross_error  = cross_slverr | core_reset_p | core_held;' $raw/apb_regs.sv; then
  build raw_reset $raw
fi
check raw_reset in_flight FAIL
report "apb_regs with cross_error from core_reset_p ($raw)" raw_reset

# ==========================================================================
# One reset pin per synchronizer
# ==========================================================================

# A pulse that reaches one synchronizer of a pin only is outside the
# datasheet, and the design can then give an access after the reset. The
# counterexample is the expected outcome. A proof, an error or a time-out
# fails the run, so that a fix is noticed.
check design split_access FAIL
report "apb_regs (rtl), one reset pin per synchronizer" design "known open:"

if [[ $errors -eq 0 ]]; then
  echo "FORMAL PASS reset_pulse"
else
  echo "FORMAL FAIL reset_pulse"
  exit 1
fi
