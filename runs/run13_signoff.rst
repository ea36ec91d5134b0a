.. ==========================================================================
.. run13_signoff.rst     Run 13, release 1.2 signed off
.. ==========================================================================

=====================================
Run 13: release 1.2, one call, signed
=====================================

1. What was run
===============

Run 13 built release 1.2 by one call from a clean clone of commit
f9642a8 with an empty work folder, on a machine running nothing else of
size:

.. code-block:: text

   git clone <repository> clean && cd clean
   make signoff FLOW_THREADS=10

The call started at 20:34 and built every stage from synthesis to the GDS
(ended 22:38), ran the ECO round (ended 23:39, its detailed route 46.7
minutes at a peak of 36.5 GB), and ran ``signoff run`` in both modes with
``--record``, then ``make scan``, ``make xcheck``, ``make final-checks``
and ``make withdrawn-check`` on the ECO round's result. It ended at 00:10
with ``make signoff: every step passed`` (``make_signoff_run13_tail.txt``),
about 3 hours 36 minutes in all. The sign-off run ended SIGNOFF PASS, 28
checks passed and 6 not applicable (``signoff_run13.txt``), and it wrote
``runs/signoff.csv``.

On the same build, ``signoff run signoff/hdr_engine.toml -D work=build/eco
-j 8 --release`` and ``make views VIEWS_WORK=build/eco FLOW_THREADS=3``
followed (section 5).

2. The change to the ECO round
==============================

Only ``flow/scripts/eco.tcl`` changed between 7d5dba2 and f9642a8 among
the files that the build reads (``signoff/pending`` was removed, since
a row under which nothing fails must go). Every stage before the ECO
round is therefore run 12's: the synthesized netlist of run 13 has the
same SHA-1 as run 12's, and so do its global placement, clock tree,
routed and filled databases (``3_3_place_gp.odb``, ``4_1_cts.odb``,
``5_2_route.odb``, ``6_1_fill.odb``). Run 13's ECO round therefore
started from run 12's routed database.

