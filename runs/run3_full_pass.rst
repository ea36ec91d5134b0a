.. ==========================================================================
.. run3_full_pass.rst     First pass through scan, clock tree and routing
.. ==========================================================================

=============================================
Run 3: scan, clock tree and routing at 926 ps
=============================================

1. Run
======

Run 3 took the RTL of commit 6e82452 (frame markers, far fraction,
refused staged writes and HOLD, ``WT_ENTRIES`` = 32) through synthesis,
placement, scan stitching, the clock tree and global routing with the
flow scripts of commit 9f75232, on 7 threads for placement and 8 after
it. Detailed routing, fill and the GDS followed from the same database.
The layout picture after placement is ``run3_placed.png``.

The first attempt stopped at the end of global placement, because the
stitching script expected a port buffer on every ``scan_out`` port, and
timing-driven placement removes the buffers of tied ports. The script now
adds one where none is left, and the second attempt went through.

2. Size and placement
=====================

The following table gives the size and the placed figures. Timing at
placement uses ideal clocks and placement parasitics.

==================================  =============================
Figure                              Run 3
==================================  =============================
Synthesized cells                   97,252 (30,096 um2 with macros)
Placed standard cells               95,289
Taps and end caps                   7,200
Flip-flops                          17,247 (17,178 on scan chains)
SLVT share of standard cells        6.2%
Outline (W x H)                     351.5 x 234.4 um
Setup at SS after placement         no failing endpoint
Hold at FF after placement          -9.6 ps, 55 endpoints
Global-route overflow (placed)      0
==================================  =============================

Setup at placement is met with the RTL changes of commits 78b2ef8 to
32c2678, against -127.3 ps in run 1. The bound of -46 ps for the trial
netlist holds.

3. Scan and clock tree
======================

Seven ``clk`` chains of 2,437 or 2,438 flip-flops and one ``pclk`` chain
of 117 were stitched after global placement. The three synchronizer first
stages stay off the chains. The scan shift check of ``tests/scan`` was run on the
stitched netlist of an earlier CI placement (the RTL before commit
6e82452), where it passed every chain and failed on the broken copy. It
has not yet been run on this run's final netlist.

The tree builder hung the SRAMs on the nearest register leaf, up to
135 um away. The following report, at SS with placement parasitics,
shows what that did.

.. code-block:: text

   corner slow, clock clk
     registers               17124 sinks  min   359.1  mean   430.0  max   512.7  skew  153.6 ps
     macro clock pins           13 sinks  min   435.8  mean   549.6  max   736.6  skew  300.8 ps
     macros against registers: +119.7 ps

Repair after the tree brought setup from -149.7 ps to +0.1 ps, but hold
repair stopped at -92.0 ps on ``u_strip_buffer_1.u_bank_2.u_ram/ce_in``
after 3,285 buffers (RSZ-0064). Run 4 (``run4_macro_clock.rst``) judged a
buffer of its own for each SRAM on the same placement.

4. Global routing
=================

Global routing had no overflow (14.2% of M2 to M7). Repair on the
global-route parasitics ended with setup at +0.1 ps and hold within its
10 ps margin at both corners, after 1,199 more hold buffers. The design
then held 117,749 standard cells (16,450 um2), 7,200 taps (210 um2) and
the macros (17,215 um2), which is 54.8% of the L.
