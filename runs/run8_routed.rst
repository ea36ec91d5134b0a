.. ==========================================================================
.. run8_routed.rst     Run 8: closure build on the frozen outline
.. ==========================================================================

==========================================
Run 8: closure build on the frozen outline
==========================================

1. Run
======

Run 8 is a build of the frozen RTL (commit 7f8de1b) on the frozen
outline, 354.78 x 236.52 um (83,912.6 um2), on 10 threads, with the
supply grid of commit c3d2960 and the clock tree of commit 7594233. It
was run stage by stage with the flow's own step targets, and stages were
repeated in the same work folder where their scripts changed (below)::

   make synth floorplan FLOW_WORK=$PWD/build/run8 FLOW_THREADS=10
   make -f /opt/orfs/flow/Makefile DESIGN_CONFIG=$PWD/flow/config.mk NUM_CORES=10 \
     WORK_HOME=$PWD/build/run8 do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc \
     do-place do-4_1_cts do-4_cts do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route \
     do-5_route.sdc do-finish do-gds

Stage times (ORFS logs): synthesis 3 min 40 s, floorplan 1 min 15 s, the
grid and the pins 24 s, global placement with scan stitching 23 min 9 s,
resizing 2 min 35 s, detailed placement 2 min 56 s, clock tree 6 min 27 s,
global routing with repair 15 min 2 s.

2. Changes against run 7, by cause
==================================

2.1 Supply stacks and pins
--------------------------

Run 7's 28 routing violations were all between a signal and VSS or VDD,
most on M3 beside the M2-to-M9 stacks under the M9 straps, whose M3 pads
are 0.35 um wide (four cuts at 0.114 um) and lie off the M3 track grid,
and two at south pins on M5 beside a stack's M5 pad on the first row's
rail. The grid's vias and cuts, counted by ``flow/scripts/report_grid.tcl``
on the floorplan database:

==============================  ==============  ==============
Cuts                            Run 7's stacks  Run 8's stacks
==============================  ==============  ==============
V1 (M1 to M2 rails)             4,563,968       4,563,968
V2 to V8 (stacks, macro grids)  487,501         292,979
Vias (all layers)               145,510         145,580
==============================  ==============  ==============

The rails' own M1-to-M2 cuts are 94% of the grid's cuts and are the same
in both. The router's memory (36.9 GB in run 7) follows the design's
size: the kit's notes give 19 GB for a flat 59,000 cells, and 103,000
cells scale that to about 33 GB, so the grid is not what drives it.

A first grid for this run (commit fb7cb45) fed the rails through M5
straps of 0.12 um under M8 and M9. On run 8's placement the flow's own
drop analysis (``make grid-drop``, the flow's default activity at SS,
201 mW) read 19.25% on VDD: the rows beside the macros' grid halos were
not reached by any strap (0.565 V on the rail at y = 85.05 um), and the
drop elsewhere was 6.7%. It was withdrawn. The same analysis read, on the
same placement:

=========================================================  =======  =======
Grid                                                       VDD      VSS
=========================================================  =======  =======
M5 straps, M8 and M9 (fb7cb45)                             19.25%   n/a
Run 7's stacks, four cuts a layer                          3.72%    3.71%
Four cuts, middle layers' vias on their tracks             3.83%    3.90%
Two cuts a layer                                           4.52%    4.65%
Two cuts, middle layers on their tracks (run 8, c3d2960)   4.52%    4.65%
=========================================================  =======  =======

These are the flow's figures, not sign-off's. Run 7's stacks read
3.72% here and 1.209% in sign-off. Run 8's grid halves the stacks' pads
on M3 to M7 and places their vias on the routing tracks. The signal pins
are now placed after the grid (``flow/scripts/pins.tcl``) and moved off
any supply shape on their layer within their depth (six pins moved).

2.2 Clock tree
--------------

The clock pin slew of run 7 (78.1 ps at TT on ``u_stripe_writer.in_valid``)
came from a register that the tree builder had hung on a level-6 trunk
net 115.5 um from its driver. In run 8's first tree the same register was
there again, and the placement estimate at TT (M5 wire parasitics for the
clock) read 85 clock pins above 40 ps, up to 98.2 ps. A second cause was
leaf buffers that legalization had left far from their registers (11
window registers of strip buffer 0, 50 um from theirs, at 70 ps).
``flow/scripts/cts_trunk_sinks.tcl`` now gives every register further
than 10 um from a trunk driver, or 30 um from a leaf driver, a leaf of its
own (120 registers on 20 leaves). No clock pin then read above 40 ps at TT
in the placement estimate.

