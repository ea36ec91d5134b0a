.. ==========================================================================
.. run14_signoff.rst     Run 14, release 1.2 with the ring-limit bench
.. ==========================================================================

=============================================
Run 14: release 1.2 signed with the new bench
=============================================

1. What was run
===============

Run 14 rebuilt release 1.2 and signed it off with the bench of commit
8db047b, whose ``align`` run holds the output until the writer stops at
the strip buffer's ring limit. Between f9642a8 (release 1.2) and 8db047b
only the bench (``tb/hdr_engine_tb.sv``), the documents and ``runs/``
changed, so the RTL, constraints, flow and sign-off configuration are
release 1.2's.

The following table gives the three calls, all with 10 threads. Bench
runs on 4 cores and a CI run at 4 threads (``make ci``, 19:39 to 19:59)
shared the machine during the first call's synthesis and placement, and
nothing else of size ran.

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - Call
     - Commit
     - Result
   * - ``make signoff FLOW_THREADS=10``, clean clone, empty work folder
     - 8fd8c2a
     - every step passed, 19:09 to 22:23 (3 h 14 min); SIGNOFF PASS, 27 passed, lock not applicable
   * - ``make signoff-run FLOW_THREADS=10``, same build
     - 8db047b
     - SIGNOFF PASS, 28 passed, 6 N/A, 22:28 to 22:50 (``signoff_run14.txt``)
   * - ``signoff run signoff/hdr_engine.toml -D work=build/eco -j 10 --release``, same build
     - 8db047b
     - SIGNOFF PASS, 29 passed, 5 N/A, 22:55 to 23:18 (``signoff_run14_release.txt``)

The first call ran from a clone with no locked limits beside it, so its
sign-off did not compare the lock (``lock`` not applicable). The second
ran from a clone of 8db047b in which ``build`` pointed at the first
call's build, and compared the lock. The first call's sign-off used the
bench of 8fd8c2a, which is release 1.2's.

2. The same layout as run 13
============================

Every sign-off figure of both sign-off runs equals run 13's, and so does
the figures line, digit for digit:

.. code-block:: text

   figures: ... synth_cells=96657 die_area_um2=83913 core_area_um2=83913 cell_area_um2=15582 wire_length_um=5.8402e+05 power_mw=120.59 period_ns=0.926 setup_slack_ns=0.007117 hold_slack_ns=0.0014 ...

The ``runs/signoff.csv`` that the second run wrote is unchanged. The
output of ``make final-checks`` and ``make withdrawn-check``
(``make_signoff_run14_tail.txt``) equals run 13's line for line except
the work folder's path, and the routed layout picture of the ECO round's
result has the same MD5 as ``run13_final_routing.png``
(f5f9e4905db6486ee65d6a2b81e7a8b1), so it is not committed again. The
databases of run 13 were not kept, so they were not compared.

3. The ring-limit check
=======================

Lines of the ``align`` run in the second sign-off run. The RTL run and
each gate-level run on the synthesized and the final netlist
(``gatesim``, seeds 1 to 3 and all ones) printed the same line and
passed:

.. code-block:: text

   ring limit: output held 6031 cycles at pixel 641, reader at position 103 of row 3, lowest row still needed 1 or below; 5031 beats taken in the stall, input at row 33 beat 11 (6348 beats, at most 6350), then 1000 cycles refused
   BENCH PASS

The writer stopped at row 33 beat 11 with row 1 or below still needed,
which is the specification's limit of row ``win_lo`` + 31 plus 12 staged
beats. On a copy of the RTL in which ``frame_ctrl``'s ``write_need`` is
never advanced within a stripe, so that the writer ignores the limit, the
run fails (``make bench`` on that copy, the other 11 runs passing):

.. code-block:: text

   ring limit: output held 6363 cycles at pixel 641, reader at position 103 of row 3, lowest row still needed 1 or below; 6363 beats taken in the stall, input at row 39 beat 191 (7680 beats, at most 6350), then 0 cycles refused
   BENCH FAIL ring limit: the writer took all 7680 beats of the stripe while the output was held at row 3 (test align, case align, time 12628.325 ns, cycle 13637)

With the writer checks switched off in a copy of the bench, the same
faulty RTL failed the limit check ("7680 beats taken with row 1 still
needed, above 6350") and, with that check off too, the pixel comparison
(pixel 675, got 00f21e, expected 00f208). Those copies were not kept.

Sign-off's function checks on 8db047b:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 178 s
   PASS  coverage     3 of 3 items passed, 186 s
   PASS  gatesim      24 of 24 items passed, 834 s
   PASS  mutants      2 of 2 items passed, 1224 s
           note: survivor 1 (all): rtl/merge.sv:161: u_merge.g_exposure[0].scale_sum[6] stuck at 1 (Yosys's $dff, pin Q, bit 6 of 21)

Line and branch coverage are 99.49% and 98.98%, and mutants 96.7% (29
of 30) and 100% (20 of 20), as in run 13.

4. Release run
==============

``signoff run signoff/hdr_engine.toml -D work=build/eco -j 10 --release``
from the clone of 8db047b on run 14's build ended SIGNOFF PASS, with
``record`` passing 22 of 22 items against the ``runs/signoff.csv`` that
the second run wrote (``signoff_run14_release.txt``):

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS hdr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

5. Not run or unchecked
=======================

- The ring limit is driven once, inside row 3 of the ``align`` run's
  single stripe, and the lowest needed row is bounded from the debug
  port, not read. The limit at a later row, across the ring wrap or in a
  later stripe is not driven.
- ``make views`` was not run on run 14's build. The delivery views are
  run 13's.
- The first call's sign-off did not compare the lock. The second did.
- As in run 13: the DRC deck ran on 173 of 864 windows, 2 of 54,702
  compare points of the RTL-to-netlist comparison rest on random cycles,
  hold at FF is met by 1.4 ps and setup at SS by 7.1 ps, and the
  reset-to-port delay (finding A6) was measured on run 12 only.
