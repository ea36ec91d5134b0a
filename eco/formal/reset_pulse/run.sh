#!/usr/bin/env bash
# ==========================================================================
# run.sh     Register crossing proof under reset pulses of any length
# ==========================================================================

# From anywhere. The patched apb_regs of release 1.1 must prove every
# property and reach every cover statement. Release 1.0's apb_regs must fail
# access, acknowledge and in_flight, and a repeated access must be found in
# it. A copy of the patch whose sequencer is held by apb_hold must fail
# local. access with one reset pin per synchronizer is a known miss of
# release 1.1, and its counterexample is expected.

set -uo pipefail
cd "$(dirname "$0")/../../.."
here=eco/formal/reset_pulse
work=build/formal/reset_pulse
rm -rf $work
mkdir -p $work
errors=0

# Patched copy, made by make eco-src
patched=build/release11/src/rtl
stale=0
if [[ ! -f $patched/apb_regs.sv ]]; then
  stale=1
fi
for source in rtl/apb_regs.sv eco/patches/*.patch; do
  [[ $patched/apb_regs.sv -nt $source ]] || stale=1
done
if [[ $stale -ne 0 ]]; then
  echo "WRONG release 1.1: $patched is missing or older than the patches, run make eco-src"
  echo "FORMAL FAIL reset_pulse"
  exit 1
fi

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
# Release 1.1, patched copy
# ==========================================================================

build release11 $patched
check release11 access      PASS
check release11 acknowledge PASS
check release11 in_flight   PASS
check release11 local       PASS
check release11 cover       PASS
check release11 local_cover PASS
report "release 1.1 ($patched)" release11

# ==========================================================================
# Release 1.0
# ==========================================================================

build release10 rtl
check release10 access      FAIL
check release10 repeat      FAIL
check release10 acknowledge FAIL
check release10 in_flight   FAIL
check release10 local       PASS
report "release 1.0 (rtl)" release10

# ==========================================================================
# Release 1.1, sequencer held by apb_hold
# ==========================================================================

# The rejected form of the patch. With clk stopped apb_hold never falls, so
# ID and BRIDGE get no apb_pready.
held=$work/held_src
mkdir -p $held
cp $patched/{sync_2ff,reset_sync,cdc_handshake,clock_gate}.sv $held/
sed '0,/if (apb_reset) begin/s//if (apb_reset | apb_hold) begin/' $patched/apb_regs.sv > $held/apb_regs.sv
if grep -A1 'if (apb_reset | apb_hold) begin' $held/apb_regs.sv | grep -q 'cross_wait'; then
  build held $held
fi
check held local FAIL
report "release 1.1 with sequencer reset apb_reset | apb_hold ($held)" held

# ==========================================================================
# Release 1.1, one reset pin per synchronizer
# ==========================================================================

# A pulse that reaches one synchronizer of a pin only is outside the
# datasheet, and release 1.1 can then give an access after the reset. The
# counterexample is the expected outcome. A proof, an error or a time-out
# fails the run, so that a fix is noticed.
check release11 split_access FAIL
report "release 1.1 ($patched), one reset pin per synchronizer" release11 "known open:"

if [[ $errors -eq 0 ]]; then
  echo "FORMAL PASS reset_pulse"
else
  echo "FORMAL FAIL reset_pulse"
  exit 1
fi
