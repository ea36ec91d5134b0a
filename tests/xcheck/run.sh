#!/bin/sh
# ==========================================================================
# run.sh     Four-state reset check of hdr_engine under Icarus
# ==========================================================================

# Run from anywhere; XCHECK_MODELS replaces the cell and macro models.
set -e
cd "$(dirname "$0")/../.."
out=build/xcheck
mkdir -p "$out"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models=${XCHECK_MODELS:-$(ls tests/models/*.v)}

# Icarus notes every always_comb with a constant part-select; they are kept in the log only.
if ! iverilog -g2012 -o "$out/xcheck.vvp" -s hdr_engine_xcheck \
       $files $models tests/xcheck/hdr_engine_xcheck.sv > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo "XCHECK FAIL: the design did not compile under Icarus"
  exit 1
fi

vvp -n "$out/xcheck.vvp" | tee "$out/run.log"
grep -qx "XCHECK PASS" "$out/run.log"
