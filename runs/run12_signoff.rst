.. ==========================================================================
.. run12_signoff.rst     Run 12, reset assertion at the ports
.. ==========================================================================

===========================================
Run 12: reset assertion at the ports, built
===========================================

1. What was run
===============

Run 12 is a new layout of the block, built from synthesis by one call
from a clean clone of commit 7d5dba2 with an empty work folder:

.. code-block:: text

   git clone <repository> clean && cd clean
   make signoff FLOW_THREADS=10

The call started at 14:44 and built every stage from synthesis to the GDS
(the flow to the GDS ended at 17:22), ran the ECO round on the routed
database (ended 18:45), and ran ``signoff run`` in both modes with
``--record``, then ``make scan``, ``make xcheck``, ``make final-checks``
and ``make withdrawn-check`` on the ECO round's result. It ended at 19:22
with ``make signoff: FAIL in signoff-run`` (``make_signoff_run12_tail.txt``):
the sign-off run failed ``slack`` on hold and ``clocks`` on one port
register's arrival (section 5), and the block is not signed off. The
project's checks passed: ``make scan`` (eight chains, seven of 2,445 or
2,446 flip-flops on ``clk`` and one of 119 on ``pclk``; the broken copy
fails on chains 2 and 5), ``make xcheck`` (3,302 ``clk`` and 609 ``pclk``
edges, no unknown control output), ``make final-checks`` (utilization
52.44%, SLVT 5.8% of 104,347 standard cells against the 28% limit, clock
insertion at SS 336.0 to 454.1 ps, at FF 192.3 to 276.1 ps, SRAMs up to
+26.3 ps from their launching registers at FF) and ``make
withdrawn-check``.

Between release 1.0 (commit d3ffa73) and 7d5dba2, the files that the
build reads changed as follows. ``rtl/apb_regs.sv`` holds the reset hold
of the register crossing, which release 1.1 carried as a patch, and takes
the read error from the registered ``core_held`` only.
``rtl/hdr_engine.sv`` gates the ``clk`` handshake outputs with
``core_rst``, and ``apb_regs`` gates the APB response and interrupt with
``apb_reset``. ``flow/constraints/hdr_engine_common.sdc`` gains the reset
hold's crossing bounds, ``signoff/hdr_engine.toml`` its crossings, and
``flow/scripts/report_placed.tcl`` the SLVT limit. The functional ECO of
release 1.1 (``eco/``) is not part of the build; it runs at commit
89c5dc5.

2. The change
=============

The handshake outputs are gated as their reset is asserted, so the
gates sit between the port registers and the ports. At placement of the
same RTL in the development checkout, the port paths kept their slack
(``gyro_ready`` +87.8 ps, ``sin_ready`` +79.2 ps, ``dbg_sample_valid``
+35.2 ps against their output budgets, ideal clocks). Synthesis put
``core_rst`` onto the gates through two buffers of its tree:

.. code-block:: text

   u_reset_core.stage2_n$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)   62.0   62.0
   place10263/Y (BUFx6f_ASAP7_75t_L)                               30.3   92.3
   place10258/Y (BUFx5_ASAP7_75t_L)                                61.5  153.8
   _166063_/Y (NOR2x1_ASAP7_75t_R)                                 73.7  227.5

A second-stage copy of ``u_reset_core`` for the gates was tried first;
Yosys merged it with ``stage2_n`` because both have the same inputs, so
the gates use ``core_rst`` itself in the RTL too.

Flow figures of run 12 (ORFS logs and reports of the clean build):

========================================  ======================
Figure                                    Value
========================================  ======================
Synthesized cells                         96,670
Global placement                          32 min 14 s
Clock tree                                9 min 6 s
Global route with repair                  17 min, 0 overflow
Detailed route                            71 min, 0 violations
                                          (34.7 GB peak)
Final report setup / hold (before ECO)    +5.34 ps / +0.89 ps
ECO round                                 3 clock pins moved,
                                          2 buffered, 131 hold
                                          buffers, whole block
                                          routed again to 0
                                          violations
========================================  ======================

3. Bench on the previous RTL
============================

