.. ==========================================================================
.. design_review.rst     Review findings and the checks that cover them
.. ==========================================================================

=====================
Design review results
=====================

1. Findings
===========

The plan was reviewed against the requirements before design work, by
working concrete cases through it. The following table gives each finding
that the review could show, its severity, the fix now in the
specification, and the test or run that covers it. Bench runs are those of
``tb/hdr_engine_tb.sv``, selected by ``+test``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 29 29 29

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - An idle lane's clock gate is closed during the synchronous reset, so the lane's valid bits stay X and ``mout_valid`` goes X.
     - ``clock_gate`` forces its enable on while the domain's reset is asserted (specification, section 2.2).
     - Four-state Icarus run from reset with every lane idle (``tests/xcheck``): no control output is X or Z.
   * - R2
     - serious
     - ``rst_n`` asserts while an APB access to a core register is in flight, or ``presetn`` alone leaves a half request.
     - Both ends of the crossing are cleared by either reset, an access in flight completes with ``apb_pslverr``, address and data are held until acknowledged, and the minimum reset length covers both synchronizers (interface datasheet, section 5).
     - Bench runs ``reset_core``, ``reset_apb`` and ``reset_both``: each reset alone and together, in each cycle of a crossing transfer, at the minimum length, with an access in the first cycle after.
   * - R3
     - serious
     - Lanes need rows 1000 to 1020 and 1012 to 1032; row 1032 takes a slot still held, and the block deadlocks.
     - The shared window is limited to 28 rows, lanes are clamped into it with RING_CLAMP, and a row is written only into a free slot (specification, sections 4.4 and 6.2).
     - Bench run ``ring``: different rotations per exposure, checks the output against the model, RING_CLAMP and completion. Bench run ``align``: the output is held inside row 3 while the source offers every beat, the writer must stop before the stripe's last row and take no more than rows 0 to ``win_lo`` + 31 and its staged beats (``win_lo`` bounded from the debug port), and every pixel is compared with the model. A writer that ignores the limit fails this run.
   * - R4
     - serious
     - At row 2159 with a 4-row shift the window needs row 2165; stripes 0 and 19 read margin columns outside the image.
     - Coordinates are clamped per Bayer plane in image coordinates before the range is taken (specification, section 4.4).
     - Bench run ``edges``: stripe 0 and the last stripe, the last rows, large shifts, against the model.
   * - R5
     - serious
     - A frame start falls between two ratio writes; a table load during a frame changes weights in mid-row.
     - Staged registers take effect together at the first frame start after a commit; table accesses while BUSY complete with ``apb_pslverr``.
     - Bench runs ``apb`` and ``frames2``: staged writes across a frame start, a table write during a frame.
   * - R6
     - serious
     - Frame N+1's gyro records overwrite a one-frame track that later stripes of frame N still read.
     - The track is a 128-entry ring of two frame periods, and frame ``n`` uses half ``n mod 2`` (specification, section 4.2).
     - Bench run ``frames2``: two frames back to back with gyro traffic, against the model.
   * - R7
     - serious
     - A write takes the macros at edge 1 after a coordinate was registered, so its sample arrives at edge 7.
     - Writes and output stops are decided two edges ahead, so the coordinate register only holds reads that issue at the next edge (specification, section 6.2).
     - Bench run ``align``: writes in every phase, the latency of every sample measured at the debug port (at most 6).
   * - R8
     - serious
     - A 153 um west arm leaves 17.6 um channels; with a 2 um halo the channel rows get no taps.
     - Channels of at least 18 um with a row halo of 1 um or less (specification, section 7.1).
     - Floorplan check in CI (channel width, tap reach) and sign-off's placement check.
   * - R9
     - serious
     - A 16 x 16 product in one stage misses 926 ps at SS, and 8 x 8 products needed 36% SLVT cells.
     - One stage holds at most a 16 x 8 reduction or a 32-bit add (specification, section 8).
     - Placed timing at SS with scan flip-flops, OCV and uncertainty, and the SLVT share check.
   * - R10
     - minor
     - All exposures saturate and the weight sum is 0.
     - The result for a zero weight sum is the short exposure's normalized value (specification, section 4.7).
     - Bench run ``zero_weight``.
   * - R11
     - minor
     - The last knot lies near position 190 and the guard positions lie beyond it, so the row range is not known before the row starts.
     - Knots start at the first guard position, the range is widened to floor(v) - 1 to floor(v) + 2, and row y + 1 is prepared during row y (specification, section 4.3).
     - Bench run ``knot``: a vertical slope with a knot near a row boundary.
   * - R12
     - minor
     - The 50,000-cell estimate leaves out scan, hold buffers and the clock tree, so a 7,000 um2 outline would sit at 55 to 58%.
     - ``WT_ENTRIES`` is set from the first synthesis, and the outline is set at RTL freeze from the routed area.
     - Cell count at first synthesis and placement (runs/), utilization over the L.

