.. ==========================================================================
.. run11_eco.rst     Run 11, the functional ECO of release 1.1
.. ==========================================================================

=======================================
Run 11: functional ECO of release 1.1
=======================================

1. What was run
===============

Run 11 made release 1.1's functional ECO (interface datasheet, section 5.4)
on release 1.0's final database, the result of run 10's ECO round, and
signed it off with ``signoff/hdr_engine_eco.toml``. It was not one
``make signoff`` call from a clean checkout: the steps of
``make signoff-1.1`` were run one by one on run 10's work folder, with
``FLOW_THREADS=10`` for the ECO. Its inputs are those of commit eade06a
with the corrections named below.

==============================  ==============================================
Step                            Result
==============================  ==============================================
``make eco-synth``              97,265 cells (release 1.0: 96,804)
``make eco-functional``         24 cells added, routed to 0 violations
final report (per corner)       setup +11.07 ps, hold +4.17 ps
``signoff run`` (first)         27 passed, crossings and frozen failed
``signoff run --release``       SIGNOFF PASS, 30 passed, record 22 of 22
``signoff run`` (last)          SIGNOFF PASS, 29 passed, 5 N/A
``make scan``                   8 chains pass, broken copy fails on 2 and 5
``make eco-xcheck``             pass, no unknown control output
``make final-checks``           pass
``make eco-views``              every view built and read back
==============================  ==============================================

The first ``make eco-functional`` routed the block and then stopped in its
last step: fill was laid by the flow's fill placement over fill cells that
the script had put back by name, and ``check_placement`` failed
(DPL-0005, 184,377 overlaps, DPL-0033). The database had not been written,
so the 50 minutes of routing were lost. The script now takes every fill
cell out before placement, lays fill once at the end, and writes the
routed database before fill (``6_0_eco_functional_routed.odb``). Fill
placement was shown to be deterministic on release 1.0's database: taken
out and laid again, all 184,357 fill cells came back under the same names
and places.

The second call completed. Its first sign-off run could not read the
netlist: nine new cells had the names of nets that they drive (for
example ``eco_core_error``), which Verilog does not allow. The nine cells
were renamed on the routed database (``eco_core_error_or``,
``eco_local_access_low_and``, ``eco_tie_high_1`` and so on), the final
report and GDS were made again from it, and the netlist file now names
them so and ``eco_functional.tcl`` stops on such a clash. The rename
changes no cell, wire or place. A run of ``make eco-functional`` from the
corrected scripts was not made in this run.

2. The change
=============

The patch ``eco/patches/01_apb_regs_reset_hold.patch`` holds each end of
the register crossing until the other end has been reset
(``doc/design_review.rst``, section 3). Its netlist change,
``eco/scripts/reset_hold_netlist.tcl``, was worked out from the patch and
the synthesized netlists and is made by ``eco/scripts/eco_functional.tcl``,
which finds every start net by query. Sign-off's ``equiv`` proves the
result equal to the patched RTL's synthesis register by register.

===========================================  ================================
New cells                                    Function
===========================================  ================================
``u_core_hold_sync`` (2 SDFHx1, INV)          core_rst into pclk
``u_apb_hold_sync`` (2 SDFHx1, INV)           apb_reset_c into pclk
``u_reset_cross_c`` (2 DFFASRHQNx1, INV,      hold of the crossing's clk end
3 TIEHI)
AND2, NAND2                                   ``core_held`` in both senses
OR2                                           ``core_reset_p | core_held``
NOR2                                          clear of ``u_reset_cross_c``
OR2                                           ``apb_reset_c | cross_hold_c``
4 AND3, OR2, INV, NAND2                       crossing accesses wait for
                                              ``apb_hold``
===========================================  ================================

The tool's lines from the ECO stage (``6_0_eco_functional.log``):

