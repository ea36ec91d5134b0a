.. ==========================================================================
.. run9_signoff.rst     Run 9: make signoff from a clean checkout
.. ==========================================================================

==========================================
Run 9: make signoff from a clean checkout
==========================================

1. Run
======

Run 9 is the first ``make signoff`` from a clean checkout: a fresh clone
of commit e6e3b7a (the frozen RTL of 7f8de1b, the frozen outline, the
grid of c3d2960, the tree of 7594233, and the SRAM hold margin of
d86a4fb), with an empty work folder, on 10 threads::

   make signoff FLOW_THREADS=10

Stage times (ORFS logs): synthesis 3 min 44 s, floorplan with macros,
taps, grid and pins 2 min 4 s, global placement with scan stitching
25 min 32 s, resizing 2 min 26 s, detailed placement 2 min 45 s, clock
tree 6 min 27 s, global routing with repair 13 min 26 s, detailed routing
51 min 53 s (35.6 GB peak), fill, final report and GDS 8 min. The flow
from synthesis to the GDS took 2 hours.

2. Change against run 8: hold margin at the SRAM inputs
========================================================

Run 8 repaired every hold path to at least 10 ps (``HOLD_SLACK_MARGIN``)
at global routing, on estimated wires, and after detailed routing
sign-off read -3.4 ps at FF on ``u_strip_buffer_0.coord_slot[2]`` to
``u_strip_buffer_0.u_bank_2.u_ram/addr_in[5]`` (the flow's final report
read -6.79 ps): 13.4 to 16.8 ps lost between the estimate and the routed
wires. On run 8's routed database with sign-off's FF parasitics, 10 SRAM
inputs were under 5 ps, 45 under 10 ps and 412 under 20 ps, and no
register endpoint failed. ``flow/scripts/macro_hold.tcl`` now gives each
SRAM clock pin 15 ps more hold uncertainty than the clock's own 8 ps
(``MACRO_HOLD_MARGIN``) while the flow repairs after the tree and after
global routing, and takes it back before each stage writes its SDC, so
that later stages, the final report, the ECO round and the views read the
constraints as written. The script was checked on run 8's database: the
pin uncertainty moved ``addr_in[5]``'s FF hold slack from -3.40 to
-18.40 ps and back.

=====================================  ==============  ==============
Flow figure                            Run 8           Run 9
=====================================  ==============  ==============
Hold buffers after the tree            4,597           5,282
Hold buffers at global routing         641             555
Global routing overflow                0               0
Setup at global routing (estimate)     +0.3 ps         +0.36 ps
Detailed routing, violations by pass   21,449, 1,958,  21,631, 1,836,
                                       905, 16, 0      956, 11, 1, 1, 0
Standard cells (without taps)          104,505         105,104
Cell area without fill                 33,007.4 um2    33,051.1 um2
Setup, flow's final report             +15.11 ps       +11.53 ps
=====================================  ==============  ==============

3. Sign-off on the flow's routed database
=========================================

Sign-off was run on the flow's routed database of run 9, before the ECO
round (``runs/signoff_run9_flow.txt``), with the configuration of commit
e6e3b7a and without ``--record``::

   signoff run signoff/hdr_engine.toml -D work=build/hdr_engine -j 12 --out build/so9_flow

Every slack item passed (42 of 43): setup +11.5 ps at SS, hold +0.148 ps
at FF (``u_warp_gen_0.g_slot[2].du[4]`` to
``u_warp_gen_0.u_stepper.active_du[4]``, a register path), +7.4 ps at SS
and +7.2 ps at TT, in both modes. The one failing item was the pending
row for run 8's hold miss, under which nothing failed any more; it was
removed (commit 547e0f8). ``record`` failed because the run was made
without ``--record``, so its figures were not in ``runs/signoff.csv``.
Every other check passed: routing 0 violations, LVS, clock pins 39.9 ps
at TT (limit 60), port registers within 30.8 ps of the mean at SS (limit
46.3), no slew or capacitance violation, IR VDD 0.948% and VSS 1.824%,
120.8 mW at TT on the workload, DRC on 173 of 864 windows, coverage 99.49
and 98.98%, mutants 96.7 and 95.0%.

4. The ECO round at commit e6e3b7a
==================================

The ECO round read the flow's routed database with parasitics at each
corner: setup +11.53 ps, hold +0.15 ps, 60 endpoints inside its 5 ps hold
margin. It moved no clock pin, inserted 58 hold buffers (HB4xp67) and
legalised them with every other cell locked (hold then +5.03 ps), and
routed the 116 changed nets again over the kept wires. The router did
not converge: its first two passes ended at 882 and 825 violations (M1
and M2 spacing, across the block), and 40% into the third pass it stopped
with DRT-1231, no access point on ``u_stripe_writer.in_data[19]``'s D pin,
on a net that the round had not touched. ``make signoff`` then ran every
later step and failed in ``eco``, ``signoff-run``, ``scan``,
``final-checks`` and ``withdrawn-check``, each for want of the ECO's
database; ``make xcheck`` passed (``runs/make_signoff_run9_tail.txt``).