The bench of 7d5dba2 was run with ``apb_regs.sv`` and ``hdr_engine.sv`` of
release 1.1 (release 1.0's with the reset-hold patch) in a scratch copy,
with ``signoff run signoff/hdr_engine.toml --only lock,design,bench``. It
failed 4 of its 16 items:

.. code-block:: text

   FAIL  bench        12 of 16 items passed, 92 s
     fail run/test=apb,case=apb: BENCH FAIL sin_ready 0 gyro_ready 1 mout_valid 0 dbg 00 not low at the fall of rst_n
     fail run/test=reset_core,case=reset_core: BENCH FAIL sin_ready 1 gyro_ready 1 mout_valid 1 dbg 00 not low at the fall of rst_n
     fail run/test=reset_apb,case=reset_apb: BENCH FAIL pready 0 pslverr 0 prdata 00055a00 irq 0 not 0 at the fall of presetn
     fail run/test=reset_both,case=reset_both: BENCH FAIL sin_ready 0 gyro_ready 1 mout_valid 0 dbg 00 not low at the fall of rst_n

Each run stops at its first failure, so the checks behind it were run
once more on the same RTL with the earlier checks switched off in a
scratch copy of the bench (not committed). Each failed:

.. code-block:: text

   stripe beat taken while the core is in reset (rst_n low at 1 clk edges)
   the gyro record offered as rst_n fell was taken at cycle 6066, before rst_n rose at cycle 6100
   pixel 1344 ... got 009925, expected 00992e
   read of 04c with rst_n 19.100 ns after the start: apb_pready rose at 8851.643 ns, by the first
     pclk edge after rst_n fell ... but the read ended with apb_pslverr 1 and data 00000000,
     expected a normal end with 000056bc
   read of 014: pready 1 pslverr 0 prdata 00000002 irq 1, not 0 as presetn fell 1.1 ns after the
     edge that raised apb_pready

On 7d5dba2's RTL the bench passes 16 of 16 items. In the sweep of
``reset_core``, 22 reads ended normally with ``apb_pready`` at the first
``pclk`` edge after the fall (2 of them with the fall less than 50 ps
before that edge), 84 ended with ``apb_pslverr``, and 70 had
``apb_pready`` high before the fall.

4. Proofs and flow checks
=========================

``make formal`` on 7d5dba2's RTL (about 6 minutes):

.. code-block:: text

   ok    scale_sum_6: PASS
   ok    scale_sum_16: FAIL
   FORMAL PASS merge_scale_sum
   ok    req_new_wdata, spec: PASS
   ok    req_new_wdata, short_reset: PASS
   ok    req_new_unheld, short_reset: FAIL
   ok    done_rdata, spec: FAIL
   FORMAL PASS cdc_req_new
   ok    apb_regs (rtl): access PASS, acknowledge PASS, in_flight PASS, local PASS, cover PASS, local_cover PASS
   ok    apb_regs with sequencer reset apb_reset | apb_hold: local FAIL at step 9
   ok    apb_regs with cross_error from core_reset_p: in_flight FAIL at step 26
   known open: apb_regs (rtl), one reset pin per synchronizer: split_access FAIL at step 21
   FORMAL PASS reset_pulse

The ``req_new`` mutant of the crossing is now equivalent also with reset
pulses shorter than the minimum, because the ``clk`` end waits for the
``pclk`` end's reset. A copy without that hold (``cross_hold_c`` taken
out of the ``clk`` end's reset) still gives the counterexample.

A settling flip-flop in front of the ``clk`` end's reset was tried on the
way (review finding A4): the reset-pulse proof then failed ``access``,
``acknowledge`` and ``in_flight`` at steps 25, 33 and 37, so it was taken
out again.

``make flow-tests`` on the placed database of 7d5dba2's RTL (in the
development checkout) shows the SLVT check failing on its bad inputs:

.. code-block:: text

   ok    slvt_cells fails: FAIL slvt: 95563 of 95563 standard cells, 100.0% above 28%
   ok    slvt_no_limit fails: FAIL slvt: no limit in REPORT_SLVT_MAX
   ok    slvt_real passes
   flow checks: pass

5. Sign-off
===========

