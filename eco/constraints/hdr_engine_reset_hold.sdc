# ==========================================================================
# hdr_engine_reset_hold.sdc     Crossings of the reset hold, release 1.1
# ==========================================================================

# Read after the mode's own constraints, in every mode. Times are in ps.

set clk_period  [get_property [get_clocks clk] period]
set pclk_period [get_property [get_clocks pclk] period]

# ==========================================================================
# clk resets into pclk
# ==========================================================================

# core_rst and apb_reset_c enter the first stages of the two hold
# synchronizers on pclk. Each path is bounded by one pclk period and has
# no hold check across the crossing.
set hold_stage1 [get_cells {u_apb_regs.u_core_hold_sync.stage1* u_apb_regs.u_apb_hold_sync.stage1*}]
set_max_delay [expr {$pclk_period}] -ignore_clock_latency -from [get_clocks clk] -to $hold_stage1
set_false_path -hold -from [get_clocks clk] -to $hold_stage1

# ==========================================================================
# pclk resets into clk
# ==========================================================================

# The pclk end's reset asserts the clk end's hold asynchronously at both
# stages of its reset synchronizer, whose release is synchronized on clk.
# Recovery is bounded by one clk period, and removal is not checked.
set hold_clear [get_pins {u_apb_regs.u_reset_cross_c.stage*/RESETN}]
set_max_delay [expr {$clk_period}] -ignore_clock_latency -from [get_clocks pclk] -to $hold_clear
set_false_path -hold -from [get_clocks pclk] -to $hold_clear