The round now destroys every signal wire after the incremental global
route, keeping the guides, and routes the whole block again from them as
the flow's route stage does (commit b696e18). It was run again on the
same flow database::

   make eco FLOW_WORK=build/hdr_engine ECO_WORK=build/eco FLOW_THREADS=10

A first attempt was killed by the kernel for memory 1 minute into
detailed routing, while the sign-off run of section 3 used the rest of
the machine; it was restarted alone.

5. The ECO round at commit b696e18
==================================

Run alone, the round read the same figures (setup +11.53 ps, hold +0.15
ps, 60 endpoints inside 5 ps), moved no clock pin, inserted the same 58
hold buffers (hold +5.03 ps before routing), destroyed the 116 changed
nets' wires and the other 105,465 signal wires, and routed the block in
54 min (36.6 GB peak): 21,456, 1,804, 882, 1 and 0 violations in passes
0 to 4. The flow's final report on the result read setup +10.86 ps and
cell area 33,057.0 um2 with 105,162 standard cells; the round with its
report and GDS took 68 minutes.

The steps of ``make signoff`` after the ECO were then run on its result,
each as ``make signoff`` runs it::

   make signoff-run ECO_WORK=build/eco FLOW_THREADS=10 SIGNOFF_OUT=build/signoff/full
   make scan SCAN_NETLIST=build/eco/.../6_final.v SCAN_CHAINS=build/eco/.../scan_chains.txt
   make xcheck
   make final-checks FLOW_WORK=build/eco FLOW_THREADS=2
   make withdrawn-check FLOW_WORK=build/eco

All five passed.

6. Sign-off
===========

``make signoff-run`` (``runs/signoff_run9.txt``, figures in
``runs/signoff.csv`` by ``--record``): **SIGNOFF PASS**, 28 checks
passed; frozen, antenna, rebuilt, levels, faults and record N/A (the kit
has no antenna rules; nothing of the other kinds is listed; the record's
figures were written, not compared).

========================================  ======================  ======================
Figure                                    Run 8 (sign-off)        Run 9 after ECO
========================================  ======================  ======================
Setup at SS                               +15.1 ps                +10.9 ps
Hold at FF                                -3.4 ps (2 endpoints)   +3.2 ps
Hold at SS / TT                           n/a                     +7.3 ps / +8.2 ps
Clock pin slew at TT                      26.3 ps                 39.1 ps (limit 60)
Port registers from the mean, SS          34.7 ps                 29.4 ps (limit 46.3)
IR drop VDD / VSS                         0.97% / 1.78%           0.946% / 1.821%
Power at TT on the workload               120.78 mW               120.8 mW
Routing violations, LVS                   0, pass                 0, pass
DRC (173 of 864 windows)                  pass                    pass
Coverage lines / branches                 99.49% / 98.98%         99.49% / 98.98%
Mutants all / control                     96.7% / 95.0%           96.7% / 95.0%, both
                                                                  survivors now proved
                                                                  equivalent by sign-off
========================================  ======================  ======================

The project's checks on the ECO's result: ``make scan`` passed (8
chains, 12,934 shift cycles; the broken copy fails), ``make xcheck``
passed, ``make final-checks`` passed (utilization 52.53% of the L's
62,934 um2, 5.8% SLVT, 105,162 standard cells; clock insertion at SS
357.4 to 437.2 ps, skew 79.8 ps, at FF 200.7 to 255.6 ps, skew 54.9 ps;
SRAM clock pins 15.1 to 37.1 ps of slew at FF, -12.8 to +21.5 ps from
their launching registers at FF, strip buffer 0 bank 2 still the
latest), and ``make withdrawn-check`` passed. The layout picture is
``run9_final_routing.png``.

7. What this run does not show
==============================

- It is not one ``make signoff`` call from a clean checkout of one
  commit. The flow to the GDS is ``make signoff``'s own, from a clean
  clone of e6e3b7a; the ECO round and the steps after it ran on that
  build with ``eco.tcl`` of commit b696e18 and without the pending row
  (547e0f8). Between e6e3b7a and the landing commit, no file that the flow
  to the GDS reads has changed (``flow/scripts/eco.tcl``, the pending
  file, the README and ``runs/`` changed). A single ``make signoff`` at the
  landing commit was not run: it needs about 3.5 hours alone on the
  machine.
- Hold at FF is met by 3.2 ps after the ECO round and was met by 0.148 ps
  before it, on register paths. The SRAM inputs, which failed in runs 7
  and 8, are no longer the worst endpoints.
- When run 9 landed, ``doc/integration.rst`` still gave run 8's figures
  (it was brought to run 9 in the next session). The hand-off views
  were rebuilt from the ECO round's result (``make views
  VIEWS_WORK=build/eco FLOW_THREADS=3``) and each read back: GDS in
  KLayout with 12 fakeram_256x128 and 1 fakeram7_128x64, LEF in OpenROAD,
  LVS netlist, netlist with SPEF and each mode's SDC in OpenSTA, and the
  Liberty models against the netlist and SPEF, worst difference 0.001 ps
  at SS, TT and FF (tolerance 1 ps).