The SRAM branches of run 7 went from the nearest ungated leaf buffer's
ancestors, five BUFx12 spread evenly from a trunk buffer 120 um away, and
the last stood 43 um short of the clock pin (76.9 ps edge, SRAM 60 ps
after its launching registers at FF). ``flow/scripts/cts_macro_clock.tcl``
now taps the tree net of a buffer or clock gate within 50 um, chosen by
predicted arrival against the launching registers, puts a buffer every
25 um at most and the last at the pin, and ``cts_balance.tcl`` balances
each SRAM to its launching registers' mean. Clock nets are routed on M4
to M7, whose resistance is close to the M5 estimate the tree is built on.

The clock-tree report on the tree database (placement parasitics):

=======================  ==============================  ==============================
SRAM clock pin           Run 7 (routed, sign-off)        Run 8 (routed, extracted)
=======================  ==============================  ==============================
Slowest edge             76.9 ps (strip buffer 0,        40.9 ps at SS, 30.6 ps at FF
                         bank 2)                         (pose track)
Strip buffer 0, bank 2   about 60 ps after its           +28.9 ps at SS, +18.8 ps at
against its launching    launching register at FF        FF (``make final-checks``)
registers
Other twelve SRAMs       not reported                    -20.5 to +11.2 ps at SS,
                                                         -15.3 to +12.9 ps at FF
=======================  ==============================  ==============================

Strip buffer 0's bank 2, at the north-west corner, stays the latest: no
tree net within 50 um of its clock pin is early enough (``predicted
433.0 ps against launch 414.7 ps`` in ``4_1_cts.log``), and the balance
can only delay an SRAM. Its two hold misses at sign-off are the run's
only open item (section 4).

In a first tree of this run the registers left on a leaf net beside a new
leaf buffer counted as branches of their own, and the balance delayed one
of them (``u_strip_buffer_0.write_word[0]``) 80 ps past the mean. Commit
7594233 stops that; skew at SS fell from 112.6 to 88.8 ps in the
placement estimate.

2.3 Slew on wide nets
---------------------

Run 7's ``electrical`` miss was one BUFx10 driving 116 read-data select
pins (321.3 ps at FF in sign-off's extraction against Liberty's 320 ps,
the same limit at every corner). The flow's own final report read no
violation, because ``repair_design`` worked to Liberty's 320 ps with no
margin on the flow's own parasitics. Repair now works to 288 ps
(``SLEW_MARGIN = 10``) and splits every net above 40 loads
(``flow/scripts/design_rules.tcl`` before resizing and global-route
repair; the stage SDCs that the flow writes drop ``set_max_fanout``, so
the bound in the SDC had no effect). Resizing found 403 such nets and
inserted 780 buffers::

   [INFO RSZ-0035] Found 403 fanout violations.
   [INFO RSZ-0039] Resized 71 instances.
   [INFO RSZ-0038] Inserted 780 buffers in 403 nets.

No signal net has more than 40 loads after placement. The final report
reads a worst slew slack of 35.2 ps against 320 ps.

3. Results
==========

Global routing had no overflow (M2 35.8%, M3 32.8%, M4 26.0% of their
resources), 754,093 um of wire, and setup +0.26 ps at SS after its
repair. Hold repair inserted 4,597 buffers after the tree and 641 after
global routing. Detailed routing ended at zero violations in its fifth
pass (52 min 30 s, peak 35.2 GB on 10 threads):

=====  ==========  ==========
Pass   Run 7       Run 8
=====  ==========  ==========
0      29,404      21,449
1      4,288       1,958
2      3,554       905
3      206         16
4      41          0
5      28          (not run)
6      28          (not run)
=====  ==========  ==========

Fill, the final report (8 min 17 s), the GDS and the withdrawn-shape
check followed. Figures of the project's own checks on the final
database (``make withdrawn-check``, ``make final-checks
FLOW_THREADS=2``, ``make scan``) and of the flow's final report:

=====================================  ==================================
Figure                                 Run 8
=====================================  ==================================
Detailed-route violations              0
Setup, worst slack (flow, SS)          +15.11 ps, no failing endpoint
Hold (flow, FF)                        -6.79 ps, 8 endpoints, all at
                                       ``u_strip_buffer_0.u_bank_2.u_ram``
Slew, capacitance, fanout (flow)       no violation (slew slack 35.2 ps)
Standard cells                         104,505 placed, 7,258 taps and
                                       end caps, 184,234 fill, 13 macros
