.. ==========================================================================
.. synth_names.rst     Register names for the rtl check
.. ==========================================================================

====================================
Synthesis trials: register names
====================================

1. Cause
========

Sign-off's ``rtl`` check pairs the final netlist's registers with the
RTL's by name. On run 3's globally routed netlist it left 1,970 of 17,492
registers and 80 SRAM inputs unproved, and reported
``u_merge.u_divider.held_tag[0]`` as different. The divider keeps its
stage registers in unpacked arrays, which synthesis read as memories.
The memory passes widened the twelve stage words into three words of
four stages, so that the netlist had ``held_tag[0..2][0..7]`` where the
RTL has ``held_tag[0..11][0..1]``. The same name then held other bits,
which is the reported difference. The FIFO store, ``first_pending`` and
the registers downstream were unproved only through the divider.

The other groups without a partner were registers that synthesis merged
with an equal twin: the warp generators' frame constants (merged across
the three instances), ``scale_sample`` with ``scale_sum`` (32 table
entries), the strip buffers' ``write_valid`` (the 80 SRAM inputs), and a
few more. The check pairs those itself once the divider is fixed. The
warp generator also registered base-column bits that only ever hold 1
and have no reset. Synthesis removes them, and the check, which starts
unreset registers at 0, then found them different.

2. Fix
======

``flow/scripts/synth_names.tcl`` runs ``memory_collect`` and
``memory_map`` as the RTL is read (``SYNTH_CANONICALIZE_TCL``), so that
every array element becomes its own word of flip-flops under its RTL
name. The warp generator and stepper register only bits 11:5 of the
stripe base and of the last plane index and splice the constant low bits
in where the values are used (commit 7f8de1b). The bench passes on the
changed RTL with the same band, stripe start and latency figures.

3. Results
==========

Each trial synthesized the RTL, ran the floorplan stage (scan flip-flops
swapped, chains not stitched) and ran ``signoff run --only rtl`` on that
database. The first row is run 3's globally routed netlist, whose
synthesis is identical to a fresh one of the old RTL.

=============================  ================  ===========  ==========  ===========
Trial                          Registers open    SRAM inputs  Cells       Area um2
                                                 open
=============================  ================  ===========  ==========  ===========
Run 3, stock synthesis         1,970 of 17,492   80           97,252      30,095.8
Arrays mapped at read          102, 11 undecided 0            97,454      30,112.5
Arrays mapped, RTL change      0, 2 undecided    0            96,817      30,050.7
=============================  ================  ===========  ==========  ===========

The two undecided registers (``u_pose_unit.return_pc[3]`` and ``[5]``)
rest on the check's random runs, which found no difference. The 36 RTL
registers still without a partner are gain-multiplier sum bits that are
unused once the constant carry bits go, and no point depends on them.

4. Left open
============

No routed database uses this synthesis yet, so the check has not been
run on a final netlist with it. Run 5 was synthesized before the change,
and its ``rtl`` result is that of section 1. gatesim, equiv and mutants
have not yet been run on the new synthesis.
