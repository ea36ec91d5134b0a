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

3. Sign-off
===========

Sign-off was run on run 5's final database by group, each with its own
``--out``, from a checkout of commit 724e39a: timing, layout, decks,
logic, and gatesim with rtl, power and IR. A full run in one call was not
made. The following table gives every group's result. A check marked "pass" failed
only through a pending row that it no longer needs, and that row is now
removed.

===========  ======================  =====================================
Check        Result                  Figure
===========  ======================  =====================================
size         pass
structure    pass                    3 listed constant outputs, 31 unread
                                     inputs
crossings    pass
equiv        pass                    compared with scan_en = 0
placement    pass
macros       pass
grid         pass
antenna      pass                    the kit has no antenna rules
electrical   pass
parasitics   pass
corners      pass                    one set of RC rules for both corners
sdc          pass
constrained  pass
exceptions   pass
gatesim      pass
power        pass                    120.44 mW
drc          pass                    173 of 864 windows; SRAMs as black
                                     boxes
slack        open, 40 of 42 items    setup +11.1 ps; hold -4.2 ps at FF
clocks       open, 14 of 16 items    clock slew at TT 90.6 ps on 2 pins
routing      open, 4 of 8 items      18 violations
ir           open, 1 of 2 items      VSS 2.015%
lvs          open, 6 of 7 items      one short
rtl          open, 4 of 6 items      1,970 registers, 80 SRAM inputs
===========  ======================  =====================================

The failing lines read:

.. code-block:: text

   fail hold/func/FF: -0.004166 ns (at least 0), u_warp_gen_1.rng_lo[10]$_SDFFCE_PP0P_/QN
        to u_bilinear_1.smp[12]$_DFF_P_/SI; 3 of 36297 endpoints miss, by 0.007373 ns in all
   fail hold/shift/FF: -0.004166 ns (at least 0), (same path)
   fail shorts: 1 shorts: VSS to _057519_ to _057712_ to _077211_
   fail rules/Short/M3: 5 ... VSS and _057519_ at 286.173 25.920 um ...
   fail drop/VSS: 2.015 % (at most 2), 14.1 mV at clkbuf_6_25__f_clk_regs
   fail slew/func/TT: 90.561 ps (at most 60), u_bilinear_0.horiz_top_low[5]$_DFF_P_/CLK

The hold misses are scan shift paths that the tree stage's repair left
within its 10 ps margin and routing made worse. The short lies where
detailed routing stopped with violations. Both call for an ECO round on
the routed database.

4. Project checks
=================

The scan shift simulation (``make scan``) passed all eight chains of the
final netlist (12,934 shift cycles) and failed on the broken copy on
chains 2 and 5. The withdrawn-shape check passed on the macro list,
both netlists, the DEF, the database and the GDS. The floorplan check
passes with 54.27% over the L. The clock tree report was started on the
final database with the extracted parasitics and is not quoted here.

5. Freeze proposal
==================

The area without fill is 33,534.2 um2. At 52% over the L it needs an L of
64,488.8 um2, and since the L is three quarters of a W x H rectangle with
W = 1.5 H, H = sqrt(64,488.8 / 1.125) = 239.4 um and W = 359.1 um
(run 5 used 351.5 x 234.4 um at 54.27%). RTL freeze is proposed at the
RTL of commit 7f8de1b, which differs from run 5's only by the warp
generator's constant low bits.
