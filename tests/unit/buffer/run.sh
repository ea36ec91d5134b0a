#!/bin/sh
# ==========================================================================
# run.sh     Build and run the buffer-path unit testbenches
# ==========================================================================

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/buffer}/sim
mkdir -p "$out"
cd "$root"

rtl="rtl/hdr_pkg.sv rtl/clock_gate.sv rtl/sram_bank.sv rtl/strip_buffer.sv
     rtl/bilinear.sv rtl/stripe_writer.sv rtl/frame_ctrl.sv"
models="tests/models/fakeram_256x128.v tests/models/ICGx1_ASAP7_75t_R.v"

iverilog -g2012 -o "$out/tb_bilinear.vvp" -s tb_bilinear $rtl $models tests/unit/buffer/tb_bilinear.sv
iverilog -g2012 -o "$out/tb_buffer.vvp" -s tb_buffer $rtl $models tests/unit/buffer/tb_buffer.sv

status=0

run() {
  name=$1
  shift
  if vvp -n "$@" > "$out/$name.log" 2>&1 && grep -q "^PASS" "$out/$name.log"; then
    echo "PASS $name"
  else
    echo "FAIL $name (see $out/$name.log)"
    status=1
  fi
}

# Directed interpolation cases
run bilinear "$out/tb_bilinear.vvp" +seed=5

# Full rate, mixed geometry, every alignment and write phase, with beats
# ahead of each frame marker and stray markers inside frames
run base "$out/tb_buffer.vvp" +seed=1 +frames=3 +junk=5 +stray=1

# Slow input and output, late and spread ranges, window clamps, credit
# stops, and a hold after every frame
run stress "$out/tb_buffer.vvp" +seed=2 +frames=3 +in=70 +out=35 +retire=40 \
    +range_delay=60 +late=3 +spread=25 +need_clamp=1 +need_credit=1 +hold=1 +junk=40

# Core reset in mid-traffic, with the source carrying on to its next
# frame marker, then a pause between frames with ENABLE low
run reset "$out/tb_buffer.vvp" +seed=3 +frames=3 +in=85 +out=70 \
    +reset_at=15000 +pause=0

# Steady state of one long stripe, after the write lead has settled
run rate "$out/tb_buffer.vvp" +seed=4 +frames=1 +mixed=0 +stripes=1 \
    +rows=160 +band_start=96 +rate=1

# Source rows shifted up, so that the last rows of each stripe are written
# after the last read and the frame waits for them
run tail "$out/tb_buffer.vvp" +seed=5 +frames=2 +rows=64 +in=45 +offset_lo=-24 +offset_hi=-14

# Source rows far below the output rows, so that a stripe's first window
# reaches past ring slot 31 before any row has started
run high "$out/tb_buffer.vvp" +seed=6 +frames=2 +offset_lo=28 +offset_hi=36

# Further seeds of the stress case
run stress_7 "$out/tb_buffer.vvp" +seed=7 +frames=2 +in=50 +out=50 +retire=20 \
    +range_delay=200 +spread=40 +need_clamp=1
run stress_11 "$out/tb_buffer.vvp" +seed=11 +frames=2 +in=95 +out=20 +retire=5 \
    +range_delay=4 +spread=10 +need_credit=1

exit $status
