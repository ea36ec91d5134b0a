#!/usr/bin/env bash
# ==========================================================================
# run.sh     Scan shift check on the netlist and a broken copy
# ==========================================================================

# Usage: tests/scan/run.sh NETLIST CHAIN_FILE, from the repository root.
# The netlist must pass, and a copy with chain 2 skipping a flip-flop and
# chain 5 cut must fail on exactly those two chains.

set -uo pipefail

netlist=${1:?usage: run.sh NETLIST CHAIN_FILE}
chain_file=${2:?usage: run.sh NETLIST CHAIN_FILE}
work=build/scansim
threads=${THREADS:-3}
mkdir -p $work
errors=0

# Netlist as built
python3 tests/scan/scan_shift.py "$netlist" "$chain_file" --work $work/good --threads "$threads" \
  2>&1 | tee $work/good.log
if [[ ${PIPESTATUS[0]} -eq 0 ]] && grep -qx "SCAN PASS" $work/good.log; then
  echo "ok    netlist passes"
else
  echo "WRONG netlist fails, see $work/good.log"
  errors=$((errors + 1))
fi

# Broken copy
if ! python3 tests/scan/break_chains.py "$netlist" "$chain_file" $work/broken/net.v > $work/break.log 2>&1; then
  cat $work/break.log
  echo "WRONG broken netlist not written"
  exit 1
fi
python3 tests/scan/scan_shift.py $work/broken/net.v "$chain_file" --work $work/broken --threads "$threads" \
  > $work/broken.log 2>&1
status=$?
failed=$(awk '$NF == "FAIL" && $1 ~ /^[0-9]+$/ {printf "%s ", $1}' $work/broken.log)
passed=$(awk '$NF == "pass" && $1 ~ /^[0-9]+$/ {n++} END {print n + 0}' $work/broken.log)
if [[ $status -ne 0 && $failed == "2 5 " && $passed -eq 6 ]]; then
  echo "ok    broken netlist fails on chains $failed"
else
  echo "WRONG broken netlist (exit $status, failing chains '$failed'), see $work/broken.log"
  errors=$((errors + 1))
fi

if [[ $errors -ne 0 ]]; then
  echo "SCAN FAIL"
  exit 1
fi
echo "SCAN PASS"