``signoff run signoff/hdr_engine.toml -D work=build/eco -j 10 --record``
on the ECO round's result (``signoff_run12.txt``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 40 s
   PASS  placement    4 of 4 items passed, 59 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  grid         7 of 7 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 98 s
   PASS  bench        16 of 16 items passed, 205 s
   PASS  crossings    9 of 9 items passed, 227 s
   PASS  coverage     3 of 3 items passed, 266 s
   PASS  parasitics   3 of 3 items passed, 372 s
   PASS  electrical   13 of 13 items passed, 372 s
   FAIL  slack        36 of 42 items passed, 378 s
           fail hold/func/SS: -0.013024 ns (at least 0), u_warp_gen_1.held_dv[20]$_DFFE_PP_/QN to u_warp_gen_1.g_slot[2].dv[20]$_DFF_P_/D; 8 of 36302 endpoints mis
           fail hold/func/TT: -0.01024 ns (at least 0), u_warp_gen_1.held_dv[20]$_DFFE_PP_/QN to u_warp_gen_1.g_slot[2].dv[20]$_DFF_P_/D; 21 of 36302 endpoints mis
           fail hold/func/FF: -0.011367 ns (at least 0), u_warp_gen_1.held_du[6]$_DFFE_PP_/QN to u_warp_gen_1.g_slot[2].du[6]$_DFF_P_/D; 61 of 36302 endpoints miss
           fail hold/shift/SS: -0.013024 ns (at least 0), u_warp_gen_1.held_dv[20]$_DFFE_PP_/QN to u_warp_gen_1.g_slot[2].dv[20]$_DFF_P_/D; 8 of 36302 endpoints mi
           fail hold/shift/TT: -0.01024 ns (at least 0), u_warp_gen_1.held_dv[20]$_DFFE_PP_/QN to u_warp_gen_1.g_slot[2].dv[20]$_DFF_P_/D; 21 of 36302 endpoints mi
           fail hold/shift/FF: -0.011367 ns (at least 0), u_warp_gen_1.held_du[6]$_DFFE_PP_/QN to u_warp_gen_1.g_slot[2].du[6]$_DFF_P_/D; 61 of 36302 endpoints mis
   PASS  corners      11 of 11 items passed, 378 s
   PASS  lvs          7 of 7 items passed, 411 s
   PASS  macros       11 of 11 items passed, 1010 s
   PASS  exceptions   3 of 3 items passed, 1066 s
   PASS  constrained  19 of 19 items passed, 1066 s
   FAIL  clocks       15 of 16 items passed, 1066 s
           fail port_skew/func/SS/clk: 0.050307 ns (at most 0.0463), u_stripe_writer.in_valid$_DFF_P_/CLK at 0.4199, mean 0.3696; 1 of 1089 port registers over
   PASS  sdc          21 of 21 items passed, 1067 s
   PASS  power        4 of 4 items passed, 1175 s
   PASS  gatesim      24 of 24 items passed, 1184 s
   PASS  routing      6 of 6 items passed, 1280 s
   PASS  ir           2 of 2 items passed, 1420 s
   PASS  rtl          7 of 7 items passed, 1536 s
   PASS  mutants      2 of 2 items passed, 1625 s
   PASS  drc          3 of 3 items passed, 1670 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hdr_engine (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``clocks`` failure is ``u_stripe_writer.in_valid``, clocked at
419.9 ps at SS against the port registers' mean of 369.6 ps (limit
46.3 ps); it passes at TT (38.3 ps) and FF (30.9 ps).

