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
3      detailed placement   0.0     0.00        -9.6      0          not run   95,289   run3_full_pass.rst
3      clock tree           +0.1    0.00        -92.0     n/a        not run   116,947  run3_full_pass.rst
3      global route         +0.1    0.00        met       0          not run   117,749  run3_full_pass.rst
3      detailed route       n/a     n/a         n/a       n/a        428 (3rd  117,749  run3_full_pass.rst
                                                                     pass)
4      clock tree           +3.4    0.00        -61.6     n/a        not run   n/a      run4_macro_clock.rst
4      global route         +0.3    0.00        met       0          not run   n/a      run4_macro_clock.rst
5      detailed route       +11.1   0.00        -4.7      n/a        18        113,084  run5_routed.rst
6      global route         +0.3    0.00        met       0          not run   104,012  run6_routed.rst
6      detailed route       -4.0    -0.01       -7.0      n/a        12        104,012  run6_routed.rst
7      global route         +0.0    0.00        met       0          not run   103,432  run7_routed.rst
7      detailed route       n/a     n/a         n/a       n/a        killed    103,432  run7_routed.rst
                                                                     (pass 7)
7      detailed route       +0.8    0.00        -5.7      n/a        28        103,432  run7_routed.rst
trial  detailed placement   -380.0  -40.43      -8.5      not run    not run   91,356   synth_settings.rst
8      detailed placement   -123.7  -7.53       -7.5      not run    not run   95,597   run8_routed.rst
8      clock tree           +0.6    0.00        met       n/a        not run   n/a      run8_routed.rst
8      global route         +0.3    0.00        met       0          not run   104,505  run8_routed.rst
8      detailed route       +15.1   0.00        -6.8      n/a        0         104,505  run8_routed.rst
9      global route         +0.4    0.00        met       0          not run   105,104  run9_signoff.rst
9      detailed route       +11.5   0.00        +0.1      n/a        0         105,104  run9_signoff.rst
9      ECO round            +10.9   0.00        +3.2      n/a        0         105,162  run9_signoff.rst
10     global route         +0.4    0.00        met       0          not run   105,104  run10_signoff.rst
10     detailed route       +11.5   0.00        -1.7      n/a        0         105,104  run10_signoff.rst
10     ECO round            +10.9   0.00        +3.2      n/a        0         105,162  run10_signoff.rst
11     functional ECO       +11.1   0.00        +4.2      n/a        0         105,186  run11_eco.rst
12     global route         +0.2    0.00        met       0          not run   n/a      run12_signoff.rst
12     detailed route       +5.3    0.00        +0.9      n/a        0         n/a      run12_signoff.rst
12     ECO round            +4.2    0.00        -11.4     n/a        0         104,347  run12_signoff.rst
13     detailed route       +5.3    0.00        +0.9      n/a        0         n/a      run13_signoff.rst
13     ECO round            +7.1    0.00        +1.4      n/a        0         104,427  run13_signoff.rst
14     detailed route       +5.3    0.00        +0.9      n/a        0         n/a      run14_signoff.rst
14     ECO round            +7.1    0.00        +1.4      n/a        0         104,427  run14_signoff.rst
=====  ===================  ======  ==========  ========  =========  ========  =======  ==================

Run 1 used the first integrated RTL with ``WT_ENTRIES`` = 64. Run 2 used
32 entries, but its synthesis read an RTL in the middle of an edit, so its
setup figure is not a result. Overflow figures are from a global route of
the placed database. DRC is not run before detailed routing. Run 3
placed the RTL of commit 6e82452 and took it on to routing, and run 4
repeated its clock tree and global route with the SRAM clock change of
commit 31fc166. After the tree, setup and hold are the flow's own figures
with propagated clocks after repair, and "met" means within the 10 ps
hold margin at both corners. A WNS of 0.0 means that no endpoint fails.

