.. ==========================================================================
.. run5_routed.rst     Detailed routing, GDS and sign-off of run 5
.. ==========================================================================

==========================================
Run 5: detailed routing, GDS and sign-off
==========================================

1. Run
======

Run 5 started from run 4's globally routed database (RTL of commit
6e82452, placement of run 3, clock tree and global routing of commit
31fc166). Its supply grid was first laid again with the ``pdn.tcl`` of
commit 380cec1 (``make pdn-relay``), because the core stack and the
macro M5 to M8 connect had V6 cuts 34 nm apart, against the deck's 45 nm,
and V8 cuts 57 nm apart. With a cut pitch of 0.114 um every cut of the
stack is at least 74 nm from the next, and the grid's metal is unchanged.
Detailed routing, fill, the final report and the GDS then ran with the
flow of commit 724e39a on 12 threads. The routed picture is
``run5_final_routing.png`` (written by the flow's final report) and the
cell picture ``run5_routed.png`` (``flow/scripts/layout_image.py``).

The first attempt at detailed routing (8 threads) reached 18 violations
in its sixth pass, and was then killed by the kernel for memory in its
first stubborn-tile pass, which grew from 33 to 46 GB. The second attempt
stops after seven passes (``DETAILED_ROUTE_END_ITERATION``), and skips
antenna repair after routing, since global routing repairs antennas and
``check_antennas`` then found none.

=====  ==================  ==================
Pass   Violations          Violations
       (first attempt)     (second attempt)
=====  ==================  ==================
0      30,568              30,568
1      4,469               4,469
2      3,677               3,677
3      213                 213
4      45                  45
5      19                  19
6      18                  18
=====  ==================  ==================

The second attempt took 1 h 35 min (peak 37.6 GB), and the final report
10 min.

2. Results
==========

The following table gives the flow's own figures from the final report
(``6_finish.rpt``, parasitics extracted by OpenRCX, both corners in one
session) and the project's own checks of the final database.

=====================================  ===================================
Figure                                 Run 5
=====================================  ===================================
Detailed-route violations              18
Antenna violations (check_antennas)    0
Setup, worst slack (flow)              +11.13 ps, no failing endpoint
Hold (flow)                            4 endpoints, worst -4.73 ps
Slew, capacitance, fanout (flow)       no violation
Static IR drop (flow, VDD / VSS)       23.1 mV / 29.0 mV worst
Logic cells                            113,084 (6,274 SLVT, 5.5%)
Fill cells                             180,145
Area without fill                      33,534.2 um2 (16,109.3 cells,
                                       17,214.9 macros, 210.0 taps)
Utilization over the L (61,790 um2)    54.27%
Withdrawn shape in any view            absent (GDS, DEF, odb, netlists)
=====================================  ===================================

The floorplan check first read 97.7% on this database, because it
counted the fill cells as logic. It now leaves out filler and decap cells,
as the Vt report does.

The macros are written into the GDS as empty cells, because the
fakeram views have no layout (``GDS_ALLOW_EMPTY``).
