.. ==========================================================================
.. integration.rst     Hard-macro datasheet of hdr_engine for integration
.. ==========================================================================

=======================================
HDR merge engine: integration datasheet
=======================================

1. Design
=========

``hdr_engine`` is delivered as one hard macro on ASAP7, flat inside, with
its own supply grid, clock trees, scan chains and thirteen SRAM macros.
The SoC holds four copies, one per camera. The ports, registers and reset
behaviour are given in the interface datasheet, and the clocking,
floorplan and budgets in the specification.

Every figure below names the run it comes from. This datasheet describes
release 1.2 (commit f9642a8), and run 13 is its build: one
``make signoff`` call from a clean checkout of that commit with an empty
work folder. It built the block from synthesis to GDS on the frozen
outline of section 2 and the grid of section 8, ran the ECO round, and
signed off the result. Sign-off ended SIGNOFF PASS with 28 checks passed
and 6 not applicable, and the project's scan, four-state, floorplan and
withdrawn-shape checks passed in the same call, so release 1.2 is signed
off on run 13's database.

Release 1.2 holds the reset hold of the register crossing in its RTL. The
crossings of the hold are constrained in the block's own SDC, which every
mode reads, so a top reads the mode's SDC as delivered and needs no
further constraint file.

Release 1.0 (commit d3ffa73) remains signed off on its own database,
built by run 10. Release 1.1 is not signed off and is replaced by
release 1.2. The following table compares the two signed-off releases on
their headline figures.

=============================  ===================  ===================
Figure                         Release 1.0, run 10  Release 1.2, run 13
=============================  ===================  ===================
Setup slack, SS                +10.9 ps             +7.1 ps
Hold slack, FF                 +3.2 ps              +1.4 ps
Chain 7 (``pclk``)             117 flip-flops       119 flip-flops
Flip-flops on chains           17,236               17,238
VSS static drop                1.821%               1.340%
=============================  ===================  ===================

The views are built by ``make views`` from the final database of a work
folder (section 12), and each view is read back by the tool that uses it.
Release 1.2's views were built from run 13's database after the ECO round.

2. Outline and keep-out
=======================

The block is the 3:2 box W x H with its top-right quarter removed. The
remaining L leaves the notch (x > W/2, y > H/2) to the tone mapper. The
outline was fixed at RTL freeze from run 7's routed area without fill
(32,814.4 um2) at 52% utilization over the L, and snapped to the row and
site grid. Run 13 fills 52.45% of the L (``make final-checks``). The
following table gives the outline's sizes, with the origin at the
south-west corner.

==============================  ==========================================
Item                            Value
==============================  ==========================================
Box W x H                       354.78 x 236.52 um
L area                          62,934.4 um2
Notch                           x 177.39 to 354.78 um, y 118.26 to
                                236.52 um
Run 7 outline (before freeze)   351.54 x 234.36 um, 53.11% over the L
==============================  ==========================================

The LEF declares no symmetry, so the macro is placed in R0, with the
notch facing the tone mapper. The top level must honour the following
keep-out:

* Over the L, the top places no cell and routes nothing on M1 to M7. The
  LEF obstructs these layers over the whole L, except for a pocket one
  spacing wide on either side of each signal pin, to the pin's depth, so
  that the pin is reached from outside along its own layer.
* Over the L, M9 carries the block's supply straps, and M8 the macro
  grids and the pads of the supply stacks. The LEF gives all of them as
  supply pin shapes (section 8). The top routes no signal on M8 or M9
  over the L.
* The notch is free on every layer. The block has no cell, wire, pin or
  supply shape inside it, so the tone mapper and its routing may use the
  whole notch.

