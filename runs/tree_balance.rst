.. ==========================================================================
.. tree_balance.rst     Clock tree trials on run 4's placement
.. ==========================================================================

==========================================
Clock tree trials: gate balance, scan order
==========================================

1. Cause
========

Run 4 left 153.6 ps of register skew at SS, and 13,243 hold buffers in
the tree stage, most on scan shift paths. The tree builder treats the 89
clock gates like macros, gives them a tree of their own and matches that
tree to the register tree only from its own delay estimate:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 89 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 8798 sinks.
   [INFO CTS-0102]  Path depth 2 - 3
   [INFO CTS-0102]  Path depth 7 - 8

The ungated registers arrived between 398.8 and 467.3 ps, but the clock
reached the gates anywhere from 224 to 435 ps, and the gated registers
spread from 359.1 to 512.7 ps (the merge tables 75 ps early, the warp
stepper's gate 71 ps late). ``-balance_levels`` changed nothing, and
``-no_insertion_delay`` raised the skew to 277.4 ps. A smaller part came
from the SRAM hook-up of commit 31fc166, which hung stubs of up to 135 um
on shared leaf nets and made the other leaves on them up to 30 ps late.

With the skew balanced, about 9,800 shift paths still failed hold,
because chain neighbours sat on different leaves. Chains stitched by
location changed leaf 11,607 times.

2. Fix
======

Three scripts run after the tree, before the constraints are read again
and timing is repaired (commit 7004f4a):

- ``cts_macro_clock.tcl`` gives each SRAM its own branch of the register
  tree, one buffer shorter than the nearest leaf path, with a buffer
  every 45 um.
- ``cts_balance.tcl`` moves each gated branch by its measured arrival at
  SS, up the tree or behind BUFx4 delay buffers (about 28 ps each), until
  its registers' mean is within 14 ps of the ungated mean. It converged
  in six passes and added about 100 buffers.
- ``cts_scan_order.tcl`` reorders each chain so that it takes every
  flip-flop of a leaf together, in the order it first reached that leaf.
  Leaf changes fell from 11,607 to 1,981. Chain membership, first
  flip-flop and length are unchanged.

3. Results
==========

All trials started from run 4's placed database and ran the tree stage
(``do-4_1_cts``) on 3 threads. The following table gives the project's
clock tree report and the stage's own timing, with placement parasitics.

====================================  ===============  ===============  ===============
Figure                                Run 4            Gates and SRAMs  With scan order
====================================  ===============  ===============  ===============
Register insertion, mean SS / FF      430.2 / 243.2    439.4 / 248.4    439.4 / 248.4
Register skew SS / FF                 153.6 / 83.0     74.5 / 56.6      74.5 / 56.6
Gate means against ungated, SS        -75.0 to +70.6   -13.5 to +19.2   -13.5 to +19.2
SRAMs against registers SS / FF       +43.2 / +32.0    +1.3 / +10.2     +1.3 / +10.2
SRAM spread SS                        68.8             26.8             26.8
Hold before repair, WNS / TNS         -137.8 / -133.6  -73.7 / -49.4    -73.7 / -24.5
Setup after repair                    +3.4 ps          +0.9 ps          +0.9 ps
Hold after repair                     -61.6 ps         -9.5 ps          met (+10.0)
Hold buffers                          13,243           11,985           5,454
====================================  ===============  ===============  ===============

Times are in ps and TNS in ns. The report of the last trial reads:

.. code-block:: text

   corner slow, clock clk
     registers               17124 sinks  min   416.8  mean   439.4  max   491.3  skew   74.5 ps
       on the root tree       8798 sinks  min   418.4  mean   438.9  max   454.5  skew   36.1 ps
       behind clock gates     8326 sinks  min   416.8  mean   439.9  max   491.3  skew   74.5 ps
     gated against ungated: +1.0 ps, gate means -13.5 to +19.2 ps over 89 gates
     macro clock pins           13 sinks  min   428.2  mean   440.7  max   455.0  skew   26.8 ps
     macros against registers: +1.3 ps

The scan shift simulation (``tests/scan/scan_shift.py``) passed all
eight chains on the reordered netlist (12,934 cycles). Its broken-copy
half was not run on it.

4. Left open
============

The remaining skew comes from one ``u_bilinear_0`` flip-flop on a 168 um
leaf (491 ps), three gates that no move improves (up to +19 ps), and a
group of early ungated leaves (416 ps). Padding those leaves took the
skew to 69.2 ps but saved only 61 hold buffers for about 470 delay
buffers, so it was dropped. Insertion rose by 9 ps at SS and setup margin
after repair fell from +3.4 to +0.9 ps. None of this was routed or
extracted, and sign-off has not judged it. Run 6 is the first run to
build the tree this way.
