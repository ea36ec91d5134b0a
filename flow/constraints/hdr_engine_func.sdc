# ==========================================================================
# hdr_engine_func.sdc     Functional mode constraints
# ==========================================================================

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name clk  -period 926  [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

# ==========================================================================
# Mode
# ==========================================================================

# Functional mode holds the scan multiplexers and clock-gate test enables
# in their functional state. At-speed capture is timed here.
set_case_analysis 0 [get_ports scan_en]

source flow/constraints/hdr_engine_common.sdc
source flow/constraints/hdr_engine_ports.sdc
