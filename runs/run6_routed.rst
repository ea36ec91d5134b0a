.. ==========================================================================
.. run6_routed.rst     Run 6: full build, GDS and the first full sign-off
.. ==========================================================================

================================================
Run 6: full build, GDS and the first full sign-off
================================================

1. Run
======

Run 6 is a build from scratch with the RTL and synthesis of commit
7f8de1b (register names kept for the ``rtl`` check), the clock-tree
scripts of commit 7004f4a (gate branches balanced by measured arrival,
SRAM branches of the register tree, scan chains reordered by leaf) and
the supply grid of commit 380cec1 (M9 offset 5.4 um). Synthesis to
global routing ran at 3 threads (``make route FLOW_WORK=build/run6``);
detailed routing, fill, the final report and the GDS ran with the flow of
commit e185d5a on 12 threads::

   make -f /opt/orfs/flow/Makefile DESIGN_CONFIG=$PWD/flow/config.mk NUM_CORES=12 \
        WORK_HOME=$PWD/build/run6 do-5_2_route do-5_3_fillcell do-5_route \
        do-5_route.sdc do-finish do-gds

Global routing had no overflow, and timing after its repair was setup
+0.34 ps at SS and hold met within the 10 ps margin (432 hold buffers).
Detailed routing took 2 h 02 min with pin access (peak 37.5 GB) and
stopped after its seven passes:

=====  ==========
Pass   Violations
=====  ==========
0      29,904
1      4,452
2      3,407
3      189
4      25
5      14
6      12
=====  ==========

The routed picture is ``run6_final_routing.png`` (written by the flow's
final report).

2. Results
==========

Figures of the flow's final report (``6_finish.rpt``, OpenRCX
parasitics, both corners in one session) and of the project's own checks
of the final database (``make withdrawn-check``, ``make final-checks``).

=====================================  ===================================
Figure                                 Run 6
=====================================  ===================================
Detailed-route violations              12 (11 metal spacing, 1 short)
Setup, worst slack (flow)              -3.99 ps, 2 endpoints, TNS -7.74 ps
                                       (u_pose_unit.pc[2] to
                                       u_multiplier1.a_q[14])
Hold, worst slack (flow)               -7.02 ps, 30 endpoints
Slew, capacitance, fanout (flow)       no violation
Standard cells                         104,012 placed, 7,200 taps and end
                                       caps, 180,808 fill, 13 macros
Flip-flops                             17,247 (17,239 scan)
SLVT share                             5.8% of standard cells
Area without fill                      32,859.9 um2 (15,435.0 cells,
                                       17,214.9 macros, 210.0 taps)
Utilization over the L (61,790 um2)    53.18%
Withdrawn shape in any view            absent (macro list, both netlists,
                                       DEF, database, GDS)
Clock insertion at SS (extracted)      364.4 to 426.2 ps over 17,124
                                       registers, skew 61.9 ps; 62.1 ps
                                       with the 13 SRAM clock pins
Clock insertion at FF (extracted)      209.6 to 257.4 ps, skew 47.8 ps
=====================================  ===================================

The clock report (``flow/scripts/report_clock_tree.tcl``, one corner a
session) splits the SS figure into the root tree (8,798 registers,
31.7 ps), the gated registers (8,326, 51.9 ps; their mean 18.9 ps after
the ungated mean, and gate means -2.6 to +42.8 ps) and the SRAMs
(3.9 ps before the registers' mean).

The setup and hold lines of ``final_cells.rpt`` use placement
parasitics, not the extracted ones, and are not quoted.

3. Sign-off
===========

Sign-off was run on run 6's database by groups (``signoff run
signoff/hdr_engine.toml -D work=build/run6 --only ...``):

- ``rtl`` passed: 17,952 of 17,954 registers proven equal to the RTL's,
  the two bits of ``u_pose_unit.return_pc`` left by the prover matched
  over 64 x 20,000 random cycles, and 1,742 of 1,742 SRAM inputs matched.
- ``ir`` passed: VDD 1.234% (8.64 mV, at ``hold11143``), VSS 1.907%
  (13.3 mV, at ``clkbuf_macro_6_1``, 135.378, 58.86 um).
- ``lock``, ``design``, ``bench`` (twelve runs) and ``coverage`` passed
  on the same commit: lines 99.486% (1,741 of 1,750), branches 98.977%
  (774 of 782), with no exclusion.

A full run in one call (``signoff run signoff/hdr_engine.toml -D
work=build/run6 -j 5 --record``) had passed ``lock``, ``size``,
``structure``, ``design``, ``placement``, ``grid`` and ``equiv`` when the
machine was shut down; it never finished, and run 6's database was lost
with the machine's build cache. The full sign-off run is therefore made
on run 7 (``run7_routed.rst``), whose grid differs from run 6's by the
computed M9 offset (``grid_offset.rst``).

4. ECO round
============

``make eco`` (``flow/scripts/eco.tcl``) is one scripted round on the
routed database: clock pins with slow edges moved to a nearer leaf or
buffered, setup then hold repaired, the new cells legalised with every
other cell locked, the changed nets' wires destroyed and routed again.
On run 6 it moved no clock pin and buffered four
(``u_stripe_writer.in_valid`` at 94.0 ps, 126.7 um from its leaf, and
three warp stepper registers at 50 to 52 ps), swapped three cells' Vt for
setup and added 76 hold buffers. Its own timing before routing read setup
+6.18 ps and hold +5.03 ps (the changed nets still with their old
parasitics).

Two attempts at its detailed route were stopped:

- The first extracted parasitics in the same session as the edits. Its
  first routing pass read 868,915 violations at 20% and 1,083,356 at 30%
  (38 GB), where the run's own route had left 12: the extraction writes
  its RC network into the database, and the router then read the routed
  nets wrongly. It was stopped. Extraction now runs in a session of its
  own (``flow/scripts/eco_extract.tcl``), and the round reads the SPEF.
- The second read 332 violations at 20% and 424 at 40% of its first pass
  (34 GB), and was stopped when sign-off's full run needed the memory.

So no ECO result exists for run 6, and the figures above are run 6's
own.

5. Freeze proposal
==================

The area without fill is 32,859.9 um2. At 52% over the L it needs an L
of 63,192.1 um2. The L is three quarters of a W x H rectangle with
W = 1.5 H, so W x H = 84,256.2 um2, H = sqrt(84,256.2 / 1.5) = 237.0 um
and W = 355.5 um (run 6 used 351.5 x 234.4 um at 53.18%). RTL freeze is
proposed at commit 7f8de1b, the RTL of run 6.
