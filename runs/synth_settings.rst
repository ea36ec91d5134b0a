.. ==========================================================================
.. synth_settings.rst     Synthesis trial of the platform's ABC settings
.. ==========================================================================

==============================================
Synthesis trial: ABC passes and the adder map
==============================================

1. Settings
===========

``flow/config.mk`` sets three synthesis variables away from the values
that the ASAP7 platform and the flow would give. The following table
states what each one does in the flow's synthesis scripts
(``scripts/synth.tcl`` and ``scripts/synth_preamble.tcl`` of ORFS, Yosys
0.69).

==================  ==========  =====================  ==================================
Variable            config.mk   Platform value         Effect in the flow
==================  ==========  =====================  ==================================
``SYNTH_ARGS``      ``-noabc``  empty                  Passed to both ``synth`` calls.
                                                       ``-noabc`` drops the generic
                                                       ``abc`` and ``opt -fast`` at the
                                                       end of the ``fine`` step, which
                                                       restructure the logic into
                                                       Yosys's own gates before any
                                                       Liberty cell is used.
``ADDER_MAP_FILE``  empty       ``cells_adders_L.v``   With a file, ``extract_fa`` finds
                                (``yoSys/`` of the     full and half adders in the gate
                                platform, primary Vt)  netlist and ``techmap`` turns them
                                                       into FAx1 and HAxp5 cells before
                                                       flip-flops are mapped. Empty
                                                       skips the step.
``ABC_AREA``        0           0 (flow default; the   0 selects ``abc_speed.script``,
                                platform sets none)    1 selects ``abc_area.script``.
==================  ==========  =====================  ==================================

The flow's own ABC call maps the netlist to Liberty cells in either case,
so synthesis never runs without ABC. Run 1's record says that it does,
but only the generic pass is dropped. With ``ABC_AREA`` = 0 that call is
``abc -script abc_speed.script`` with every Liberty file and a delay
target of ``-D 926``. The speed script runs ``&dch`` and ``&nf`` and then
five rounds of ``&syn2``, ``&if -g -K 6``, ``&synch2`` and ``&nf``, with
buffering and gate sizing at the end. The area script runs ``strash``,
``dch`` and ``map -B 0.9`` with the same buffering and sizing. Because
``ABC_AREA`` = 0 is also the flow's default, that line of ``config.mk``
changes nothing.

Both runs add ``platforms/common/lcu_kogge_stone.v`` through
``-extra-map``, because ``SYNTH_OPERATIONS_ARGS`` is unset, so Yosys
builds carry chains as Kogge-Stone prefix logic. The adder map places
HAxp5 directly, although ``*xp*_ASAP7*`` in ``DONT_USE_CELLS`` bars it
elsewhere. FAx1 and HAxp5 are the kit's only adder cells, so repair can
change only their Vt.

2. Run
======

The frozen RTL (commit 7f8de1b) was synthesized and placed with the
flow files of commit 04cfbbd and the three variables at the platform's
values, in ``build/synth_trial``. Its configuration includes
``flow/config.mk`` and then removes the three assignments, so that the
platform's and the flow's ``?=`` defaults apply:

.. code-block:: make

   include /work/main/flow/config.mk
   undefine SYNTH_ARGS
   undefine ADDER_MAP_FILE
   undefine ABC_AREA

The macro list and the outline were written as ``flow/flow.mk`` writes
them, and the flow was called on 3 threads for ``synth``, then in the
same way for ``floorplan`` and ``place``:

.. code-block:: text

   make -f /opt/orfs/flow/Makefile DESIGN_CONFIG=build/synth_trial/config.mk \
       NUM_CORES=3 WORK_HOME=build/synth_trial synth

``flow/scripts/outline.py`` gave the frozen outline of 354.78 x 236.52 um
(``DIE_AREA = 0 0 354.780 236.520``), as it did for run 8. The Yosys log
of the trial shows the generic pass, the adder map and the speed script:

.. code-block:: text

   Using ABC speed script.
   4.6. Executing ABC pass (technology mapping using ABC).
   6. Executing EXTRACT_FA pass (find and extract full/half adders).
   7.1. Executing Verilog-2005 frontend: /opt/orfs/flow/platforms/asap7/yoSys/cells_adders_L.v
   14. Executing ABC pass (technology mapping using ABC).

