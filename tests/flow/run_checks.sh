#!/usr/bin/env bash
# ==========================================================================
# run_checks.sh     Flow checks on their bad inputs and the real design
# ==========================================================================

# Every check must fail on each bad input in tests/cases and pass on the
# placed design. A bad database is the placed one with the edit of its case
# applied. Run from the repository root after 'make place'.

set -uo pipefail

export PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
work=build/hdr_engine
stage=$work/results/asap7/hdr_engine/base
placed=$stage/3_place.odb
scratch=build/flow_tests
cases=tests/cases
mkdir -p $scratch
errors=0

expect() {
  local want=$1 label=$2 pattern=$3
  shift 3
  local log=$scratch/$label.log
  "$@" > "$log" 2>&1
  local status=$?
  if [[ $want == fail && $status -ne 0 ]] && grep -q -- "$pattern" "$log"; then
    echo "ok    $label fails: $(grep -m1 -- "$pattern" "$log")"
  elif [[ $want == pass && $status -eq 0 ]]; then
    echo "ok    $label passes"
  else
    echo "WRONG $label (exit $status, wanted $want), see $log"
    errors=$((errors + 1))
  fi
}

edited() {
  local edit=$1 out=$scratch/$(basename "$edit" .tcl).odb
  printf 'read_db %s\nsource %s\nwrite_db %s\n' "$placed" "$edit" "$out" > $scratch/edit.tcl
  openroad -no_init -no_splash -exit $scratch/edit.tcl > $scratch/edit.log 2>&1 || return 1
  echo "$out"
}

if [[ ! -f $placed ]]; then
  echo "no placed database at $placed: run 'make place' first"
  exit 1
fi

# ==========================================================================
# Withdrawn shape
# ==========================================================================

shape=flow/scripts/check_withdrawn_shape.py
printf 'read_lef %s\nread_lef %s\nread_def %s\nwrite_db %s\n' \
  "$PLATFORM_DIR/lef/asap7_tech_1x_201209.lef" "$PLATFORM_DIR/lef/fakeram7_256x256.lef" \
  "$cases/withdrawn_shape/placed.def" "$scratch/withdrawn.odb" > $scratch/withdrawn.tcl
openroad -no_init -no_splash -exit $scratch/withdrawn.tcl > $scratch/withdrawn_odb.log 2>&1
${PYTHON_EXE:-python3} -c "
import klayout.db as kdb
layout = kdb.Layout()
layout.create_cell('strip_bank').insert(kdb.CellInstArray(layout.create_cell('fakeram7_256x256').cell_index(), kdb.Trans()))
layout.write('$scratch/withdrawn.gds')"

expect fail shape_macro_list "FAIL" python3 $shape $cases/withdrawn_shape/macros.mk
expect fail shape_netlist    "FAIL" python3 $shape $cases/withdrawn_shape/netlist.v
expect fail shape_def        "FAIL" python3 $shape $cases/withdrawn_shape/placed.def
expect fail shape_odb        "FAIL" python3 $shape $scratch/withdrawn.odb
expect fail shape_gds        "FAIL" ${PYTHON_EXE:-python3} $shape $scratch/withdrawn.gds
expect fail shape_missing    "FAIL" python3 $shape $scratch/no_such_view.odb
expect pass shape_real       ""     python3 $shape $work/macros.mk $stage/1_2_yosys.v $placed

# ==========================================================================
# Floorplan and scan targets
# ==========================================================================

floorplan() {
  python3 flow/scripts/check_floorplan.py --odb "$1" --config "${2:-flow/config.mk}"
}

for rule in utilization:utilization notch:notch channels:channels tap_reach:"tap reach" \
            pin_sides:"pin sides" macro_orientation:"macro orientation" \
            supply_strap:"routing layers" scan_enable:"scan flip-flops"; do
  edit=${rule%%:*}
  odb=$(edited $cases/floorplan/$edit.tcl) || { echo "WRONG $edit: the edit failed"; errors=$((errors + 1)); continue; }
  expect fail floorplan_$edit "FAIL ${rule#*:}" floorplan "$odb"
done
expect fail floorplan_max_layer "FAIL routing layers" floorplan $placed $cases/floorplan/max_layer.mk
expect fail floorplan_dont_use  "FAIL flow settings"  floorplan $placed $cases/floorplan/dont_use.mk
expect pass floorplan_real      ""                    floorplan $placed

# ==========================================================================
# Constraints, macros and supplies of the placed database
# ==========================================================================

placement() {
  CHECK_ODB=$1 CHECK_SDC=${2:-flow/constraints/hdr_engine_flow.sdc} CHECK_MACROS=$work/macros.mk \
    openroad -no_init -no_splash -exit flow/scripts/check_setup.tcl
}

expect fail placement_unmatched     "FAIL constraints" placement $placed $cases/placement/unmatched.sdc
expect fail placement_unconstrained "FAIL timing"      placement $placed $cases/placement/unconstrained.sdc
for pair in illegal_macro:macros unconnected_supply:supply; do
  edit=${pair%%:*}
  odb=$(edited $cases/placement/$edit.tcl) || { echo "WRONG $edit: the edit failed"; errors=$((errors + 1)); continue; }
  expect fail placement_$edit "FAIL ${pair#*:}" placement "$odb"
done
expect pass placement_real "" placement $placed

# ==========================================================================
# SLVT share
# ==========================================================================

placed_report() {
  FLOW_DIR=$PWD/flow REPORT_ODB=$1 REPORT_SDC=flow/constraints/hdr_engine_func.sdc \
    REPORT_MACROS=$work/macros.mk REPORT_SLVT_MAX=${2-28} \
    openroad -no_init -no_splash -exit flow/scripts/report_placed.tcl
}

odb=$(edited $cases/placement/slvt_cells.tcl) && expect fail slvt_cells "FAIL slvt" placed_report "$odb" \
  || { echo "WRONG slvt_cells: the edit failed"; errors=$((errors + 1)); }
expect fail slvt_no_limit "FAIL slvt" placed_report $placed ""
expect pass slvt_real     ""          placed_report $placed

# ==========================================================================
# Liberty models against the netlist
# ==========================================================================

# Port figures at SS of the views of run 10's database: the netlist's, the
# late model's and the early model's. The late model's earliest arrival at
# sin_ready is 24.6 ps behind the netlist's, so it must fail as an early
# model.
printf '%s\n' 'sin_ready output 585.819397 555.423279' 'sin_valid input 1069.654907 -185.176758' \
  > $scratch/ports_block.txt
printf '%s\n' 'sin_ready output 585.819397 580.047485' 'sin_valid input 1069.654907 -185.176758' \
  > $scratch/ports_late.txt
printf '%s\n' 'sin_ready output 562.317749 555.423279' 'sin_valid input 1069.654907 -185.176758' \
  > $scratch/ports_early.txt

models() {
  python3 flow/scripts/views_check.py compare --tolerance 1.0 --block $scratch/ports_block.txt "$@"
}

expect fail models_late_as_early "FAIL sin_ready early arrival" models --early --model $scratch/ports_late.txt
expect fail models_early_as_late "FAIL sin_ready arrival"       models --model $scratch/ports_early.txt
expect pass models_late          ""                             models --model $scratch/ports_late.txt
expect pass models_early         ""                             models --early --model $scratch/ports_early.txt

echo "flow checks: $([[ $errors -eq 0 ]] && echo pass || echo "FAIL ($errors)")"
exit $((errors > 0))