The edges that carry pins (west, south and the notch floor) must stay
reachable on M4 and M5 from outside the L. The M9 supply straps end
9 nm beyond the south and north edges (run 13's LEF read-back), and the
top keeps that margin clear.

3. Pins
=======

The block has 310 signal pins. Each is 0.288 um deep from its edge and
0.024 um wide, and neighbouring pins are at least two routing tracks
(0.096 um) apart. Within each group the pins are spread evenly over the
span given, and a pin whose place lies on a supply strap moves to the
next free track, so the LEF holds each pin's exact place. The following
table lists the pins by side and layer, from run 13's pin placement.

===========  =====  ====================================  =====  ====================
Side         Layer  Pins                                  Count  Span (um)
===========  =====  ====================================  =====  ====================
West         M4     ``sin_valid``, ``sin_ready``,         67     y 86.0 to 150.5
                    ``sin_first``, ``sin_data[63:0]``
South        M5     ``clk``, ``rst_n``                    2      x 178.4 to 179.4
South        M5     ``dbg_*``                             31     x 181.4 to 212.3
South        M5     ``scan_en``, ``scan_in[7:0]``,        17     x 215.5 to 234.5
                    ``scan_out[7:0]``
South        M5     ``pclk``, ``presetn``, ``apb_*``      84     x 237.7 to 285.3
South        M5     ``gyro_valid``, ``gyro_ready``,       82     x 288.5 to 336.1
                    ``gyro_data[79:0]``
Notch floor  M5     ``mout_valid``, ``mout_ready``,       27     y 118.26,
                    ``mout_first``, ``mout_data[23:0]``          x 178.4 to 193.4
===========  =====  ====================================  =====  ====================

No signal pin lies on the north edge, the east edge or the notch wall.
``clk`` and ``pclk`` are marked as clock pins in the LEF.

4. Port timing budgets
======================

The block is signed off against the port budgets of the following table in
``func`` (run 13's sign-off constraints). Each delay counts from the mean
clock arrival at the block's registers, not from the clock pin, and the
ready signal of each interface takes the budget of its data. The input
delay is the time that the sender may take after that edge, and the output
delay the time that the receiver needs before the next one.

==========================  ========  ===========  ============
Interface                   Clock     Input delay  Output delay
==========================  ========  ===========  ============
``sin_*``                   ``clk``   415 ps       415 ps
``gyro_*``                  ``clk``   465 ps       465 ps
``mout_*``                  ``clk``   325 ps       325 ps
``dbg_*``                   ``clk``                463 ps
``scan_*[6:0]``, scan_en    ``clk``   463 ps       463 ps
``apb_*``, ``scan_*[7]``    ``pclk``  2.5 ns       2.5 ns
==========================  ========  ===========  ============

Every input is registered before any logic and every output comes from a
register, the handshake outputs through a gate with their domain's reset
(section 6), except ``mout_ready``, which moves the output register in the
cycle it arrives (interface datasheet, section 1.5). Minimum delays are
0 ps at every port. The block's sign-off drives each input from a
BUFx2_ASAP7_75t_R and loads each output with 10 fF, with 28 ps setup and
8 ps hold uncertainty and 5% OCV derates.

In ``shift`` both clocks run at 10 ns, and every port has 5 ns (half a
period) in either direction.

Seen from the clock pin, a budget moves by the block's mean insertion
delay at the corner (section 5). The Liberty models of section 12 give
the port timing from the clock pin with the insertion delay included,
and are the figures to use for top-level timing.

5. Clock entry
==============

``clk`` enters at the south pin near x = W/2, below the compute arm, and
``pclk`` in the APB group further east. Each clock has one tree, built
from its pin, with the clock gates and the thirteen SRAM clock pins as
sinks of the register tree. The following table gives the insertion
delay from the pin to the sinks of each tree, with extracted parasitics,
from the project's clock report on run 13's database after the ECO round.
Each range and skew covers every sink of the row.

========  ======  ========================================  ==================  ========
Clock     Corner  Sinks                                     Insertion delay     Skew
========  ======  ========================================  ==================  ========
``clk``   SS      17,126 registers and 13 SRAM clock pins   336.8 to 451.6 ps   114.8 ps
``clk``   FF      17,126 registers and 13 SRAM clock pins   196.5 to 273.9 ps   77.4 ps
``pclk``  SS      127 registers                             88.0 to 92.1 ps     4.1 ps
``pclk``  FF      127 registers                             48.8 to 52.8 ps     4.0 ps
========  ======  ========================================  ==================  ========

The earliest ``clk`` sink at SS is an SRAM clock pin, and the registers
alone arrive 344.3 to 451.6 ps. The registers on port paths see a
narrower spread. In run 13's sign-off their arrivals lie within 20.9 ps
of the mean at SS, 16.0 ps at TT and 13.7 ps at FF on ``clk``, against
46.3 ps (5% of the period), and within 2.1 ps on ``pclk``. The slowest
clock pin edge at TT is 32.4 ps against the 60 ps limit (run 13
sign-off). The thirteen SRAM clock pins arrive 336.8 to 404.4 ps at SS
and 199.1 to 241.7 ps at FF, and each lies within -5.7 to +22.8 ps of the
mean of the registers that launch into it at FF (run 13,
``make final-checks``). The Liberty models give the insertion delay as
minimum and maximum clock tree paths at each corner, for the top's clock
tree to balance against.

6. Resets
=========

``rst_n`` (core) and ``presetn`` (APB) are active low, asserted
asynchronously and released through a two-stage synchronizer in each
domain that uses them. Both ends of the register crossing are cleared by
either reset. The handshake outputs of each domain (``sin_ready``,
``gyro_ready``, ``mout_valid`` and the debug strobes for ``rst_n``;
``apb_pready``, ``apb_pslverr``, ``apb_prdata`` and ``apb_irq`` for
``presetn``) are gated low from the fall of the pin. The following table
gives the minimum assertion of each reset, which covers the slower
synchronizer and the longest pipeline that the reset must clear
(specification, section 2.2).

=============  =========================================  ================
Reset          Minimum low time                           At 926 ps / 5 ns
=============  =========================================  ================
``rst_n``      32 ``clk`` cycles and 6 ``pclk`` cycles    30 ns
``presetn``    6 ``pclk`` cycles and 32 ``clk`` cycles    30 ns
=============  =========================================  ================

Both clocks must run while a reset is held. At power-up both resets are
asserted together, and they may be released in either order. The core
domain takes APB accesses once BRIDGE.CORE_RESET has fallen, at most
3 ``pclk`` cycles after ``rst_n`` rises, and ``gyro_ready`` is first high
within 4 ``clk`` cycles. What each reset does alone is given in the
interface datasheet, section 5.

The reset pins carry no port budget. Each path from a reset pin to a
synchronizer is bounded by one period of the domain it enters (926 ps
into ``clk``, 5 ns into ``pclk``) and has no hold check, so the top may
assert and release the resets at any time.

7. Scan
=======

The block has full scan in eight chains, stitched by location and
reordered by clock-tree leaf. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. The following table gives the chains of run 13.

=======  ========  ==================================================
Chains   Clock     Length
=======  ========  ==================================================
0 to 6   ``clk``   2,445 or 2,446 flip-flops (four chains of 2,446)
7        ``pclk``  119 flip-flops
=======  ========  ==================================================

The flip-flops on the chains are SDFH cells, whose scan path runs
through the inverting output, so a chain of odd length returns its data
inverted. The chain order is delivered with the views (section 12).

Shift is mode ``shift``: ``scan_en`` = 1, which selects every scan input
and opens every clock gate, with ``clk`` and ``pclk`` at 10 ns (100 MHz).
``scan_en`` changes only between shift and capture, at least ten ``clk``
and two ``pclk`` periods ahead of the next active edge. At-speed capture
is timed in ``func``.

The reset synchronizers are not scan cells and are not on the chains.
The first stages of the other five synchronizers are scan cells and are
left off the chains: the request and acknowledge synchronizers of the
register crossing, the interrupt synchronizer and the two synchronizers
of the reset hold. Of run 13's 17,243 scan flip-flops, 17,238 are
therefore on chains.

In run 13's sign-off, shift setup is met at every corner with at least
4.43 ns of slack, and shift hold with +11.1 ps at SS, +5.1 ps at TT and
+1.4 ps at FF. The project's scan shift simulation passes all eight
chains of run 13's final netlist (``make scan``).

8. Supplies and power
=====================

The block has one supply pair, VDD and VSS (0.63, 0.70 and 0.77 V at SS,
TT and FF), and no level shifting. The following table gives the grid as
run 13 laid it. Each VDD strap has its VSS strap beside it, and each pair
repeats at the pitch.

========  ==========  ===============  ===========  ==========================
Layer     Direction   Width            Pitch        Use
========  ==========  ===============  ===========  ==========================
M1, M2    horizontal  0.018 um         0.54 um      followpin rails of every
                                                    row
M9        vertical    0.4 um           10.8 um      straps across the L, the
                                                    block's supply pins, each
                                                    joined to the rails below
                                                    it by a via stack two
                                                    cuts wide
M5, M8    per macro   0.12 and 0.4 um  2.16 and     macro grids joining the
                                       5.4 um       SRAMs' M4 supply stripes
                                                    to M9
========  ==========  ===============  ===========  ==========================

The VDD and VSS straps of a pair are 0.4 um apart. The M9 offset is
chosen from the row ends so that no rail ends far from a stack of its
own net, so the strap positions are those of the delivered LEF. The M9
straps run from the south edge to the north edge, or to the notch floor
under the notch. The LEF gives every VDD and VSS shape on M8 and M9 as a
pin shape, among them the stacks' M8 pads under the straps, and the top
feeds the block at the M9 straps. Their pitch of 10.8 um is kept so that
a top-level mesh of the same pitch continues over the block.

Power at TT on the sustained workload is 120.6 mW (run 13 sign-off).

9. Static IR drop
=================

The block's static drop at TT on the workload, with every M9 pin taken as
an ideal source, is 0.910% on VDD (6.4 mV) and 1.340% on VSS (9.4 mV),
against 2% per rail (run 13 sign-off). The VSS figure leaves 0.66 points
of the block's share. The 2% is the block's own share. The drops of the
levels of a hierarchy add, so the drop from the SoC's bumps to the block's
M9 pins belongs to the top level, which must budget it separately and keep
the sum within the SoC's limit.

10. Macros
==========

The block contains the macros of the following table. The 256x256 shape
that the memory release withdrew is absent from the macro list, the
netlists, the database and the GDS (run 13, ``make withdrawn-check``).

==================  =====  ===============  =========================================
Macro               Count  Size             Instances
==================  =====  ===============  =========================================
fakeram_256x128     12     16.72 x 84 um    ``u_strip_buffer_e.u_bank_b.u_ram``,
                                            e = 0 to 2, b = 0 to 3
fakeram7_128x64     1      16.72 x 21.6 um  ``u_pose_unit.u_track.u_ram``
==================  =====  ===============  =========================================

The bank map gives the old-to-new map of the strip-buffer banks. The kit
ships no layout for these memories, so the block's GDS references each
one by its cell name as an empty cell, and chip assembly must merge the
memory layouts.

11. Estimates
=============

The kit's SRAM views are typical only, and the Liberty models of every
corner hold the same typical view. The following figures rest on them
and are estimates:

* Every timing figure of a path that starts or ends at an SRAM, which
  sign-off derates by 10% at every corner. Among them are the setup
  slack at SS, the hold slack at the SRAM inputs, and the port timing
  wherever an SRAM lies on the path.
* The macros' power, taken as 3.5 mW per fakeram_256x128 and 1 mW for
  the fakeram7_128x64, and with it the total power and the IR drop.
* The SRAM clock pins' share of the insertion delay, which rests on the
  25 fF clock pin capacitance of the typical view.

12. Views
=========

``make views`` builds the views of the following table from the final
(post-ECO) routed database of ``VIEWS_WORK``, by default the ECO round's
work folder, into ``build/views``. Parasitics are extracted from the
routed database, and the target fails if it cannot extract them.

=================================  ========================================
File                               Contents
=================================  ========================================
``hdr_engine.gds``                 The flow's merged GDS
``hdr_engine.lef``                 Abstract with size, pins, M1 to M7
                                   obstructions over the L and supply pins
                                   on M8 and M9
``hdr_engine_CORNER.lib``          Late Liberty model of ``func`` at SS,
                                   TT and FF, for setup
``hdr_engine_CORNER_early.lib``    Early Liberty model of ``func`` at SS,
                                   TT and FF, for hold
``hdr_engine.v``                   Logical netlist
``hdr_engine_lvs.v``               Netlist with physical cells and supplies
``hdr_engine_CORNER.spef``         Extracted parasitics for SS, TT and FF
``hdr_engine_MODE.sdc``            Constraints of ``func`` and ``shift``
``scan_chains.txt``                Scan chain order
=================================  ========================================

The kit has one set of extraction rules, so the three SPEF files hold the
same parasitics. The SDC files are the block's own constraints as its
sign-off reads them, written out with their clocks, uncertainty, derates,
drivers, loads, exceptions and budgets. Times are in ps and loads in fF.
Each budget names the register clock pin nearest the mean arrival at SS
as its reference pin, so the files serve to time the block from its
netlist and SPEF.

Each Liberty model is written in a session that holds its corner alone,
from the block's constraints without driving cells, because a driving
cell on the clock port would be counted into every arc. The models carry
no OCV derate and no uncertainty, and the top applies its own.

A top times setup against the late model of a corner and hold against
the early model of the same corner. In OpenSTA, for example, a session
of the SS corner reads ``read_liberty -max hdr_engine_SS.lib`` and
``read_liberty -min hdr_engine_SS_early.lib``, and the FF session does
the same with the FF files. The two files differ only in their
clock-to-output arcs. The setup and hold arcs of the inputs and the
minimum and maximum clock tree paths are the same in both, and the
inputs' hold arcs are right for hold, because OpenSTA takes each input's
hold margin from its early analysis.

OpenSTA's ``write_timing_model`` has no early analysis, and each of its
clock-to-output arcs holds the latest arrival of its edge. The earliest
arrival at an output comes sooner, because the early analysis takes the
low end of each pin's capacitance range in the kit's Liberty, in the clock
tree as well as on the data path. At an output gated by its domain's reset
(section 6), the latest and earliest arrival can also come from different
registers, the reset synchronizer and the output register. The early model
is therefore derived from the late one. In the same session, the earliest
and latest arrival of each edge at every output are measured without loads
or derates, as ``write_timing_model`` times the block, and each
clock-to-output table of the late model is moved by their difference.
Output transitions are kept from the late model. At the outputs, the early
and late transitions differ by at most 1.30 ps at SS, 0.58 ps at TT and
0.52 ps at FF (run 13's views).

Before the views are accepted, both models of each corner are timed in
OpenSTA against the netlist with its SPEF at the same corner, with every
port at zero delay against its clock and no derate. The worst setup and
hold slack of every input must agree within 1 ps in both models, and so
must the latest arrival at every output in the late model and the
earliest arrival in the early model. The two sides see the same paths
with the same parasitics, so they differ only by the Liberty file's
rounding. On run 13's views a model of the wrong corner is off by 97.9
to 268.9 ps, and a late model taken for the early one by up to
177.9 ps.

The following table gives the earliest arrival at ``apb_prdata[19]``
from the ``pclk`` pin in the netlist and in each model, on views built
from run 13's database after the ECO round. ``apb_prdata[19]`` is the
output at which the late model is furthest from the netlist's earliest
arrival, at every corner. Over all 99 timed outputs, the early models
agree with the netlist within 0.001 ps.

======  ============  ============  =============
Corner  Netlist       Late model    Early model
======  ============  ============  =============
SS      174.68 ps     352.56 ps     174.68 ps
TT      124.67 ps     250.96 ps     124.67 ps
FF      95.76 ps      192.95 ps     95.76 ps
======  ============  ============  =============