.. code-block:: text

   eco_functional: 2 loads of _017641_ moved to u_apb_regs.core_held_n
   eco_functional: 1 loads of core_reset_p moved to eco_core_error
   eco_functional: 1 loads of apb_reset_c moved to eco_apb_reset_c_held
   eco_functional: 1 loads of _017643_ moved to eco_psel_allowed_n
   eco_functional: u_apb_regs.u_core_hold_sync.q$_DFF_P_ joins clknet_4_6_0_pclk (anchor arrival 88.3 ps)
   eco_functional: u_apb_regs.u_reset_cross_c.stage2_n$_DFF_PP0_ joins clknet_leaf_486_clk_regs (anchor arrival 419.3 ps)
   eco_functional: chain u_apb_regs.core_in_reset$_DFF_P_ -> u_apb_regs.u_core_hold_sync.q$_DFF_P_
     u_apb_regs.u_apb_hold_sync.q$_DFF_P_ -> u_apb_regs.u_irq_sync.q$_SDFF_PN0_
   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   Diamond Move Success:             24 (100.00%)
   max displacement            1.4 u
   [INFO RSZ-0098] No setup violations found
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco_functional: 24 cells added
   eco_functional: 43 nets to route
   eco_functional: 105563 more signal wires destroyed; the block is routed again from its guides
       Completing 100% with 12264 violations.
       Completing 100% with 1109 violations.
       Completing 100% with 457 violations.
       Completing 100% with 3 violations.
       Completing 100% with 0 violations.
   Took 3027 seconds: detailed_route ... -droute_end_iter 6
   [INFO ANT-0002] Found 0 net violations.
   eco_functional: 75 start fill cells not laid again in place: FILLER_11_4873 ...

RSZ-0064 concerns the nine endpoints of the start design under the 5 ps
hold margin, which the repair could not touch because only the new cells
and their nets were free. Repair changed no cell.

The two second stages joined chain 7 after ``u_apb_regs.core_in_reset``.
The first stages shift their own D, as every synchronizer's first stage
does, and ``u_reset_cross_c``'s flip-flops have an asynchronous clear and
no scan twin and stay off the chains, as every reset synchronizer does.

The change itself is 43 nets. Routed over the kept wires, in a trial
before this run, the router's first pass found 856 violations (M1 and M2
spacing, across the block and far from the change) and went on ripping up
untouched nets, as run 9's ECO round had done before it stopped with
DRT-1231. The script therefore routes the whole block again from its
guides, as release 1.0's ECO round does. 33,900 nets came out with other
wires than at the start, and every other net came back as it was.

3. Bench run on release 1.0's RTL
=================================

The bench of ``eco/patches/02_bench_reset_pulse.patch`` was run on release
1.0's unpatched RTL (a design file naming ``rtl/`` with the patched bench,
``signoff run ... --only lock,design,bench``). It fails in two runs:

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 70 s
   BENCH FAIL rst_n pulse of 0.37 ns after edge 0 of a read: the transfer in flight at rst_n
     completed without apb_pslverr (test reset_core, case reset_core, time 1857.643 ns, cycle 2006)
   BENCH FAIL presetn and rst_n pulse of 0.37 ns after edge 0 of a write: register 034 read
     00007294, expected 00000748 (test reset_both, case reset_both, time 28399.557 ns, cycle 30669)

The second is a repeated write to LINE_STEP after a core reset. Over the
seeds 0 to 11, ``reset_core`` and ``reset_both`` fail at every seed and
``reset_apb`` at four, where a read completes in 4 ``pclk`` edges after a
``presetn`` pulse against 6 or 7 without one. On the patched copy every
run passes (``make eco-bench``), and over the same seeds all 36 runs pass.

4. Proof
========

``make formal`` runs ``eco/formal/reset_pulse/run.sh``, which took 22 s:

.. code-block:: text

   ok    release 1.1 (build/release11/src/rtl): access PASS, acknowledge PASS, in_flight PASS,
         local PASS, cover PASS, local_cover PASS
   ok    release 1.0 (rtl): access FAIL at step 19, repeat FAIL at step 18, acknowledge FAIL at
         step 17, in_flight FAIL at step 17, local PASS
   ok    release 1.1 with sequencer reset apb_reset | apb_hold: local FAIL at step 9
   known open: release 1.1, one reset pin per synchronizer: split_access FAIL at step 21
   FORMAL PASS reset_pulse

The known open case is finding E4 of the review: a pulse that reaches
``u_reset_core`` and not ``u_reset_core_p`` still repeats an access.

5. Layout
=========

The new cells (white) lie beside the register block's cells (magenta),
next to ``u_apb_regs.core_in_reset``, the reset synchronizers and
``u_apb_regs.psel_q`` at the south edge (window 236 to 276 um by 0 to
20 um, fill in grey).

.. image:: run11_eco_cells.png

6. Before and after
===================

