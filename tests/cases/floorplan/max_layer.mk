# Flow settings with signals allowed on M8
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
export MAX_ROUTING_LAYER = M8