Every hold miss is a register of ``u_warp_gen_1.g_slot[2]``, loaded from
``u_warp_gen_1.held_du`` or ``held_dv`` through one inverter. The
capture clock passes ``eco_clkbuf_217248``, the buffer that the ECO round
put in front of the slot's clock gate because that gate's clock pin slew
was 51.4 ps at SS (the round's threshold was 50 ps) with no leaf of
matching arrival within reach. (The 92 ps pin was another gate's,
``u_strip_buffer_2.u_lane_gate``, which got ``eco_clkbuf_117247``.)

.. code-block:: text

   clkbuf_leaf_155_clk_regs/Y                                     0.3409
   u_warp_gen_1.held_dv[20]$_DFFE_PP_/CLK                         0.3415   launch
   u_warp_gen_1.held_dv[20]$_DFFE_PP_/QN                          0.3998
   u_warp_gen_1.g_slot[2].dv[20]$_DFF_P_/D                        0.4367   arrival
   eco_clkbuf_217248/Y (BUFx4_ASAP7_75t_L)                        0.3371
   u_warp_gen_1.g_slot[2].u_slot_gate.u_icg/GCLK                  0.3705
   u_warp_gen_1.g_slot[2].dv[20]$_DFF_P_/CLK                      0.4388   capture
   required (8 ps uncertainty, 2.9 ps hold time)                  0.4497
   slack                                                         -0.0130

The round's own report read hold +5.03 ps after its repair, and the
extracted database misses by 13.0 ps. The round timed the existing nets
with the parasitics extracted from run 12's routed wires, and its new
nets with none (its log: "EST-0027 no estimated parasitics. Using wire
load models", and the kit has no wire load model). Timed again on run
12's routed database after the run, with the round's first steps
repeated, the new buffer's output read 322.0 ps in the round against
337.1 ps signed off, and the slot's register 418.7 ps against 438.8 ps:
the new net had no wire load, and the buffer's input was reached at no
wire delay (295.4 ps signed off, 288.3 ps in the round). The round's
hold margin (``ECO_HOLD_MARGIN``, 5 ps) could not cover 20 ps. Run 13's
record gives the change to the round.

6. Before and after
===================

The following table compares release 1.0 (run 10, sign-off on its ECO
round's result) with run 12.

==========================================  ====================  ====================
Figure (sign-off)                           Run 10 (release 1.0)  Run 12
==========================================  ====================  ====================
Synthesized cells                           not recorded          96,657
Setup at SS                                 +10.9 ps              +4.2 ps
Hold, worst of SS, TT and FF                +3.2 ps (FF)          -13.0 ps (SS),
                                                                  61 endpoints at FF
Port registers from the mean, SS            29.4 ps               50.3 ps, 1 of 1,089
Clock pin slew at TT                        39.1 ps               31.9 ps
Static IR drop, VDD / VSS                   0.946% / 1.821%       0.884% / 1.322%
Power at TT on the workload                 120.8 mW              120.6 mW
Routing violations, opens, shorts           0                     0
DRC (173 of 864 windows)                    0                     0
LVS                                         pass                  pass
Coverage, lines / branches                  99.49% / 98.98%       99.49% / 98.98%
Mutants, all / control                      96.7% / 95.0%         96.7% / 100%
Cycles per pixel, frame cycles              1.2135, 1.008e+07     1.2135, 1.008e+07
Verdict                                     SIGNOFF PASS          SIGNOFF FAIL (slack,
                                                                  clocks)
==========================================  ====================  ====================

7. Reset to port delay
======================

The constraints time the synchronizers' clear pins but not the path on
through the clear arcs to the gated ports, and OpenSTA leaves clear arcs
off by default. The delay from each reset pin to its handshake outputs
was read in a session of its own on the ECO round's database with its
SPEF at SS, ``sta_preset_clear_arcs_enabled`` set and the ``func``
constraints (``report_checks -from rst_n -to <port> -unconstrained``):

.. code-block:: text

   sin_ready (output)                    511.00  405.31  105.69 (MET)
   gyro_ready (output)                   461.00  369.35   91.65 (MET)
   mout_valid (output)                   601.00  370.80  230.20 (MET)
   dbg_coord_valid (output)              463.00  304.72  158.28 (MET)
   dbg_sample_valid (output)             463.00  414.97   48.03 (MET)
   apb_pready (output)                  2500.00  244.55 2255.45 (MET)
   apb_pslverr (output)                 2500.00  250.07 2249.93 (MET)
   apb_prdata[0] (output)               2500.00  336.64 2163.36 (MET)
   apb_irq (output)                     2500.00  287.32 2212.68 (MET)

The required column is the reset bound of the constraints less the
output delay; only bit 0 of ``apb_prdata`` was read. These figures are in
the interface datasheet, sections 5.1 and 5.2.

8. Not run or unchecked
=======================

- ``signoff run --release`` and ``make views`` were not run on this
  build, because the full run failed.
- The hold repair of section 5 was not made.
- The bench's port checks run in zero-delay simulation, so the window of
  section 7 is not simulated.

