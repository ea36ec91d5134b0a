# ==========================================================================
# hdr_engine_eco.toml     Sign-off of the functional ECO of release 1.1
# ==========================================================================

include = "signoff/hdr_engine.limits.toml"
design  = "build/release11/design.json"

# The functional ECO's work folder and the database judged there, and
# release 1.0's work folder after its ECO round, where the ECO started
[vars]
work     = "build/release11/eco"
database = "6_final.odb"
start    = "build/eco"

[files]
synth = "$work/results/asap7/hdr_engine/base/1_2_yosys.v"
odb   = "$work/results/asap7/hdr_engine/base/$database"
gds   = "$work/results/asap7/hdr_engine/base/6_final.gds"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["flow/constraints/hdr_engine_func.sdc", "eco/constraints/hdr_engine_reset_hold.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/hdr_engine_shift.sdc", "eco/constraints/hdr_engine_reset_hold.sdc"]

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

# ==========================================================================
# Crossings
# ==========================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.u_cdc.req_toggle", "u_apb_regs.u_cdc.ack_toggle", "u_apb_regs.irq_level"]
reason = "request and acknowledge toggles of the register crossing, and the interrupt level, each through sync_2ff"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_reset_core.stage1_n", "u_reset_core.stage2_n", "u_reset_core_p.stage1_n", "u_reset_core_p.stage2_n"]
reason = "core reset, asserted asynchronously and released through reset_sync in clk and in pclk"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["presetn"]
to     = ["u_reset_apb.stage1_n", "u_reset_apb.stage2_n", "u_reset_apb_c.stage1_n", "u_reset_apb_c.stage2_n"]
reason = "APB reset, asserted asynchronously and released through reset_sync in pclk and in clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_core.stage2_n", "u_reset_apb_c.stage2_n"]
reason = "core_rst and apb_reset_c, each through sync_2ff into pclk (u_core_hold_sync, u_apb_hold_sync), so that the pclk end of the register crossing leaves reset only after the clk end"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_reset_apb.stage2_n", "u_reset_core_p.stage2_n", "u_apb_regs.core_in_reset", "u_apb_regs.u_core_hold_sync.q"]
to     = ["u_apb_regs.u_reset_cross_c.stage1_n", "u_apb_regs.u_reset_cross_c.stage2_n"]
reason = "reset of the register crossing's pclk end, asserted asynchronously into the clk end and released through reset_sync u_reset_cross_c"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_cdc.req_addr", "u_apb_regs.u_cdc.req_wdata", "u_apb_regs.u_cdc.req_write"]
reason = "held on pclk from the request toggle until the acknowledge, and sampled on clk only once the toggle has passed u_req_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_cdc.ack_rdata", "u_apb_regs.u_cdc.ack_slverr"]
reason = "held on clk from the acknowledge toggle until the next request, and sampled on pclk only once the toggle has passed u_ack_sync"

# ==========================================================================
# Structure
# ==========================================================================

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register has these bits, and ID (0x48445231) has them 0"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned and at most 28 bits wide"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the slave starts an access at apb_psel and always inserts a wait state, so the access phase needs no apb_penable"

[[allow]]
what   = "unread_input"
names  = ["gyro_data[0]", "gyro_data[1]", "gyro_data[2]", "gyro_data[3]", "gyro_data[4]", "gyro_data[5]", "gyro_data[6]", "gyro_data[7]", "gyro_data[8]", "gyro_data[9]", "gyro_data[10]", "gyro_data[11]", "gyro_data[12]", "gyro_data[13]", "gyro_data[14]", "gyro_data[15]", "gyro_data[64]", "gyro_data[65]", "gyro_data[66]", "gyro_data[67]", "gyro_data[68]", "gyro_data[69]", "gyro_data[70]", "gyro_data[71]"]
reason = "reserved fields of the gyro record (interface datasheet, section 1.3)"

# ==========================================================================
# Frozen layout
# ==========================================================================

# The ECO starts from release 1.0's final database after its ECO round
[frozen]
start  = "$start/results/asap7/hdr_engine/base/6_final.odb"
keep   = ["pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on release 1.0's routed block adds cells on free sites and moves no start cell"

# ==========================================================================
# ECO figures
# ==========================================================================

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"
