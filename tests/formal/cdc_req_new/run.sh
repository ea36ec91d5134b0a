#!/usr/bin/env bash
# ==========================================================================
# run.sh     Equivalence proof of the req_new mutant of cdc_handshake
# ==========================================================================

# From anywhere. The named mutant must be proven equivalent, also with
# reset pulses of any length, because the clk end is held in reset until
# the pclk end has been reset. Without that hold it must fail once the
# minimum reset length is dropped. The same mutation on the acknowledge
# side must give a counterexample.

set -uo pipefail
cd "$(dirname "$0")/../../.."
here=tests/formal/cdc_req_new
work=build/formal/cdc_req_new
rm -rf $work
mkdir -p $work
errors=0

# Design read from a source folder: $1
design_read() {
  local rtl
  rtl=$(printf "$1/%s.sv " sync_2ff reset_sync cdc_handshake clock_gate apb_regs)
  echo "read_slang --top apb_regs_view -G WT_ENTRIES=32 -I$1 $rtl tests/models/ICGx1_ASAP7_75t_R.v $here/apb_regs_view.sv
hierarchy -top apb_regs_view
proc
flatten
opt_clean
memory
setundef -zero -init"
}

# Build the miter for a capture mux: $1 case, $2 register, $3 condition,
# $4 source folder (rtl by default)
build() {
  local dir=$work/$1
  local read
  read=$(design_read "${4:-rtl}")
  mkdir -p $dir

  # The mux that feeds the register, found by structure
  yosys -q -l $dir/find.log -p "$read
    tee -q -o $dir/mux.txt select -list c:\$driver\$u_apb_regs.u_cdc.$2 %ci1:+\$dff[D] %ci1:+\$mux[Y] t:\$mux %i" \
    > /dev/null || return 1
  local mux
  mux=$(sed 's#^apb_regs_view/##' $dir/mux.txt)
  [[ $(wc -l < $dir/mux.txt) -eq 1 ]] || return 1

  # Every register but the mutated one becomes an output of both copies
  yosys -q -l $dir/miter.log -p "$read
    select -assert-count 1 c:$mux %ci1:+\$mux[S] w:u_apb_regs.$3 %i
    expose -dff w:* w:u_apb_regs.u_cdc.$2 %d
    rename apb_regs_view gold
    copy gold gate
    mutate -mode const1 -module gate -cell $mux -port S -portbit 0
    miter -equiv -flatten -make_assert gold gate miter
    design -stash units
    read_slang --top reset_sync ${4:-rtl}/reset_sync.sv
    proc
    setundef -zero -init
    design -copy-from units -as miter miter
    write_rtlil $dir/miter.il" > /dev/null || return 1

  cp $here/apb_regs_check.sby $here/apb_regs_check.sv $dir/
}

# Run one task of the proof and compare its status: $1 case, $2 task, $3 expected
prove() {
  local dir=$work/$1
  local status=ERROR
  if [[ -f $dir/miter.il ]]; then
    (cd $dir && sby -f apb_regs_check.sby $2 > $2.log 2>&1)
    status=$(awk 'NR == 1 {print $1}' $dir/apb_regs_check_$2/status 2>/dev/null)
    status=${status:-ERROR}
  fi
  if [[ $status == "$3" ]]; then
    echo "ok    $1, $2: $status"
  else
    echo "WRONG $1, $2: $status, expected $3 (see $dir)"
    errors=$((errors + 1))
  fi
}

build req_new_wdata access_wdata u_cdc.req_new
prove req_new_wdata spec        PASS
prove req_new_wdata short_reset PASS

# Copy without the hold of the clk end
unheld=$work/unheld_src
mkdir -p $unheld
cp rtl/{sync_2ff,reset_sync,cdc_handshake,clock_gate}.sv $unheld/
sed 's/assign core_side_reset = core_rst | apb_reset_c | cross_hold_c;/assign core_side_reset = core_rst | apb_reset_c;/' \
  rtl/apb_regs.sv > $unheld/apb_regs.sv
if ! grep -q 'assign core_side_reset = core_rst | apb_reset_c;' $unheld/apb_regs.sv; then
  rm -f $unheld/apb_regs.sv
fi
build req_new_unheld access_wdata u_cdc.req_new $unheld
prove req_new_unheld short_reset FAIL

build done_rdata ack_rdata access_done
prove done_rdata    spec        FAIL

if [[ $errors -eq 0 ]]; then
  echo "FORMAL PASS cdc_req_new"
else
  echo "FORMAL FAIL cdc_req_new"
  exit 1
fi
