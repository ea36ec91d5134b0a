# ==========================================================================
# hdr_engine_ports.sdc     Functional port budgets by interface
# ==========================================================================

# Read after hdr_engine_common.sdc, which gives core_edge and apb_edge.

# ==========================================================================
# clk: stripe input, west edge
# ==========================================================================

set_input_delay  {*}$core_edge -max 415 [get_ports {sin_valid sin_first sin_data[*]}]
set_input_delay  {*}$core_edge -min 0   [get_ports {sin_valid sin_first sin_data[*]}]
set_output_delay {*}$core_edge -max 415 [get_ports sin_ready]
set_output_delay {*}$core_edge -min 0   [get_ports sin_ready]

# ==========================================================================
# clk: gyro records, south edge
# ==========================================================================

set_input_delay  {*}$core_edge -max 465 [get_ports {gyro_valid gyro_data[*]}]
set_input_delay  {*}$core_edge -min 0   [get_ports {gyro_valid gyro_data[*]}]
set_output_delay {*}$core_edge -max 465 [get_ports gyro_ready]
set_output_delay {*}$core_edge -min 0   [get_ports gyro_ready]

# ==========================================================================
# clk: merged output, notch floor
# ==========================================================================

set_output_delay {*}$core_edge -max 325 [get_ports {mout_valid mout_first mout_data[*]}]
set_output_delay {*}$core_edge -min 0   [get_ports {mout_valid mout_first mout_data[*]}]
set_input_delay  {*}$core_edge -max 325 [get_ports mout_ready]
set_input_delay  {*}$core_edge -min 0   [get_ports mout_ready]

# ==========================================================================
# clk: debug observation, south edge
# ==========================================================================

set_output_delay {*}$core_edge -max [expr {$clk_period / 2}] [get_ports dbg_*]
set_output_delay {*}$core_edge -min 0                        [get_ports dbg_*]

# ==========================================================================
# pclk: register interface, south edge
# ==========================================================================

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]

set_input_delay  {*}$apb_edge -max 2500 $apb_inputs
set_input_delay  {*}$apb_edge -min 0    $apb_inputs
set_output_delay {*}$apb_edge -max 2500 $apb_outputs
set_output_delay {*}$apb_edge -min 0    $apb_outputs

# ==========================================================================
# Scan ports
# ==========================================================================

# Chains 0 to 6 are on clk and chain 7 on pclk, each port with half the
# period of its clock
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_edge -max [expr {$clk_period / 2}]  [concat $core_scan_in [get_ports scan_en]]
set_input_delay  {*}$core_edge -min 0                         [concat $core_scan_in [get_ports scan_en]]
set_output_delay {*}$core_edge -max [expr {$clk_period / 2}]  $core_scan_out
set_output_delay {*}$core_edge -min 0                         $core_scan_out
set_input_delay  {*}$apb_edge  -max [expr {$pclk_period / 2}] [get_ports {scan_in[7]}]
set_input_delay  {*}$apb_edge  -min 0                         [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge  -max [expr {$pclk_period / 2}] [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge  -min 0                         [get_ports {scan_out[7]}]
