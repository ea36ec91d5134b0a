# ==========================================================================
# hdr_engine_common.sdc     Derates, drivers and crossings of every mode
# ==========================================================================

# Read from the repository root after the clocks and case analysis of the
# mode are set. Times are in ps, loads in fF.

set clk_period  [get_property [get_clocks clk] period]
set pclk_period [get_property [get_clocks pclk] period]

# ==========================================================================
# Uncertainty and derates
# ==========================================================================

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have typical views only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# ==========================================================================
# Drivers and loads
# ==========================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival pclk]

# ==========================================================================
# Asynchronous resets
# ==========================================================================

# rst_n and presetn are asserted asynchronously and enter only the reset
# synchronizers of both domains. Each path is bounded by the period of the
# domain it enters, and has no hold check because release is synchronized.
set_max_delay [expr {$clk_period}]  -ignore_clock_latency -from [get_ports {rst_n presetn}] -to [get_clocks clk]
set_max_delay [expr {$pclk_period}] -ignore_clock_latency -from [get_ports {rst_n presetn}] -to [get_clocks pclk]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ==========================================================================
# Crossings between clk and pclk
# ==========================================================================

# Request toggle into the first synchronizer stage on clk. The path is
# bounded by one clk period and has no hold check across the crossing.
set req_stage1 [get_cells {u_apb_regs.u_cdc.u_req_sync.stage1*}]
set_max_delay [expr {$clk_period}] -ignore_clock_latency -from [get_clocks pclk] -to $req_stage1
set_false_path -hold -from [get_clocks pclk] -to $req_stage1

# Acknowledge toggle and interrupt level into the first synchronizer stages
# on pclk, bounded by one pclk period.
set pclk_stage1 [get_cells {u_apb_regs.u_cdc.u_ack_sync.stage1* u_apb_regs.u_irq_sync.stage1*}]
set_max_delay [expr {$pclk_period}] -ignore_clock_latency -from [get_clocks clk] -to $pclk_stage1
set_false_path -hold -from [get_clocks clk] -to $pclk_stage1

# Address, data and direction are held on pclk until the acknowledge
# returns, and clk samples them only after the request has passed the
# synchronizer. The path is bounded by one clk period.
set request_payload [get_cells {u_apb_regs.u_cdc.req_addr* u_apb_regs.u_cdc.req_wdata* u_apb_regs.u_cdc.req_write*}]
set_max_delay [expr {$clk_period}] -ignore_clock_latency -from $request_payload -to [get_clocks clk]
set_false_path -hold -from $request_payload -to [get_clocks clk]

# Read data and error are held on clk until the next request, and pclk
# uses them only after the acknowledge has passed the synchronizer. The
# path is bounded by one pclk period.
set acknowledge_payload [get_cells {u_apb_regs.u_cdc.ack_rdata* u_apb_regs.u_cdc.ack_slverr*}]
set_max_delay [expr {$pclk_period}] -ignore_clock_latency -from $acknowledge_payload -to [get_clocks pclk]
set_false_path -hold -from $acknowledge_payload -to [get_clocks pclk]

# ==========================================================================
# Reset hold of the register crossing
# ==========================================================================

# core_rst and apb_reset_c enter the first stages of the two hold
# synchronizers on pclk. Each path is bounded by one pclk period and has
# no hold check across the crossing.
set hold_stage1 [get_cells {u_apb_regs.u_core_hold_sync.stage1* u_apb_regs.u_apb_hold_sync.stage1*}]
set_max_delay [expr {$pclk_period}] -ignore_clock_latency -from [get_clocks clk] -to $hold_stage1
set_false_path -hold -from [get_clocks clk] -to $hold_stage1

# The pclk end's reset asserts the clk end's hold asynchronously at both
# stages of its reset synchronizer, whose release is synchronized on clk.
# Recovery is bounded by one clk period, and removal is not checked.
set hold_clear [get_pins {u_apb_regs.u_reset_cross_c.stage*/RESETN}]
set_max_delay [expr {$clk_period}] -ignore_clock_latency -from [get_clocks pclk] -to $hold_clear
set_false_path -hold -from [get_clocks pclk] -to $hold_clear
