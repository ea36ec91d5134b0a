#!/usr/bin/env bash
# ==========================================================================
# run.sh     Equivalence proof of the scale_sum[6] mutant of merge
# ==========================================================================

# From anywhere. The named mutant must be proven equivalent, and the same
# stuck bit on a table index bit must give a counterexample.

set -uo pipefail
cd "$(dirname "$0")/../../.."
here=tests/formal/merge_scale_sum
work=build/formal/merge_scale_sum
rm -rf $work
mkdir -p $work
errors=0

rtl=$(printf 'rtl/%s.sv ' hdr_pkg carry_save_adder carry_save_multiplier clock_gate gain_multiplier \
        merge_divider output_fifo weight_smoother weight_table weighted_sum merge)

# Build the miter of the lane 0 index path for a stuck bit: $1 case, $2 bit
build() {
  local dir=$work/$1
  mkdir -p $dir

  # The table index of lane 0 and its whole input cone become a module of
  # their own. Every signal that leaves it is a port, so the rest of merge
  # sees the mutant only through these ports.
  yosys -q -l $dir/miter.log -p "read_slang --top merge -G WT_ENTRIES=32 -Irtl $rtl tests/models/ICGx1_ASAP7_75t_R.v
    hierarchy -top merge
    proc
    flatten
    memory
    opt_clean
    setundef -zero -init
    submod -name index_path w:g_exposure[0].table_index %ci*
    select -assert-none index_path/t:* index_path/t:\$* %d
    select -assert-none index_path/t:\$*ff* index_path/t:\$*latch* index_path/t:\$mem* %u %u index_path/t:\$dff %d
    select -assert-count 3 index_path/w:clk %co1:+\$dff[CLK] index_path/t:\$dff %i
    tee -q -o $dir/ports.txt select -list index_path/x:*
    copy index_path index_path_mutant
    mutate -mode const1 -module index_path_mutant -cell \$driver\$g_exposure[0].scale_sum -port Q -portbit $2
    miter -equiv -flatten -make_assert index_path index_path_mutant miter
    hierarchy -top miter
    write_rtlil $dir/miter.il" > /dev/null || return 1

  cp $here/index_path.sby $dir/
}

# Run the proof of a case and compare its status: $1 case, $2 expected, $3 bit
prove() {
  local dir=$work/$1
  local status=ERROR
  if build $1 $3; then
    (cd $dir && sby -f index_path.sby > sby.log 2>&1)
    status=$(awk 'NR == 1 {print $1}' $dir/index_path/status 2>/dev/null)
    status=${status:-ERROR}
  fi
  if [[ $status == "$2" ]]; then
    echo "ok    $1: $status"
  else
    echo "WRONG $1: $status, expected $2 (see $dir)"
    errors=$((errors + 1))
  fi
}

prove scale_sum_6  PASS 6
prove scale_sum_16 FAIL 16

if [[ $errors -eq 0 ]]; then
  echo "FORMAL PASS merge_scale_sum"
else
  echo "FORMAL FAIL merge_scale_sum"
  exit 1
fi