The following table compares release 1.0 (run 10's sign-off of its ECO
round) with release 1.1 (run 11's sign-off of the functional ECO).

=================================  ====================  ====================
Figure                             Release 1.0, run 10   Release 1.1, run 11
=================================  ====================  ====================
Synthesized cells                  96,804                97,265
Placed standard cells              105,162               105,186
Cells added to the start           n/a                   24
Cells removed, moved or resized    n/a                   0, 0, 0
Nets with other wires              n/a                   33,900 of 105,637
Setup, func, SS / TT / FF          +10.86 / +186.4 /     +11.07 / +187.7 /
                                   +272.4 ps             +274.0 ps
Hold, func, SS / TT / FF           +7.30 / +8.20 /       +6.83 / +8.89 /
                                   +3.21 ps              +4.17 ps
Setup, shift, SS                   +4,430.6 ps           +4,430.1 ps
Hold, shift, FF                    +3.21 ps              +4.17 ps
Static drop VDD / VSS              0.946% / 1.821%       0.945% / 1.824%
Power, TT, workload                120.8 mW              120.8 mW
Wire length                        582,409 um            582,484 um
Routing violations                 0                     0
DRC (judged rules)                 0                     0
DRC markers in stock classes       69,809                69,554
LVS                                pass                  pass
Scan chains, pclk chain            8, 117 flip-flops     8, 119 flip-flops
=================================  ====================  ====================

Both sign-off runs ran the DRC deck on 173 of 864 windows. The hold figure
rose by 1 ps at FF because the block was routed again from its guides;
no hold buffer was added. Sign-off's ``frozen`` check found no start
cell moved, removed or resized, and the 75 start fill cells that the
script found laid again elsewhere around the new cells are not start
cells to that check.

7. Sign-off
===========

The first full run (``make signoff-run CONFIG=signoff/hdr_engine_eco.toml``,
``-j 12 --record``) passed 27 checks and failed two on the configuration
itself:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 302 s
           fail reset/u_reset_apb.stage2_n: u_apb_regs.u_apb_hold_sync.q: matches no crossing
   FAIL  frozen       4 of 5 items passed, 352 s
           fail listed: 75 frozen.except names that match no change: FILLER_11_4873, ...

``u_apb_hold_sync`` no longer feeds ``u_reset_cross_c`` since the patch
was changed after the review (finding E3), so it was taken out of the
reset crossing's sources, and the fill cells were taken out of
``[frozen] except``, because sign-off's placement comparison does not
count fill. Both checks then passed alone (``--only
crossings,frozen``: 9 of 9 and 4 of 4). Every other figure of that run is
in section 6.

``signoff run signoff/hdr_engine_eco.toml -D work=build/release11/eco
-D start=build/eco -j 8 --release`` on the same build then gave
SIGNOFF PASS with 30 checks passed and 4 N/A, ``record`` passing 22 of 22
items against ``runs/signoff.csv`` (``runs/signoff_run11_release.txt``):

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS hdr_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

A second full run without ``--release``, beside it, was killed by the
kernel for memory (the sign-off process held 12.5 GB). Started again
with ``-j 4`` (``make signoff-run``, ``runs/signoff_run11.txt``), it gave
SIGNOFF PASS with 29 checks passed and 5 N/A (``record`` wrote its
figures), with every figure equal to the first run's. The first run's
output is ``runs/signoff_run11_first.txt``. Release 1.0's configuration
on run 10's database, at the same commit, gave SIGNOFF PASS with 29
checks passed (``runs/signoff_run11_release10_check.txt``).

The project's checks on the ECO's result: ``make scan`` passed (eight
chains: seven of 2,445 or 2,446 flip-flops on ``clk`` and one of 119 on
``pclk``, 17,238 flip-flops on chains, the broken copy failing on chains
2 and 5), ``make eco-xcheck`` passed (3,302 ``clk`` and 609 ``pclk``
edges, no unknown control output), ``make final-checks`` passed with the
ECO's constraints (utilization 52.53%, SLVT 5.8%, no failing endpoint;
read with the mode file alone, the placed report shows the four
``pclk`` to ``RESETN`` paths of ``u_reset_cross_c`` failing by up to
417 ps as unconstrained crossings, which is why the check now takes
``FINAL_SDC``), and the withdrawn-shape check passed on every view.
``make eco-views`` built every view of release 1.1 and read it back, with
both Liberty models within 0.001 ps of the netlist and its SPEF at SS, TT
and FF (earliest output arrival 24.62 ps before the late model's at SS,
``sin_ready``, and equal to the early model's).

8. Not run or open
==================

* One ``make signoff`` call from a clean checkout of the release commit,
  which is the release run of release 1.1.
* ``make eco-functional`` from the corrected scripts (fill laid once at the
  end, cell names that clash with no net): its result was made by hand
  from the same steps, as section 1 says.
* The bench's reset runs cannot see at the ports a repeated access that
  leaves the registers as they were after a ``presetn`` pulse. The proof
  covers it.
* A reset pulse that reaches only one synchronizer of its pin (findings E4
  and E5) is not covered and is listed as a known open case.
