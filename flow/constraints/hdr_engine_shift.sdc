# ==========================================================================
# hdr_engine_shift.sdc     Scan shift mode constraints
# ==========================================================================

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# ==========================================================================
# Mode
# ==========================================================================

# Shift mode selects the scan inputs of every scan flip-flop and opens
# every clock gate, so the chains shift at 100 MHz.
set_case_analysis 1 [get_ports scan_en]

source flow/constraints/hdr_engine_common.sdc

# ==========================================================================
# Ports
# ==========================================================================

# Only the chains matter in shift, so every port has half the period
# against its clock. The functional budgets bind in func.
set shift_budget [expr {$clk_period / 2}]

set core_inputs  [get_ports {sin_valid sin_first sin_data[*] gyro_valid gyro_data[*] mout_ready scan_en
                             scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {sin_ready gyro_ready mout_valid mout_first mout_data[*] dbg_*
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set apb_inputs   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set apb_outputs  [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq scan_out[7]}]

set_input_delay  {*}$core_edge -max $shift_budget $core_inputs
set_input_delay  {*}$core_edge -min 0             $core_inputs
set_output_delay {*}$core_edge -max $shift_budget $core_outputs
set_output_delay {*}$core_edge -min 0             $core_outputs
set_input_delay  {*}$apb_edge  -max $shift_budget $apb_inputs
set_input_delay  {*}$apb_edge  -min 0             $apb_inputs
set_output_delay {*}$apb_edge  -max $shift_budget $apb_outputs
set_output_delay {*}$apb_edge  -min 0             $apb_outputs