2. Second review of the specification
=====================================

A second reading of the specification found six further cases. Each was
given a directed check and run on the design, and the following table
gives the outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 8 29 29 29

   * - No.
     - Outcome
     - Failing case
     - Fix
     - Covered by
   * - S1
     - already handled
     - The widened row range of the last output rows reaches past row ``ROWS - 1``, so they wait for rows that never come, and the last frame never ends.
     - None needed. The row range is clipped to the image (``hi`` at most ``ROWS - 1``, ``lo`` at most ``ROWS - 4``), and writes of the next stripe wait until the current stripe is issued, so later input cannot hide the fault (specification, sections 4.3 and 6.2).
     - Every bench run ends with a frame whose source stops after its last beat, and fails with a time-out if a pixel or FRAME_DONE never comes. Runs ``workload`` and ``edges`` reach the bottom rows.
   * - S2
     - fixed
     - ``rst_n`` alone pulses in mid-frame while the source and the sink run on. The block takes the next beat as beat 0 of a frame, and every later frame is misassigned.
     - Frame markers ``sin_first`` and ``mout_first``. After any frame start the stripe input discards beats up to the next ``sin_first``, and the first pixel of a frame carries ``mout_first`` (interface datasheet, sections 1.2, 1.5 and 5.1).
     - Bench runs ``reset_core`` and ``reset_both``: the source sends the rest of the cut frame and then the next one, and neither the source nor the sink is reset. Every run checks ``mout_first`` on every pixel.
   * - S3
     - already handled
     - A rotation moves the source 33 columns past the stripe's buffer, and an 8-bit buffer column wraps to the other side.
     - None needed. The buffer clamp holds the window's left column to ``px`` to ``252 + px`` and sets COL_CLAMP (specification, section 4.4). Its high side now uses the far fraction of S6.
     - Bench run ``edges`` reaches buffer columns -22 to 325, against the model, with COL_CLAMP expected. The case generator fails if the case reaches less than 16 columns past either end.
   * - S4
     - fixed
     - Software commits group A and starts writing group B before the frame start, or loads the tables while a frame can start, so one frame mixes old and new settings.
     - A write to a staged register while a commit is pending completes with ``apb_pslverr``, and ``CTRL.HOLD`` keeps frames from starting while the tables are loaded (interface datasheet, sections 2.1, 3.2 and 3.3).
     - Bench run ``apb``: staged writes while a commit is pending are refused and leave the values unchanged, and with HOLD set no frame starts while new tables are loaded.
   * - S5
     - already handled
     - ``mout_ready`` is registered before use, so the output register either sends a pixel twice or loses it.
     - None needed. ``mout_ready`` acts directly on the output register and the FIFO's read pointer. This is now written as the one exception to registered inputs (specification, section 8).
     - Bench run ``backpressure``: random, toggling, single-cycle and long stalls, a hold check on ``mout_valid``, ``mout_first`` and ``mout_data`` while ``mout_ready`` is low, and the in-order comparison with the model.
   * - S6
     - fixed
     - With an 8-bit fraction, a coordinate clamped to the last two rows or columns reads 255/256 of the far sample and 1/256 of the near one, and a model written from the same rule agrees.
     - Fractions run to 256, and a far flag makes the corner assignment take the far sample (specification, sections 4.4 and 4.6).
     - Bench run ``zero_weight``: an identity pose with weights that send the short exposure, and every pixel, edges included, is checked against the input sample without the model. A model test checks the identity pose on a whole small image.

3. Review of the reset hold
===========================

The reset hold changes the reset architecture of the register crossing
(interface datasheet, section 5.4). The change was read against the
requirements and the datasheet's reset section by working reset cases
through it, cycle by cycle, with the clock edges in any order, and each
case was shown in simulation or by a proof. The following table gives the
findings, including the one that started the change.

