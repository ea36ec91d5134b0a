# ==========================================================================
# reset_pulse.sby     Register crossing under reset pulses of any length
# ==========================================================================

# repeat is a bounded search for the shortest repeated access, for the
# release that lacks the fix. split_access is access with one reset pin
# per synchronizer.

[tasks]
access
acknowledge
repeat
cover
in_flight
local
local_cover
split_access

[options]
access:       mode prove
acknowledge:  mode prove
repeat:       mode bmc
repeat:       depth 32
cover:        mode cover
cover:        depth 48
in_flight:    mode prove
local:        mode prove
local_cover:  mode cover
local_cover:  depth 24
split_access: mode prove
multiclock on
timeout 90

[engines]
access:       abc pdr
acknowledge:  abc pdr
repeat:       smtbmc yices
cover:        smtbmc yices
in_flight:    abc pdr
local:        abc pdr
local_cover:  smtbmc yices
split_access: abc pdr

[script]
read_rtlil design.il
access:       read_verilog -formal -DACCESS reset_pulse_check.sv
acknowledge:  read_verilog -formal -DACKNOWLEDGE reset_pulse_check.sv
repeat:       read_verilog -formal -DREPEAT reset_pulse_check.sv
cover:        read_verilog -formal -DCOVER reset_pulse_check.sv
in_flight:    read_verilog -formal -DIN_FLIGHT reset_pulse_check.sv
local:        read_verilog -formal -DLOCAL reset_pulse_check.sv
local_cover:  read_verilog -formal -DLOCAL -DCOVER reset_pulse_check.sv
split_access: read_verilog -formal -DACCESS -DSPLIT reset_pulse_check.sv
prep -top reset_pulse_check

[files]
design.il
reset_pulse_check.sv
