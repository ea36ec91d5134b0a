# Flow constraints with one exception on a synchronizer that does not exist
source flow/constraints/hdr_engine_flow.sdc
set_false_path -hold -to [get_cells {u_apb_regs.u_cdc.u_data_sync.stage1*}]