SLVT share                             5.8% of standard cells
Area without fill                      33,007.4 um2 (15,580.8 cells,
                                       17,214.9 macros, 211.6 taps)
Utilization over the L (62,934 um2)    52.45%
Floorplan check                        pass (channels 25.67 um, tap
                                       reach 12.5 um, 310 pins, signals
                                       to M7, 13 macros in orientation)
Withdrawn shape in any view            absent (macro list, both
                                       netlists, DEF, database, GDS)
Scan shift, final netlist              pass on all 8 chains; the broken
                                       copy fails on chains 2 and 5
Clock insertion at SS (extracted)      358.5 to 436.9 ps over 17,124
                                       registers, skew 78.4 ps
Clock insertion at FF (extracted)      201.8 to 255.6 ps, skew 53.8 ps
Hand-off views                         ``make views VIEWS_WORK=build/run8``
                                       builds and reads back every view;
                                       the Liberty models agree with the
                                       netlist and SPEF to 0.001 ps at
                                       SS, TT and FF
=====================================  ==================================

The routed picture is ``run8_final_routing.png``.

4. Sign-off
===========

The full sign-off run on run 8, in one call, both modes (``func``,
``shift``) at SS, TT and FF, with parasitics extracted by sign-off::

   signoff run signoff/hdr_engine.toml -D work=build/run8 -j 12 --record --out build/so8_full

Its console output is ``signoff_run8.txt`` and its figures
``signoff.csv``. Verdict: SIGNOFF OPEN, 27 checks passed, 1 open
(``slack``, in ``signoff/pending``), 6 not applicable; it took 23 min.
A run of ``slack``, ``clocks``, ``electrical``, ``routing`` and ``lvs``
alone, minutes before, against run 7's pending rows, failed on the four
rows under which nothing failed any more (``remove the row``); they were
removed and the slack row rewritten before the full run.

==============  =======  ==============================================
Check           Run 7    Run 8
==============  =======  ==============================================
slack           OPEN     OPEN: hold at FF -3.4 ps on 2 of 36,297
                         endpoints (``u_strip_buffer_0.coord_slot[2]``
                         to ``u_bank_2.u_ram/addr_in[5]``); setup
                         +15.1 ps at SS
clocks          OPEN     PASS: worst clock pin 26.3 ps at TT, port
                         registers within 34.7 ps of the mean (limit
                         46.3 ps), skew 78.4 ps
electrical      OPEN     PASS
routing         OPEN     PASS (no violation)
lvs             OPEN     PASS
ir              PASS     PASS: VDD 0.97% (6.8 mV), VSS 1.78% (12.5 mV),
                         against 1.209% and 1.155% in run 7
power           PASS     PASS: 120.78 mW at TT on the workload
drc             PASS     PASS on 173 of the die's 864 windows, as
                         sign-off draws them; the rest were not run
coverage        PASS     PASS: lines 99.49%, branches 98.98%
mutants         PASS     PASS: 96.7% (29 of 30) and 95.0% (19 of 20)
goals           PASS     PASS: die area 83,912.6 um2, 1.213 cycles per
                         pixel, frame 1.00803e+07 cycles, latency 6
all others      PASS     PASS (lock, design, bench, gatesim, size,
                         equiv, rtl, structure, crossings, placement,
                         macros, grid, corners, parasitics, sdc,
                         constrained, exceptions)
==============  =======  ==============================================

The VSS drop rose from 1.155% to 1.78% with the narrower stacks; it is
within the 2% limit with 0.22 points to spare. The hold misses are both
at the one SRAM whose clock comes 18.8 ps after its launching registers
at FF; the flow's own final report read -6.79 ps on 8 endpoints there.

5. Not run
==========

- The ECO round (``make eco``) was not run on run 8, so the two hold
  misses stand.
- ``make signoff`` from a clean checkout was not run: run 8 was built
  stage by stage in one work folder, and the placement and clock-tree
  stages were repeated there where their scripts changed (``3_4`` and
  ``3_5`` once with the fanout bound, from ``2_4`` with the final grid,
  and the clock tree three times). Each repeat started from files that
  the committed scripts make, so a rebuild from commit 7594233 at 10
  threads is expected to give the same database, but this was not shown.
- Synthesis ran with a flow SDC that still held ``set_max_fanout``,
  which synthesis does not read. The committed SDC no longer has it.
- The flow's drop analysis was run on the placement only, for the grid
  choice; the run's drop is sign-off's.
