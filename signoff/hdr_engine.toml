# ==========================================================================
# hdr_engine.toml     Sign-off configuration of the HDR merge engine
# ==========================================================================

include = "signoff/hdr_engine.limits.toml"
design  = "design.json"

[files]
synth = "build/hdr_engine/results/asap7/hdr_engine/base/1_2_yosys.v"
odb   = "build/hdr_engine/results/asap7/hdr_engine/base/6_final.odb"
gds   = "build/hdr_engine/results/asap7/hdr_engine/base/6_final.gds"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["flow/constraints/hdr_engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/hdr_engine_shift.sdc"]

# ==========================================================================
# Macros
# ==========================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tests/models/fakeram7_128x64.v"]

# ==========================================================================
# Port budgets beyond the specification's
# ==========================================================================

# Debug and scan ports in functional mode: half a period
[[timing.port]]
name      = "dbg_*"
modes     = ["func"]
output_ns = [0.0, 0.463]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.463]
output_ns = [0.0, 0.463]

# Scan shift at 10 ns: every port gets half a period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ==========================================================================
# Scan, added after synthesis
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped and chains stitched on the placed database"

# ==========================================================================
# Project goals
# ==========================================================================

# Full frame of 20 stripes of 2160 rows from the measured band and stripe start
[[goal]]
figure = "frame_cycles"
value  = "20 * (bench_stripe_start_cycles + 33.75 * bench_band_cycles)"
max    = 16000000
