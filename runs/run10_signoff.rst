.. ==========================================================================
.. run10_signoff.rst     Run 10: release run, one make signoff call
.. ==========================================================================

=============================================
Run 10: release run, one make signoff call
=============================================

1. Run
======

Run 10 is one ``make signoff`` call from a clean clone of commit d3ffa73,
with an empty work folder, on 10 threads::

   git clone <repository> clean && cd clean
   make signoff FLOW_THREADS=10

It built every stage from synthesis to the GDS, ran the ECO round on the
routed database, ran ``signoff run`` in both modes with ``--record``, and
then ``make scan``, ``make xcheck``, ``make final-checks`` and ``make
withdrawn-check`` on the ECO round's result. The call ended with ``make
signoff: every step passed`` and exit status 0, 3 hours 40 minutes after it
started (``runs/make_signoff_run10_tail.txt``).

Between commit e6e3b7a (run 9's flow) and d3ffa73, the only file that the
build reads and that changed is ``flow/scripts/eco.tcl`` (commit b696e18,
the ECO round's whole-block reroute, with which run 9's ECO round was
already made); the rest of the changes are documents and records. Run 10
is therefore the end-to-end repeat of run 9 in one call, and it is the
release run of release 1.0.

Stage times (ORFS logs): synthesis 3 min 31 s, floorplan with macros,
taps, grid and pins 2 min 2 s, global placement with scan
stitching 24 min 39 s, resizing 2 min 20 s, detailed placement 2 min 31
s, clock tree 6 min 45 s, global routing with repair 12 min 12 s,
detailed routing 52 min 14 s (34.5 GB peak), fill, final report and GDS
about 8 min. The flow to the GDS ended at 17:20 after a 15:26 start; the
ECO round with its report and GDS ended at 18:33, the sign-off run at
18:57 and the project's checks at 19:06.

2. Flow and ECO figures against run 9
=====================================

Every figure below is read from run 10's logs and reports. Each equals
run 9's: at the same thread count the flow repeats exactly.

=======================================  ==============  ==============
Figure                                   Run 9           Run 10
=======================================  ==============  ==============
Hold buffers after the tree              5,282           5,282
Hold buffers at global routing           555             555
Setup at global routing (estimate)       +0.36 ps        +0.36 ps
Detailed routing, last passes            11, 1, 1, 0     11, 1, 1, 0
Setup, flow's final report               +11.53 ps       +11.53 ps
Hold, flow's final report (one SPEF,     -1.71 ps        -1.71 ps
no corner)
ECO round: slack read before             +11.53 / +0.15  +11.53 / +0.15
(setup / hold)
ECO round: endpoints inside 5 ps,        60, 58          60, 58
hold buffers inserted
ECO round: hold before its reroute       +5.03 ps        +5.03 ps
ECO reroute, violations by pass          21,456, 1,804,  21,456, 1,804,
                                         882, 1, 0       882, 1, 0
Setup, ECO's final report                +10.86 ps       +10.86 ps
Cell area without fill (ECO)             33,057 um2      33,057 um2
Layout picture (final routing)           run9_final_     run10_final_
                                         routing.png     routing.png,
                                                         byte-identical
=======================================  ==============  ==============

The flow's final report still reads its parasitics with one ``read_spef``
that names no corner and so reads hold -1.71 ps; the ECO round and
sign-off read the parasitics for each corner (section 3).

3. Sign-off
===========

``make signoff-run`` inside the call (``runs/signoff_run10.txt``, figures
in ``runs/signoff.csv`` by ``--record``): **SIGNOFF PASS**, 28 checks
passed; frozen, antenna, rebuilt, levels, faults and record N/A (the kit
has no antenna rules; nothing of the other kinds is listed; the record's
figures were written, not compared). The ``runs/signoff.csv`` that the
run wrote is identical, line for line, to the one that run 9 wrote, and
``runs/signoff_run10.txt`` differs from ``runs/signoff_run9.txt`` only in
its log folder, the order in which the checks finished and their times.

The same build was then given the release mode, on 12 threads
(``runs/signoff_run10_release.txt``)::

   signoff run signoff/hdr_engine.toml -D work=build/eco -j 12 --release --out build/signoff/release

**SIGNOFF PASS**, 29 checks passed; frozen, antenna, rebuilt, levels and
faults N/A. ``record`` passed 22 of 22 items, comparing the figures that
``runs/signoff.csv`` holds with this run's (this run's figures include
setup +10.86 ps, hold +3.208 ps, power 120.82 mW, cycles per pixel
1.2135, a frame of 1.008e+07 cycles and a die area of 83,913 um2). The
run took 22 min 40 s.

========================================  ======================
Figure (sign-off, run 10)                 Value
========================================  ======================
Setup at SS                               +10.9 ps
Hold at FF / SS / TT                      +3.2 / +7.3 / +8.2 ps
Clock pin slew at TT                      39.1 ps (limit 60)
Port registers from the mean, SS          29.4 ps (limit 46.3)
IR drop VDD / VSS                         0.946% / 1.821%
Power at TT on the workload               120.8 mW
Routing violations, LVS                   0, pass
DRC (173 of 864 windows)                  pass
Coverage lines / branches                 99.49% / 98.98%
Mutants all / control                     96.7% / 95.0%
========================================  ======================

The project's checks in the same call: ``make scan`` passed (eight chains:
seven of 2,445 to 2,446 flip-flops on ``clk`` and one of 117 on ``pclk``, 17,236
flip-flops on chains, 12,934 shift cycles; the broken copy fails on
chains 2 and 5), ``make xcheck`` passed (3,302 ``clk`` and 609 ``pclk``
edges, no unknown control output), ``make final-checks`` passed
(utilization 52.53% of the L's 62,934 um2; clock insertion at SS 357.4 to
437.2 ps, skew 79.8 ps, at FF 200.7 to 255.6 ps, skew 54.9 ps; SRAM clock
pins 15.1 to 37.1 ps of slew at FF and -12.8 to +21.5 ps from their
launching registers at FF, strip buffer 0 bank 2 the latest), and ``make
withdrawn-check`` passed on every view of the flow's and the ECO round's
results.

The hand-off views were then built from the same ECO result, beside the
release-mode run, on 3 threads (``make views VIEWS_WORK=build/eco
FLOW_THREADS=3``, exit status 0), and each was read back: the GDS in
KLayout with 12 fakeram_256x128 and 1 fakeram7_128x64 placed; the LEF
abstract (354.780 x 236.520 um, 312 pins) in OpenROAD against the
database; the LVS netlist (105,144 core cells, 12 + 1 macros); the
netlist with its SPEF and each mode's SDC in OpenSTA (``func`` at SS:
setup +10.86 ps, hold +7.30 ps); and the Liberty models of SS, TT and FF
against the netlist with its SPEF, 447 port figures each, worst
difference 0.001 ps against the 1 ps tolerance. The earliest output
arrival on the netlist is up to 24.62 ps (SS), 16.75 ps (TT) and 12.71 ps
(FF) before the model's, on ``sin_ready``; the check prints this and does
not fail on it (one clock-to-output value per edge in the models).

4. What this run does not show
==============================

- Hold at FF is met by 3.2 ps after the ECO round, on register paths;
  the flow's own routed database meets it by 0.148 ps before the round
  (run 9's sign-off on that database; run 10 did not run sign-off on it,
  and its flow figures equal run 9's).
- The VSS drop is 1.821%, 0.18 points under the limit.
- The DRC deck ran on 173 of 864 windows, as sign-off draws them.
- The run was alone on the machine except for the sign-off command, which
  ran after the ECO round; the ECO round's reroute needs about 37 GB.
