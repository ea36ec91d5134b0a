# ==========================================================================
# hdr_engine_flow.sdc     Implementation constraints, both modes at once
# ==========================================================================

# The flow times the functional clocks with scan_en left free, so that
# placement, repair and the clock tree see the scan paths as well as the
# functional ones. Sign-off reads the mode files.

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name clk  -period 926  [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

source flow/constraints/hdr_engine_common.sdc
source flow/constraints/hdr_engine_ports.sdc

# ==========================================================================
# Scan enable
# ==========================================================================

# The tester changes scan_en at least ten clk (two pclk) periods ahead of
# the next active edge, and sign-off holds it constant in each mode, so no
# signed-off path uses these. Without them repair builds the 17,000-pin
# enable tree for 926 ps. Hold stays at the launching edge.
set_multicycle_path -setup 10    -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold -end 9 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -setup 2     -from [get_ports scan_en] -to [get_clocks pclk]
set_multicycle_path -hold -end 1 -from [get_ports scan_en] -to [get_clocks pclk]
