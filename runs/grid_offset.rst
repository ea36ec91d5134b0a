.. ==========================================================================
.. grid_offset.rst     M9 strap offset chosen from the rows
.. ==========================================================================

=====================================
Supply grid: M9 offset from the rows
=====================================

1. Cause
========

Run 5's sign-off drop on VSS was 2.015% against the 2% limit, at 14.1 mV
on ``clkbuf_6_25__f_clk_regs`` (x = 135.4 um, y = 65.9 um). Its other
nodes above 8 mV lay at x = 135 to 140 um (y = 66 and 150 um) and at
x = 170 to 175 um (y = 115 um). The average drop was 0.39 mV.

The rails are fed only through the via stacks under the M9 straps of
their own net, and pdngen lays a stack only where the strap lies wholly
on the rail. A probe of run 5's final database
(``openroad``, the supply shapes in a window round the worst node) gave:

.. code-block:: text

   VSS M9 134.8 -0.009 135.2 234.369      strap over the row's first 0.36 um
   VSS M2 134.838 65.871 158.112 65.889   rail from 134.838 um, no stack at 135
   VSS bvia:VIA23_1_4_114_114 145.615 65.866 145.985 65.894   first stack

The rows right of the SRAM column start at x = 134.838 um, inside the VSS
strap at 134.8 to 135.2 um, so that strap has no stack there, and the
rails' first 11 um are fed from one side only. The row ends at 175.77 um
leave 8.4 um the same way. With the offset fixed at 5.4 um, the longest
such rail end over the seven row extents of this floorplan is 10.96 um.

2. Fix
======

``pdn.tcl`` now chooses the M9 offset from the rows: among offsets on the
0.054 um grid, the one whose longest rail end beyond the last stack of
its own net is shortest. On this floorplan that is 1.080 um, with a
longest end of 8.80 um.

3. Comparison
=============

Both figures are the flow's own static drop (``make grid-drop``,
``flow/scripts/grid_drop.tcl``) on run 6's globally routed database, fed
at the M9 supply pins, with the power of the flow's default activity
(about 210 mW, against 120.44 mW for sign-off's workload). They compare
the two grids on one placement; they are not sign-off's drop.

=====================  ==========  ==========
Grid                   VDD drop    VSS drop
=====================  ==========  ==========
M9 offset 5.4 um       3.95%       4.26%
M9 offset 1.080 um     3.18%       3.33%
=====================  ==========  ==========

The worst node moved from x = 119 um (VSS) and 132 um (VDD) to the rows
that start at 134.838 um, whose rails still end 6.6 um (VSS) and 8.0 um
(VDD) beyond a stack. Scaled by the 22% fall on VSS, run 5's 2.015%
would come near 1.6%, but that is an estimate, not a run.

Run 6 was laid with the 5.4 um offset (its grid predates this change),
so its routed figures do not show the change. It takes effect at the
next floorplan.

Commands::

   make grid-drop FLOW_WORK=build/run6 GRID_DB=build/run6/results/asap7/hdr_engine/base/5_1_grt.odb \
        GRID_WORK=build/grid_old FLOW_THREADS=1
   make grid-drop FLOW_WORK=build/run6 GRID_DB=build/run6/results/asap7/hdr_engine/base/5_1_grt.odb \
        GRID_WORK=build/grid_new GRID_RELAY=1 FLOW_THREADS=1

Routed result
=============

Run 7 (``run7_routed.rst``) is the first floorplan with the computed
offset (``pdn: M9 offset 1.080 um``). Sign-off's ``ir`` check on it, with
the workload's activity at TT (120.6 mW), read VDD 1.209% (8.47 mV, at
``clkbuf_5_4_0_clk_regs``, 177.12, 25.11 um) and VSS 1.155% (8.09 mV, at
``clkbuf_macro_12``, 157.57, 152.28 um), against run 6's VDD 1.234% and
VSS 1.907% with the 5.4 um offset. The worst VSS node has left the rows
that start at 134.838 um. The two runs' placements differ too, so the
fall is not the grid's alone.
