.. ==========================================================================
.. run7_routed.rst     Run 7: full build, GDS and the full sign-off run
.. ==========================================================================

============================================
Run 7: full build, GDS and the full sign-off
============================================

1. Run
======

Run 7 is a build from scratch, on 12 threads, of the RTL and synthesis of
commit 7f8de1b, the clock-tree scripts of commit 7004f4a and the supply
grid of commit 890108c, whose M9 offset is computed from the rows
(``pdn: M9 offset 1.080 um, longest rail end beyond a stack 8.80 um, 7
row extents`` in ``2_4_floorplan_pdn.log``; run 6 used 5.4 um)::

   make final FLOW_WORK=$PWD/build/run7 FLOW_THREADS=12

Stage times (ORFS logs): synthesis 3 min 37 s, floorplan with the grid
2 min, global placement with scan stitching 23 min, resizing and detailed
placement 5 min 34 s, clock tree 6 min 55 s, global routing with repair
11 min 14 s.

Scan stitching made eight chains, seven on ``clk`` of 2,445 or 2,446
flip-flops and one on ``pclk`` of 117, and kept three synchroniser first stages off
them. Hold repair after the tree inserted 4,866 buffers (hold +10.0 ps,
the margin, at both corners), and after global routing another 281.
Global routing had no overflow on any layer (M2 29.4%, M3 26.2%, M4 14.2%
of their resources), 742,866 um of wire, and setup after its repair at
+0.01 ps at SS.

1.1 First detailed route: out of memory
---------------------------------------

The first detailed route ran with ``DETAILED_ROUTE_END_ITERATION = 7``:

=====  ==================  ==========  ===========
Pass   Kind                Violations  Peak memory
=====  ==================  ==========  ===========
0      optimization        29,404      34.2 GB
1      optimization        4,288       36.2 GB
2      optimization        3,554       36.2 GB
3      optimization        206         36.2 GB
4      optimization        41          36.2 GB
5      guides tiles        28          36.2 GB
6      guides tiles        28          36.2 GB
7      stubborn tiles      (killed)    49.0 GB
=====  ==================  ==========  ===========

The tool's last lines::

   [INFO DRT-0195] Start 7th stubborn tiles iteration.
       Completing 60% with 28 violations.
       elapsed time = 00:03:22, memory = 41745.03 (MB).
   Command terminated by signal 9
   Elapsed time: 1:11:20[h:]min:sec. CPU time: user 37197.81 sys 1436.56 (902%). Peak memory: 49015260KB.

Diagnosis: the router counts passes from 0 and runs the end pass too, so
an end of 7 is eight passes. The flow's setting was meant to stop after
seven, as its comment says (run 6's record lists seven passes, ending at
12 violations; its log was lost with the build cache, so why it entered
no eighth pass is not known). The stubborn-tile pass, which routes
larger windows per thread, needed more than the machine's 47 GB at 12
threads. Fix (commit 442f21d): ``DETAILED_ROUTE_END_ITERATION = 6``.
At a fixed thread count the router repeats exactly, so the second route
was expected to end on pass 6's 28 violations.

1.2 Second detailed route
-------------------------

The same command, restarted from the saved global-route database with
the flow of commit 442f21d, routed in 1 h 07 min (peak 36.9 GB) and
repeated the first route's passes 0 to 6 exactly (29,404, 4,288, 3,554,
206, 41, 28, 28 violations). Fill, the final report (7 min 6 s), the GDS
and the withdrawn-shape check followed. A rebuild from commit 442f21d at
12 threads gives the same database.

The 28 violations (``5_route_drc.rpt``) are 25 metal spacing (23 on M3,
2 on M5), 2 shorts and 1 end-of-line keep-out on M3, and every one of
them is between a signal and VSS or VDD. Most lie beside the supply's via
stacks on M3 (x = 119.95, 206.2, 217.2, 249.5, 281.7, 303.5, 314.2 um),
and two at the south pins (``apb_paddr[2]``, ``gyro_data[52]``, at
y = 0.24 um). The shorts::

   violation type: Short
     srcs: net:_076412_ net:VSS
     bbox = (206.3880, 28.6030) - (206.4060, 28.6370) on Layer M3
   violation type: Short
     srcs: net:_024491_ net:VSS
     bbox = (281.9520, 17.8030) - (281.9700, 17.8370) on Layer M3

The routed picture is ``run7_final_routing.png`` (the flow's final
report; the crosses are the violations).

2. Results
==========

Figures of the flow's final report (``6_finish.rpt``, OpenRCX parasitics,
both corners in one session) and of the project's own checks of the final
database (``make withdrawn-check``, ``make final-checks FLOW_THREADS=2``,
``make scan``), all on run 7.

