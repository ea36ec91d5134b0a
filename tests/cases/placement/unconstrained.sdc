# Flow constraints with the merged output's budget taken away
source flow/constraints/hdr_engine_flow.sdc
unset_output_delay -clock clk [get_ports {mout_valid mout_data[*]}]