The cause of run 12's hold miss was found on run 12's routed database
after the run, by repeating the round's first steps in a timing session
of its own: the round timed every existing net with the parasitics
extracted from the routed wires, but the net of the clock buffer it
added had no parasitics at all (the round's log: "EST-0027 no estimated
parasitics. Using wire load models"; the kit has no wire load model),
and the buffer's input pin, absent from its driver's extracted network,
was reached at no wire delay. The buffer's output read 322.0 ps in the
round against 337.1 ps signed off, and the slot's register clock pin
418.7 ps against 438.8 ps. Estimating the changed nets from placement or
from global routing instead was tried in the same session and rejected:
with every net estimated, ``u_stripe_writer.in_valid``'s clock pin read
512.3 ps from placement and 530.8 ps from global routing, against
446.6 ps extracted, so an estimate on a changed tree net would move
every register below it.

The round now:

- gives the net of each clock buffer it adds the wire capacitance of its
  length, 0.15 fF per um of distance (run 12's extraction gave its two
  new clock nets 3.9 fF over 26.5 um and 9.0 fF over 58.6 um); the
  buffer's output then read 328.7 ps in the round (322.0 without);
- repairs hold into every register below such a buffer with a clock
  uncertainty of the SDC's 8 ps plus 0.3 ps per um of the pin's distance
  from its own leaf, for the wire delay on both sides of the buffer, the
  slope at the gate and the rerouted tree below it, which together read
  11 ps at the 52.9 um gate and 24 ps at the 117.2 um gate of run 12 at
  the gate pin, and about 5 ps more at the registers;
- moves or buffers a clock pin only above 55 ps at SS (about 51 ps at
  TT against sign-off's 60 ps), not 50: run 12's round buffered a gate
  at 51.4 ps (about 48 ps at TT);
- hangs one tree level up the repeater chain of each port register
  clocked more than 40 ps (SS, with the SDC's derates) after the mean of
  its clock's port registers, where the register is alone at the end of
  the chain (the 1,082 ``clk`` and 73 ``pclk`` port registers found by
  the round: registers that an input port reaches through combinational
  cells, or that reach an output port);
- writes its input's constraints, so that the wire loads and
  uncertainties stay out of the flow's SDC.

Trial on run 12's routed database, without routing (``make eco
ECO_ROUTE=0``), with the committed script:

.. code-block:: text

   eco: clock pin u_strip_buffer_2.u_lane_gate.u_icg/CLK at 92.0 ps, own leaf 117.2 um away, ...; eco_clkbuf_1 added at (203.6, 90.7), its net eco_clk_117246 taken as 8.79 fF of wire, 141 clock pins below it
   eco: 0 clock pins moved, 1 buffered
   eco: 1082 port registers on clock port clk, mean arrival 395.9 ps
   eco: port register u_stripe_writer.in_valid$_DFF_P_ at 446.6 ps, 50.7 ps after the mean: chain from clkbuf_trunk_0_0 moves from clkbuf_6_17__f_clk_regs's output to its input; now 409.2 ps
   eco: 73 port registers on clock port pclk, mean arrival 97.2 ps
   eco: 141 clock pins below a new clock buffer repaired for hold with 43.2 ps of uncertainty
   [INFO RSZ-0032] Inserted 212 hold buffers.
   eco repaired: worst slack max 5.34, min 5.05

3. Sign-off
===========

Lines from ``signoff_run13.txt``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 329 s
   PASS  clocks       16 of 16 items passed, 926 s
   PASS  ir           2 of 2 items passed, 990 s
   PASS  routing      6 of 6 items passed, 1104 s
   PASS  drc          3 of 3 items passed, 1401 s
           note: the deck ran on 173 of the die's 864 windows; --seed draws others
   SIGNOFF PASS hdr_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst hold path at every corner is a scan shift path between two
gated groups of ``u_warp_gen_2``, from ``g_slot[2].dv[19]`` to the SI pin
of ``pending_u0[8]``: +1.4 ps at FF, +5.1 ps at TT and +11.1 ps at SS.
The ECO round had repaired hold to +5.05 ps before its reroute, so the
reroute took up to 3.7 ps off. No register below the new clock buffer
is among the ten worst hold paths at FF in sign-off's report. The flow's final report after the round read
setup +7.12 ps and hold +1.40 ps, equal to sign-off's. Setup at SS is met
by 7.1 ps, on the pose track's address (``u_pose_unit.pc[2]`` to
``u_pose_unit.u_track.u_ram/addr_in[1]``).

The port registers' clock arrival is within 20.9 ps of the mean at SS
(``u_reset_core.stage2_n``, 348.4 ps against 369.3 ps), 16.0 ps at TT
and 13.7 ps at FF, against 46.3 ps. ``u_stripe_writer.in_valid`` is no
longer the worst.

4. Before and after
===================

The following table compares run 12 with run 13. Both come from the same
routed database before the ECO round.

==========================================  ====================  ====================
Figure (sign-off unless named)              Run 12                Run 13
==========================================  ====================  ====================
Verdict                                     SIGNOFF FAIL          SIGNOFF PASS
Setup at SS                                 +4.2 ps               +7.1 ps
Hold at SS, TT, FF                          -13.0, -10.2, -11.4   +11.1, +5.1, +1.4
Port register arrival from mean, SS         50.3 ps               20.9 ps
Clock pin slew at TT                        31.9 ps               32.4 ps
Cells the ECO round added or resized        133                   213
Clock pins the round moved or buffered      3 moved, 2 buffered   1 buffered
Standard cells (``make final-checks``)      104,347               104,427
Utilization over the L                      52.44%                52.45%
Static drop VDD, VSS                        0.884%, 1.322%        0.910%, 1.340%
Power at TT, workload                       120.6 mW              120.6 mW
Wire length                                 583,991 um            584,023 um
Clock insertion at SS (all sinks)           336.0 to 454.1 ps     336.8 to 451.6 ps
Clock insertion at FF (all sinks)           192.3 to 276.1 ps     196.5 to 273.9 ps
SRAM clock offset at FF, latest             +26.3 ps              +22.8 ps
==========================================  ====================  ====================

5. Release run and views
========================

``signoff run signoff/hdr_engine.toml -D work=build/eco -j 8 --release``
on run 13's build ended SIGNOFF PASS, 29 checks passed and 5 not
applicable, with ``record`` passing 22 of 22 items against the
``runs/signoff.csv`` that the full run wrote (``signoff_run13_release.txt``):

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS hdr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views VIEWS_WORK=build/eco FLOW_THREADS=3`` on the same build
wrote every view and read each back. Its check lines:

.. code-block:: text

   views_check: hdr_engine spans 0.000 -0.009 to 354.780 236.529 um, the LEF 354.78 x 236.52 um
   views_check: 12 x fakeram_256x128 placed, cell empty
   views_check: 1 x fakeram7_128x64 placed, cell empty
   views_check: GDS build/views/hdr_engine.gds pass
   views_check: wrapper of hdr_engine with 32 ports in build/views/work/hdr_engine_model.v
   views_check: late model, 447 port figures compared, worst difference 0.001 ps (apb_paddr[9] setup), tolerance 1.0 ps
   views_check: earliest output arrival up to 177.88 ps before the late model's (apb_prdata[19])
   views_check: late model build/views/work/ports_late_SS.txt pass
   views_check: early model, 447 port figures compared, worst difference 0.001 ps (apb_paddr[9] setup), tolerance 1.0 ps
   views_check: latest output arrival up to 180.07 ps after the early model's (apb_prdata[11])
   views_check: early model build/views/work/ports_early_SS.txt pass
   views_check: late model, 447 port figures compared, worst difference 0.001 ps (apb_pwdata[13] setup), tolerance 1.0 ps
   views_check: earliest output arrival up to 126.29 ps before the late model's (apb_prdata[19])
   views_check: late model build/views/work/ports_late_TT.txt pass
   views_check: early model, 447 port figures compared, worst difference 0.001 ps (apb_pwdata[13] setup), tolerance 1.0 ps
   views_check: latest output arrival up to 125.44 ps after the early model's (apb_prdata[21])
   views_check: early model build/views/work/ports_early_TT.txt pass
   views_check: late model, 447 port figures compared, worst difference 0.001 ps (apb_pwdata[24] setup), tolerance 1.0 ps
   views_check: earliest output arrival up to 97.19 ps before the late model's (apb_prdata[19])
   views_check: late model build/views/work/ports_late_FF.txt pass
   views_check: early model, 447 port figures compared, worst difference 0.001 ps (apb_pwdata[24] setup), tolerance 1.0 ps
   views_check: latest output arrival up to 94.81 ps after the early model's (apb_prdata[21])
   views_check: early model build/views/work/ports_early_FF.txt pass

6. Not run or unchecked
=======================

- The DRC deck ran on 173 of 864 windows, as sign-off draws them.
- Sign-off's RTL-to-netlist comparison is not a full proof: 2 of 54,702
  compare points (``u_pose_unit.return_pc[3]`` and ``[5]``) rest on
  20,000 random cycles, and it compares with ``scan_en`` = 0 only.
- Hold at FF is met by 1.4 ps on a shift path, and setup at SS by 7.1 ps.
- The margin per um for registers below a new clock buffer (0.3 ps) and
  the wire capacitance (0.15 fF per um) come from the two buffers of run
  12's round alone. In run 13 the round added one buffer, and its 141
  registers are not among the worst hold paths after routing.
- The port-register step moves only a register alone at the end of a
  repeater chain. A register that shares its leaf, or that is early, is
  reported and left.
- The reset-to-port delay (finding A6) was measured on run 12, not
  again on run 13; run 13's netlist and routing of the reset gates differ
  from run 12's only by the ECO round's changes.