=====================================  ===================================
Figure                                 Run 7
=====================================  ===================================
Detailed-route violations              28 (25 metal spacing, 2 shorts,
                                       1 end-of-line keep-out)
Setup, worst slack (flow, SS)          +0.79 ps, no failing endpoint
                                       (``clk`` minimum period 925.21 ps)
Hold, worst slack (flow, FF)           -5.71 ps, 7 endpoints
                                       (``u_strip_buffer_0.write_slot[1]``
                                       to ``u_bank_2.u_ram``, SRAM hold
                                       time 50 ps)
Slew, capacitance, fanout (flow)       no violation
Clock-pin slew above 45 ps at TT       12 pins, worst 78.1 ps on
(probe, flow SPEF)                     ``u_stripe_writer.in_valid``; the
                                       rest 50.7 to 56.0 ps
Standard cells                         103,432 placed, 7,200 taps and end
                                       caps, 180,868 fill, 13 macros
Flip-flops on scan chains              17,236 in 8 chains, 3 synchroniser
                                       first stages off them
SLVT share                             5.8% of standard cells
Area without fill                      32,814.4 um2 (15,389.6 cells,
                                       17,214.9 macros, 210.0 taps)
Utilization over the L (61,790 um2)    53.11%
Floorplan check                        pass (channels 25.13 um, tap
                                       reach 12.5 um, 310 pins, signals
                                       to M7, 13 macros in orientation)
Withdrawn shape in any view            absent (macro list, both netlists,
                                       DEF, database, GDS)
Scan shift, final netlist              pass on all 8 chains (12,934 shift
                                       cycles); the broken copy fails on
                                       chains 2 and 5
Clock insertion at SS (extracted)      365.3 to 439.5 ps over 17,124
                                       registers, skew 74.2 ps; the same
                                       with the 13 SRAM clock pins
Clock insertion at FF (extracted)      209.0 to 263.2 ps, skew 54.2 ps
``pclk`` at SS and FF                  skew 3.0 and 2.7 ps (123 registers)
=====================================  ===================================

The clock report (``flow/scripts/report_clock_tree.tcl``, one corner a
session) splits the SS figure into the root tree (8,798 registers,
36.8 ps), the gated registers (8,326, 73.5 ps; their mean 10.2 ps after
the ungated mean) and the SRAMs (mean 0.5 ps before the registers'
mean, 30.7 ps among themselves). Run 6's SS skew was 61.9 ps; the gated
branches' spread grew from 51.9 to 73.5 ps with the new placement.

The clock-pin slew line comes from a probe (TT libraries, the flow's
SPEF, every ``CLK`` pin), run once to set the pending rows before the
sign-off run; sign-off's ``clocks`` check is the judgement. The setup and
hold lines of ``final_cells.rpt`` use placement parasitics and are not
quoted.

3. Sign-off
===========

The full sign-off run on run 7, in one call, both modes (``func``,
``shift``) at SS, TT and FF, with parasitics extracted by sign-off::

   signoff run signoff/hdr_engine.toml -D work=build/run7 -j 12 --record --out build/so7_full2

Its console output is ``signoff_run7.txt`` and its figures
``signoff.csv``. Verdict: SIGNOFF OPEN, 23 checks passed, 5 open (each
in ``signoff/pending``), 6 not applicable; it took 22 min.

A first run of the same command a few minutes earlier (``-j 10``, output
folder ``build/so7_full``) gave SIGNOFF FAIL on ``electrical``, which had
not been listed: the flow's final report had shown no slew violation, and
sign-off's FF view reads 8 pins above the SDC's 320 ps. The row was
added and the run repeated unchanged; its figures equal the first run's.

==============  =======  ==============================================
Check           Verdict  Figure or first failing line
==============  =======  ==============================================
lock            PASS     2 of 2 items pass
design          PASS     14 of 14 items pass
bench           PASS     16 of 16 items pass
coverage        PASS     3 of 3 items pass
mutants         PASS     2 of 2 items pass
gatesim         PASS     24 of 24 items pass
size            PASS     2 of 2 items pass
equiv           PASS     6 of 6 items pass
rtl             PASS     7 of 7 items pass
structure       PASS     7 of 7 items pass
crossings       PASS     7 of 7 items pass
frozen          N/A      the configuration freezes nothing
placement       PASS     4 of 4 items pass
macros          PASS     11 of 11 items pass
grid            PASS     7 of 7 items pass
routing         OPEN     4 of 9 items pass; open:
                         rules/Lef58EolKeepOut/M3,
                         rules/Metal_Spacing/M3,
                         rules/Metal_Spacing/M5, rules/Short/M3, shorts