Run 5 routed run 4's database with its supply grid laid again (commit
380cec1), and its figures are the flow's after extraction. Run 6 is a
rebuild from scratch with the synthesis of commit 7f8de1b and the clock
tree of commit 7004f4a, routed to the GDS; its figures are the flow's
after extraction (``run6_routed.rst``). Its full sign-off run in one call
did not finish before the machine was shut down, and its database was
lost with the build cache. Run 7 is the same build from scratch with the
M9 offset of commit 890108c, and carries the full sign-off run
(``run7_routed.rst``, ``signoff.csv``). Its first detailed route ran out
of memory in an eighth pass and was repeated with seven passes. Cell
counts from run 6 on are of placed standard cells without taps, end caps
and fill.

The trial row synthesized and placed the frozen RTL with the platform's
adder map and Yosys's generic ABC pass (``synth_settings.rst``). Run 8
is the first closure run, on the frozen outline of 354.78 x 236.52 um,
with the supply grid of commit c3d2960 and the clock tree of commit
7594233 (``run8_routed.rst``). Its placement row is before the tree,
with ideal clocks, after the fanout repair's 780 buffers; its detailed
route row is the flow's final report, and its sign-off run is in
``signoff.csv``.

Run 9 is ``make signoff`` from a clean clone of commit e6e3b7a, with the
SRAM inputs' own hold margin (``run9_signoff.rst``). Its detailed route
row is sign-off's on the flow's routed database (hold +0.148 ps at FF);
the flow's final report, whose ``read_spef`` names no corner, read
-1.71 ps there, and the ECO round, which reads the parasitics for each
corner, read +0.15 ps. Its ECO row is sign-off's on the round's result
(SIGNOFF PASS, ``signoff_run9.txt``).

Run 10 is the release run of release 1.0: one ``make signoff`` call from a
clean clone of commit d3ffa73, which passed every step
(``run10_signoff.rst``). Its flow and ECO figures equal run 9's. Its
detailed route row is the flow's final report, whose ``read_spef`` names
no corner (hold -1.71 ps; sign-off was not run on the flow's database in
run 10, and on run 9's identical database it read +0.148 ps). Its ECO
row is sign-off's on the round's result (SIGNOFF PASS,
``signoff_run10.txt``; ``--release``: ``signoff_run10_release.txt``).

Run 11 is release 1.1's functional ECO on run 10's database after its
ECO round (``run11_eco.rst``). Its row is sign-off's with
``signoff/hdr_engine_eco.toml`` on the ECO's result; the flow's final
report, which now reads its parasitics per corner, read the same setup
(+11.07 ps) and hold (+4.17 ps).

Run 12 is a new layout of release 1.2 (the reset hold in the RTL, the
handshake outputs gated from the fall of their reset, the register read's
error from ``core_held``): one ``make signoff`` call from a clean clone
of commit 7d5dba2 (``run12_signoff.rst``). Its flow reached 0 overflow,
0 routing violations and setup +5.34 ps before the ECO round; sign-off
on the ECO round's result read setup +4.2 ps and hold -13.0 ps at SS,
-10.2 ps at TT and -11.4 ps at FF (``signoff_run12.txt``), so the run
is not signed off.

Run 13 is release 1.2 again, with the ECO round of commit f9642a8: one
``make signoff`` call from a clean clone of f9642a8
(``run13_signoff.rst``). Every stage before the ECO round gave the same
databases as run 12, so its detailed-route row repeats run 12's. Sign-off
on the ECO round's result read setup +7.1 ps at SS and hold +1.4 ps at
FF, SIGNOFF PASS (``signoff_run13.txt``).

Run 14 built release 1.2 again, by one ``make signoff`` call from a
clean clone of commit 8fd8c2a, whose RTL, constraints and flow are
f9642a8's, and signed it off with the bench of commit 8db047b
(``run14_signoff.rst``). Every figure equals run 13's, and sign-off on
the ECO round's result read SIGNOFF PASS (``signoff_run14.txt``).