.. list-table::
   :header-rows: 1
   :widths: 5 8 29 29 29

   * - No.
     - Outcome
     - Failing case
     - Fix
     - Covered by
   * - E1
     - fixed
     - Without the hold: ``rst_n`` is low for one step with no ``clk`` edge in it. The ``clk`` end of the crossing leaves reset before ``core_in_reset`` has cleared the request toggle, takes the old toggle as a request, and when the toggle is cleared takes it again, so one write is made twice after the reset. A short ``presetn`` pulse does the same.
     - The ``clk`` end is held in reset by ``u_reset_cross_c`` until the ``pclk`` end has been reset and released, and ``core_reset_p`` asserts that hold at once (``apb_regs``).
     - ``make formal``, reset-pulse proof, property ``access``: proven (the counterexample without the hold is in run 11's record). Bench reset runs with pulses from under one cycle to the minimum.
   * - E2
     - fixed
     - Without the hold: a transfer starts just after a short ``rst_n`` pulse, the late ``pclk`` reset clears its toggle, and the transfer completes with ``apb_pslverr`` = 0 and old read data while ``clk`` has not run.
     - ``core_held`` (``core_in_reset`` or the ``clk`` end's core reset seen through ``u_core_hold_sync``) ends a crossing access with an error, and crossing accesses wait for ``apb_hold`` after ``presetn``.
     - ``make formal``, reset-pulse proof, property ``acknowledge``: proven (the counterexample without the hold is in run 11's record).
   * - E3
     - fixed
     - First version of the hold: with ``clk`` stopped, a ``presetn`` pulse held the whole APB sequencer in reset through ``apb_hold``, so a read of ID or BRIDGE never completed, which the datasheet requires (section 2.1).
     - Only crossing accesses wait for ``apb_hold``. ID and BRIDGE are answered as soon as the ``pclk`` domain leaves reset (datasheet, section 5.2).
     - ``make formal``, reset-pulse proof: a local read completes with ``clk`` stopped, and the rejected version fails the same check.
   * - E4
     - open
     - A pulse on ``rst_n`` or ``presetn`` at the limit of the synchronizer cells' minimum reset pulse width resets the pin's ``clk`` synchronizer and not its ``pclk`` one. The ``clk`` end of the crossing leaves reset while the request toggle is still set and repeats the last access, which can be a write.
     - None. The datasheet (section 5.4) states that such a pulse is not covered. A four-phase reset handshake, in which only the ``pclk`` end resets the ``clk`` end and waits for its confirmation, would close it at about 50 lines of RTL.
     - ``make formal``, reset-pulse proof with one reset input per synchronizer: listed as a known open counterexample.
   * - E5
     - open
     - As E4, but the pulse reaches only the pin's ``pclk`` synchronizer while ``clk`` is stopped. The ``pclk`` end leaves reset before the ``clk`` end has cleared its acknowledge toggle, and the next crossing read completes at once with the previous read's data. No register is written.
     - None, as E4.
     - As E4.
   * - E6
     - open
     - The asynchronous reset of ``u_reset_cross_c`` is driven by logic of five ``pclk`` signals, three of them scan flip-flops. Only its release can glitch, which at worst holds the ``clk`` end for one more cycle. In test it is an internally generated reset.
     - None. Recovery at those pins is bounded by one ``clk`` period in the constraints, and sign-off's crossing check judges the listed reset crossing.
     - Sign-off ``crossings`` and ``slack``.

4. Review of reset assertion at the ports
=========================================

The handshake outputs of both domains are gated as their reset is
asserted, the register read decides its error from one settled value, and
the SLVT limit is checked. The change was read against the requirements,
the specification's reset section and the datasheet by working reset
cases through the RTL, cycle by cycle. The following table gives the
findings, including those that started the change.

.. list-table::
   :header-rows: 1
   :widths: 5 8 29 29 29

   * - No.
     - Outcome
     - Failing case
     - Fix
     - Covered by
   * - A1
     - fixed
     - ``rst_n`` falls 300 ps after a ``clk`` edge at which ``gyro_ready`` and ``sin_ready`` are high with their valids. Both outputs are registers, so the record and the beat are transferred at the next edge, where ``pose_unit`` clears ``ready_q``: the record is lost and the beat dropped. ``presetn`` falling while ``apb_pready`` is high lets the transfer complete in the same way.
     - ``sin_ready``, ``gyro_ready``, ``mout_valid`` and the debug strobes are gated by ``core_rst``, and ``apb_pready``, ``apb_pslverr``, ``apb_prdata`` and ``apb_irq`` by ``apb_reset``, from the assertion (specification, section 2.2; interface datasheet, sections 5.1 and 5.2).
     - Bench run ``reset_core``: ``rst_n`` falls 300 ps after an edge at which ``gyro_ready``, ``sin_ready`` and ``mout_valid`` are high with their partners, and the record must be taken again after the reset. Bench run ``reset_apb``: ``presetn`` falls 1.1 ns after the edge that raised ``apb_pready``. Every run checks the handshake outputs at each fall and at every edge of a reset. Both fail on the previous RTL (run 12's record).
   * - A2
     - fixed
     - A read of a ``clk`` register has its acknowledge through the synchronizer, and ``rst_n`` falls a few tens of picoseconds before the ``pclk`` edge at which ``apb_pready`` rises. ``apb_pslverr`` and the 32 ``apb_prdata`` flip-flops each sample the raw ``core_reset_p``, so the transfer can end with ``apb_pslverr`` = 0 and part of the data cleared.
     - The error is taken from ``core_held``, which is registered. A transfer whose ``apb_pready`` rises at the first ``pclk`` edge after the fall ends normally (interface datasheet, section 5.1).
     - Bench run ``reset_core``: the fall of ``rst_n`` swept in 0.25 ns steps across a crossing read, and 20 and 35 ps before each ``pclk`` edge, each outcome judged from the ports (fails on the previous RTL). ``make formal``, reset-pulse proof, property ``in_flight``: proven, and the previous form of the error fails it.
   * - A3
     - fixed
     - The SLVT share of the final database was printed by ``make final-checks`` but never compared with the specification's 28%, so any share passed.
     - ``flow/scripts/report_placed.tcl`` fails above the limit, or without one.
     - ``make flow-tests``: a placed database with every cell moved to SLVT fails, and so does a run without a limit. ``make final-checks`` in run 12.
   * - A4
     - not changed
     - The ``clk`` end of the register crossing takes ``apb_reset_c`` and ``cross_hold_c`` as a synchronous reset while ``clk`` keeps running, so its flip-flops can see the assertion at different edges.
     - None. Every effect that outlives the reset is decided by one flip-flop, ``access`` for a register write or a STATUS clear and ``tbl_req`` for a table write, which has a full ``clk`` cycle to settle before its loads sample it, as ``core_in_reset`` has on ``pclk``. A settling stage in front of the ``clk`` end's reset delays that reset by one cycle, and the reset-pulse proof then finds a repeated access (``access``, ``acknowledge`` and ``in_flight`` fail).
     - ``make formal``, reset-pulse proof. Bench run ``reset_apb``.
   * - A5
     - fixed
     - First version of the change: the ``clk`` gates had a reset synchronizer of their own. A pulse at the limit of the cells' minimum pulse width could reach it and not ``u_reset_core``, so the gates closed while the logic behind them ran on, and a pixel, beat or record was lost or taken twice.
     - The gates use ``core_rst`` itself, so they close and open with the registers behind them.
     - Bench reset runs.
   * - A6
     - open
     - The handshake outputs fall a propagation delay after the pin: through the synchronizer's asynchronous clear, the ``core_rst`` or ``apb_reset`` tree and the gate. A fall that comes less than that delay and the port's output delay before an edge can still be seen as high by the partner at that edge.
     - The datasheet states the window (sections 5.1 and 5.2), with the delay measured in run 12. The path from the pin through the clear arc is not timed by the constraints or by sign-off. A fall 626 ps before an edge is inside the window of ``gyro_ready`` (369 ps delay and 465 ps output delay).
     - Timing session with the synchronizers' clear arcs enabled on run 12's database (run 12's record): 305 to 415 ps from ``rst_n``, 245 to 337 ps from ``presetn`` at SS.
   * - A7
     - fixed
     - The specification listed four synchronizers and only the interrupt and reset crossings.
     - Sections 2.1 and 2.2 list the reset hold's synchronizers and the gates.
     - None needed.
