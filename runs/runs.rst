.. ==========================================================================
.. runs.rst     Table of implementation runs
.. ==========================================================================

====
Runs
====

The following table lists every implementation run. Timing is at the SS
corner (0.63 V, 100 C) with 5% OCV derates and 28 ps setup uncertainty,
with ideal clocks before the clock tree. Hold is at the FF corner with
8 ps uncertainty. Cells count standard cells without taps and end caps.

=====  ===================  ======  ==========  ========  =========  ========  =======  ==================
Run    Stage reached        WNS ps  TNS ns      Hold ps   Overflow   DRC       Cells    Record
=====  ===================  ======  ==========  ========  =========  ========  =======  ==================
1      detailed placement   -127.3  -25.23      -7.3      0          not run   100,355  run1_placement.rst
2      detailed placement   n/a     n/a         -8.1      0          not run   95,254   run2_placement.rst
=====  ===================  ======  ==========  ========  =========  ========  =======  ==================

Run 1 used the first integrated RTL with ``WT_ENTRIES`` = 64. Run 2 used
32 entries, but its synthesis read an RTL in the middle of an edit, so its
setup figure is not a result. Overflow figures are from a global route of
the placed database. DRC is not run before detailed routing.
