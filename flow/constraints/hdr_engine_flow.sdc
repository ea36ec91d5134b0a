# ==========================================================================
# hdr_engine_flow.sdc     Implementation constraints, both modes at once
# ==========================================================================

# The flow times the functional clocks with scan_en left free, so that
# placement, repair and the clock tree see the scan paths and the scan
# enable as well as the functional paths. Sign-off reads the mode files.

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name clk  -period 926  [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

source flow/constraints/hdr_engine_common.sdc
source flow/constraints/hdr_engine_ports.sdc
