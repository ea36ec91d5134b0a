# Flow settings that let synthesis map to DFFHQx4, which has no scan twin
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFLQx4_ASAP7*
export MAX_ROUTING_LAYER = M7
