# ---------------------------------------------------------------------------
# hdr_engine.limits.toml    Sign-off limits of the HDR merge engine
# ---------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Synthesized cells at most twice the planned 50,000
cells = 100000

[limits]
ir_drop_pct = 2.0

# Signals on M1 to M7, supply mesh on M8 and M9
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power for the drop analysis
[power]
macro_mw = { fakeram_256x128 = 3.5, fakeram7_128x64 = 1.0 }

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.926
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ---------------------------------------------------------------------------
# Port budgets in functional mode
# ---------------------------------------------------------------------------

# Stripe input, west edge
[[timing.port]]
name      = "sin_*"
modes     = ["func"]
input_ns  = [0.0, 0.415]
output_ns = [0.0, 0.415]

# Gyro records, south edge
[[timing.port]]
name      = "gyro_*"
modes     = ["func"]
input_ns  = [0.0, 0.465]
output_ns = [0.0, 0.465]

# Register interface, south edge
[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Merged output, notch floor
[[timing.port]]
name      = "mout_*"
modes     = ["func"]
input_ns  = [0.0, 0.325]
output_ns = [0.0, 0.325]

# Drivers and loads of every port
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# ---------------------------------------------------------------------------
# Throughput and latency from the testbench
# ---------------------------------------------------------------------------

# Sustained workload over one 64-row stripe band
[[goal]]
figure = "cycles_per_pixel"
value  = "bench_band_cycles / bench_band_pixels"
max    = 1.9

# Registered source coordinate to interpolated sample, every bank alignment
[[goal]]
figure = "bench_max_sample_latency_cycles"
max    = 6

# ---------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ---------------------------------------------------------------------------

# 52% utilization over the L from the routed area of the first full pass
# (32,814.4 um2 of cells, macros and taps): the L is 63,104.6 um2, three
# quarters of a 3:2 box of 84,139.5 um2 (355.3 x 236.8 um). The bounds
# allow half a percent for the row and site grid.
[[goal]]
figure = "die_area_um2"
min    = 83720
max    = 84560