antenna         N/A      the kit has no antenna rules
power           PASS     4 of 4 items pass
ir              PASS     2 of 2 items pass
drc             PASS     3 of 3 items pass
lvs             OPEN     6 of 7 items pass; open: shorts
corners         PASS     11 of 11 items pass
parasitics      PASS     3 of 3 items pass
slack           OPEN     40 of 42 items pass; open: hold/func/FF,
                         hold/shift/FF
clocks          OPEN     14 of 16 items pass; open: slew/func/TT,
                         slew/shift/TT
electrical      OPEN     11 of 13 items pass; open: slew/func/FF,
                         slew/shift/FF
sdc             PASS     21 of 21 items pass
constrained     PASS     19 of 19 items pass
exceptions      PASS     3 of 3 items pass
rebuilt         N/A      no [[rebuilt]] view is listed
levels          N/A      no macro is a hardened block with a gds and no
                         netlist
goals           PASS     3 of 3 items pass
faults          N/A      no [[fault]] is listed for this run
record          N/A      20 figures were written to runs/signoff.csv,
                         not compared
==============  =======  ==============================================

The open items, as sign-off prints them:

- ``slack``: ``hold/func/FF: -0.001602 ns (at least 0),
  u_strip_buffer_0.write_word[0]$_DFF_P_/QN to
  u_strip_buffer_0.u_bank_2.u_ram/ce_in; 2 of 36297 endpoints miss``, the
  same in ``shift``. Setup at SS is +0.79 ps (``u_pose_unit.pc[2]`` to
  ``u_multiplier0.b_q[6]``), hold at SS +12.4 ps and at TT +8.9 ps.
  The second endpoint is ``we_in`` of the same SRAM (-0.7 ps). In the
  path report (``timing/func/FF/hold.rpt``) the launching register,
  behind the strip buffer's write gate, is clocked at 206.7 ps and the
  SRAM at 266.5 ps, through a chain of five BUFx12 macro-branch buffers
  whose last drives 31.2 fF and gives the SRAM clock pin a 76.9 ps edge;
  the SRAM's 50 ps hold time then takes the rest. Not yet acted on.
- ``clocks``: ``slew/func/TT: 78.118 ps (at most 60),
  u_stripe_writer.in_valid$_DFF_P_/CLK; 1 of 17247 pins over``. Port
  registers' arrivals are within 21.3 ps of the mean (limit 46.3 ps).
  From the database: the register stands at x = 26.9 um, beside the
  stripe input pins, and the tree hangs it on ``clknet_6_17__leaf_clk_regs``,
  a net of level 6 whose driver (``clkbuf_6_17__f_clk_regs``) stands at
  x = 149.8 um and whose other seven loads are leaf buffers at 155 to
  174 um: a lone far sink on a trunk net, about 123 um of wire at one
  BUFx12. Not yet acted on in the tree scripts; the ECO round's clock-pin
  step is written for this case.
- ``electrical``: ``slew/func/FF: 8 pins over; worst _108239_/A 0.3213 ns
  (at most 0.32)``. All 8 are loads of ``net9498``, driven by
  ``place9499`` (BUFx10) with 116 pins, the read-data select of strip
  buffer 1, bank 2. The same pins read 312.2 ps at SS and 308.7 ps at TT.
- ``routing``: the 28 violations of section 1.2.
- ``lvs``: ``shorts: 2 shorts: VSS to _076412_ on M3 at 206.397 28.620
  um, VSS to _024491_ on M3 at 281.961 17.820 um``. The other six items
  pass.

The ``drc`` deck ran on 173 of the die's 864 windows, which sign-off
draws at random; it found no violation in a judged rule (103,758 markers
in 22 rules that stock blocks also break are not judged). The other
windows were not run. ``ir`` reads VDD 1.209% and VSS 1.155%
(``grid_offset.rst``); ``power`` 120.6 mW at TT on the workload (macros
82.5 mW, clock 15.3 mW, leakage 1.8 mW). ``rtl`` proves 17,952 of 17,954
registers equal to the RTL and finds no difference in 64 random runs of
20,000 cycles; ``equiv`` proves all 17,247 registers of the final
netlist equal to the synthesised one, with ``scan_en`` = 0.

4. Freeze proposal
==================

The area without fill is 32,814.4 um2. At 52% over the L it needs an L
of 63,104.6 um2. The L is three quarters of a W x H rectangle with
W = 1.5 H, so W x H = 84,139.5 um2, H = sqrt(84,139.5 / 1.5) = 236.8 um
and W = 355.3 um (run 7 used 351.5 x 234.4 um at 53.11%). RTL freeze is
proposed at commit 7f8de1b, the RTL of runs 6 and 7; no report of this
pass asks for an RTL change.
