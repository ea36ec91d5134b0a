# ==========================================================================
# design_rules.tcl     Fanout bound for repair
# ==========================================================================

# In run 7 one BUFx10 drove 116 read-data select pins and reached 321.3 ps
# at FF in sign-off's extraction, over Liberty's 320 ps, where the flow's
# own extraction had read it just below. Repair therefore splits every net
# wider than 40 pins. The bound stands here rather than in the SDC, because
# the stage SDCs that the flow writes drop set_max_fanout.
set_max_fanout 40 [current_design]