The reference is run 8, a build from scratch with the same flow files
and today's settings, placed on 10 threads. Its Yosys log has ``Using ABC
speed script.`` and one ABC pass (``10. Executing ABC pass``), and no
adder extraction. Its resizing and detailed placement were repeated once
with the fanout limit of 40 applied by a hook script in place of the SDC,
and gave the same figures both times.

3. Results
==========

The following table compares the two at detailed placement
(``3_place.odb``). Timing is from ``flow/scripts/report_placed.tcl`` with
the ``func`` constraints, at SS with 5% OCV and ideal clocks, and hold at
FF. Cells and area count standard cells without taps and end caps.

=======================================  ================  ================
Figure                                   Today's settings  Platform
                                         (run 8)           settings (trial)
=======================================  ================  ================
Synthesized cells                        96,817            91,619
Synthesized standard-cell area (um2)     12,835.8          11,527.2
FAx1 and HAxp5 after synthesis           0                 5,031 and 4,587
Placed standard cells                    95,108            91,356
Standard-cell area at placement (um2)    14,399.6          13,189.6
SLVT share                               5.9%              7.5%
Setup WNS at SS (ps)                     0.0               -380.0
Setup TNS at SS (ns)                     0.00              -40.43
Failing setup endpoints                  0                 573
Hold WNS at FF before the tree (ps)      -8.6              -8.5
=======================================  ================  ================

The flow's own placement reports give the same picture:

.. code-block:: text

   run 8   worst slack max 13.96      clk period_min = 912.04 fmax = 1096.45
   trial   worst slack max -380.00    clk period_min = 1306.00 fmax = 765.70

Every unit with a wide add misses setup in the trial:

.. code-block:: text

   setup slow WNS   -380.0 ps  TNS   -40432.6 ps  573 failing endpoints
         u_pose_unit          -380.0 ps    240 endpoints
         top                  -225.9 ps      6 endpoints
         u_warp_gen_0         -167.8 ps     66 endpoints
         u_warp_gen_1         -147.6 ps     61 endpoints
         u_merge              -136.3 ps     42 endpoints
         u_warp_gen_2         -127.9 ps     67 endpoints
         u_bilinear_2         -107.8 ps     25 endpoints
         u_bilinear_1          -95.5 ps     31 endpoints
         u_bilinear_0          -94.0 ps     19 endpoints
         u_recip_unit          -58.9 ps     16 endpoints

4. Cause
========

The worst path of the trial, ``u_pose_unit.u_multiplier1.pair_sum[3]``
to ``product[23]``, holds three FAx1 and then 20 HAxp5 half adders in
series, each followed by an inverter for its inverted carry, and arrives
at 1,249.2 ps against 869.2 ps required. The adder map fixes every
extracted adder as a cell before the final ABC call, so ABC cannot
restructure the carry logic that runs through them, and repair can only
move them to SLVT. With the empty map those adds remain plain logic,
which the speed script maps against the 926 ps target. The trial's
smaller area comes from the adder cells and the generic pass together,
whose shares were not measured apart.

Today's settings are better on timing and the platform's settings on
size (3.9% fewer cells and 8.4% less standard-cell area at placement),
so the platform's settings are not better on both. At 926 ps they miss
setup at placement by 380 ps, where today's settings meet it. That is
the reason that ``config.mk`` does not yet state for ``-noabc`` and the
empty adder map. ``ABC_AREA`` = 0 repeats the default.

5. Not run
==========

The three variables were changed together, so the shares of the generic
ABC pass and of the adder map were not measured apart, and
``ABC_AREA`` = 1 was not tried. The trial stops at detailed placement:
no clock tree, routing or sign-off, no ``signoff run --early``, none of
the project's placed-design checks, and no equivalence or bench run on
its netlist. Run 8 was placed on 10 threads and the trial on 3.

A first attempt stopped in the grid step on an incomplete version of the
pin script (``can't read "::supply_boxes": no such variable``), and the
trial was run again from synthesis with the complete one.
