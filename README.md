# hdr_engine

`hdr_engine` is the three-exposure HDR merge engine of an automotive
surround-camera SoC. It takes the long, medium and short exposures of a
3840 x 2160 Bayer sensor as 256-column stripes, removes rolling-shutter
distortion with a rotation homography for every exposure's row (from
integrated gyro rates), interpolates each exposure in its Bayer plane, and
merges the three into one 24-bit linear Bayer image. It is one flat block
on ASAP7 at 926 ps (1.08 GHz), with twelve fakeram_256x128 strip-buffer
banks (in place of the withdrawn 256x256 shape) and one fakeram7_128x64
pose track, on an L-shaped floorplan whose top-right quarter is left to the
tone mapper.

![Routed layout, run 7](runs/run7_final_routing.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the old-to-new bank map is `doc/bank_map.rst`, and
the review findings are in `doc/design_review.rst`.

## Status

The block is **not signed off**. Run 7 (`runs/run7_routed.rst`) is a
build from scratch to the GDS with `make final`: the RTL and synthesis of
commit 7f8de1b, the clock-tree scripts of commit 7004f4a, the supply grid
of commit 890108c (M9 offset computed from the rows) and the flow of
commit 442f21d (detailed routing ends after seven passes). A rebuild
from commit 442f21d at 12 threads repeats it. The full sign-off run on
run 7, in one call in both modes (`func`, `shift`) at SS, TT and FF, is
recorded in `runs/signoff.csv` and `runs/signoff_run7.txt`:

    signoff run signoff/hdr_engine.toml -D work=build/run7 -j 12 --record

The verdict is SIGNOFF OPEN: 23 checks pass, six are N/A (antenna: the
kit has no antenna rules; frozen, rebuilt, levels, faults: nothing of the
kind is listed; record: the figures were written, not compared), and
five are open and stand in
`signoff/pending`: `slack` (hold at FF -1.6 ps on 2 endpoints),
`clocks` (one clock pin at 78.1 ps), `electrical` (slew 321.3 ps at FF on
8 pins against 320), `routing` (28 violations) and `lvs` (2 shorts). A
first full run of the same database a few minutes earlier failed on
`electrical`, which was not yet in the pending list, and was repeated
with it listed; both runs gave the same figures
(`runs/run7_routed.rst`).

Figures below come from run 7 and its sign-off run unless a source says
otherwise. Bench, coverage, mutant and rtl figures come from that run, on the RTL
of commit 7f8de1b.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, OCV, 28 ps uncertainty | WNS >= 0 | +0.79 ps (func, SS; `u_pose_unit.pc[2]` to `u_multiplier0.b_q[6]`); shift +4.42 ns | run 7 sign-off | met |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | -1.6 ps at FF on 2 of 36,297 endpoints, func and shift (`u_strip_buffer_0.write_word[0]` to `u_bank_2.u_ram/ce_in`); +12.4 ps at SS | run 7 sign-off | open |
| Clock pin slew at TT | <= 60 ps | 78.1 ps on `u_stripe_writer.in_valid`, 1 of 17,247 pins | run 7 sign-off | open |
| Slew at every corner | <= 320 ps (SDC) | 321.3 ps at FF on 8 loads of one net (`net9498`, a BUFx10 driving 116 pins); 312.2 ps at SS | run 7 sign-off | open |
| Port registers' clock arrival | within 5% of the period of the mean | 21.3 ps (limit 46.3 ps), 1,089 port registers | run 7 sign-off | met |
| Sample latency | <= 6 cycles | 6 cycles, every alignment | run 7 sign-off (bench `align`) | met |
| Cycles per output pixel, 64-row band | <= 1.9 | 1.213 (14,911 / 12,288) | run 7 sign-off (bench `workload`) | met |
| Frame time, 20 stripes of 2160 rows | <= 16,000,000 cycles | 10,080,345 (from the band and a stripe start of 771 cycles) | run 7 sign-off (goal `frame_cycles`) | met |
| SLVT share of cells | <= 28% | 5.8% of 103,432 standard cells | run 7 (`make final-checks`) | met |
| Static IR drop per rail | <= 2% | VDD 1.209% (8.47 mV), VSS 1.155% (8.09 mV); 120.6 mW at TT on the workload | run 7 sign-off | met |
| fakeram7_256x256 anywhere | none | absent from macro list, netlists, DEF, database and GDS | run 7 (`make withdrawn-check`) | met |
| Utilization over the L | 52% (within 3 points) | 53.11% (32,814.4 um2 without fill over 61,790.2 um2) | run 7 (`make final-checks`) | met |
| Synthesized cells | 50,000 planned, 100,000 locked bound | 96,804 | run 7 sign-off (`size`) | within bound |
| Clock insertion and skew, all registers and SRAM clock pins (extracted) | reported | SS 365.3 to 439.5 ps, skew 74.2 ps; FF 209.0 to 263.2 ps, skew 54.2 ps | run 7 (`make final-checks`) | reported |
| Detailed routing | no violation | 28 (25 metal spacing, 2 shorts, 1 end-of-line keep-out), every one beside VSS or VDD | run 7 sign-off | open |
| LVS | clean | 2 signal-to-VSS shorts on M3; the rest passes | run 7 sign-off | open |
| DRC | no violation beyond a stock block's classes | 0 (the deck ran on 173 of 864 windows) | run 7 sign-off | met on the windows run |
| Scan shift, every chain of the final netlist | pass | 8 chains, 17,236 flip-flops, pass; a broken copy fails on chains 2 and 5 | run 7 (`make scan`) | met |
| Four-state run from reset | no control output unknown | 3,302 `clk` and 609 `pclk` edges, none unknown | `make xcheck`, RTL of 7f8de1b | met |
| Line and branch coverage | >= 90% | 99.49% (1,741 of 1,750) and 98.98% (774 of 782), no exclusion | run 7 sign-off | met |
| Mutants | 85% of 30, 70% of 20 | 96.7% and 95.0% | run 7 sign-off | met |

## Closed and open

Closed: specification, interface datasheet, bank map and review table
(findings R1 to R12 and the second review's cases S1 to S6); bit-exact
reference model with its own tests; full RTL of every unit; self-checking
testbench of twelve runs; four-state X check (passes on the RTL of commit
7f8de1b: 3,302 `clk` and 609 `pclk` edges, no unknown control output);
constraints for `func` and `shift`; macro list without the withdrawn
shape and its check on every final view; floorplan, macro and pin
placement, power grid (M9 offset from the rows) and scan flip-flop swap as
scripts; placement at 926 ps; scan stitching by location (eight chains,
no synchroniser first stage on them) and the scan shift check, which
passes every chain of run 7's final netlist and fails on a broken copy;
the clock-tree scripts and the project's skew and insertion report over
every register and SRAM clock pin; global routing without overflow;
detailed routing and the GDS from make; a full sign-off run recorded in
`runs/signoff.csv`; line and branch coverage; the freeze proposal below.

Open, from run 7's sign-off run (each stands in `signoff/pending` with
its figure): hold at FF (-1.6 ps on `ce_in` and -0.7 ps on `we_in` of
the SRAM of strip buffer 0, bank 2, against its 50 ps hold time);
clock pin slew at TT on one register (`u_stripe_writer.in_valid`,
78.1 ps); slew at FF on 8
loads of one high-fanout net (321.3 ps against 320 ps); 28 routing
violations, all between a signal and VSS or VDD, most beside the supply's
via stacks on M3, and the LVS short count (2) among them. The ECO round
(`make eco`, `flow/scripts/eco.tcl`) buffers slow clock pins and repairs
setup and hold on the routed database; it was tried on run 6 up to its
detailed route, which was stopped twice (memory, then the machine's
shutdown), so it has no routed result yet, and it has no slew repair for
the high-fanout net. Its router pass over the whole design needs about
34 GB, so it must run alone on the machine. The cause of the supply-side
routing violations has not been analysed beyond their locations. The
DRC deck ran on a sample of 173 of the die's 864 windows, as sign-off
draws them; the others were not run. Two mutants survive within the
bars, and both are held to be equivalent: bit 6 of a weight-table index
sum, which with 32 entries is a sample bit below the index, and the
`req_new` condition of the register crossing's write-data capture, whose
data is already stable. In run 7's sign-off the first is counted as
survived among the 30 drawn mutants (29 caught, two others proved
equivalent by sign-off) and the second among the 20 control mutants (19
caught); no better test was written for them.

Freeze proposal: RTL freeze at commit 7f8de1b, the RTL of runs 6 and 7,
and an outline from run 7's routed area without fill, 32,814.4 um2
(15,389.6 standard cells, 17,214.9 macros, 210.0 taps): at 52% the L is
63,104.6 um2, the 3:2 box three quarters of which is the L is
84,139.5 um2, so H = sqrt(84,139.5 / 1.5) = 236.8 um and W = 355.3 um
(run 7: 351.5 x 234.4 um at 53.11%).

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: model tests, `signoff run --only lock,design,bench`, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make bench` | Lock, design and bench checks |
| `make mutants` | Mutants |
| `make place` | Synthesis, floorplan and placement in `build/hdr_engine` |
| `make cts`, `make route`, `make final` | Clock tree, routing, and fill, final report and GDS (with the withdrawn-shape check on every view) |
| `make eco` | One ECO round on `FLOW_WORK`'s routed database into `ECO_WORK`: extraction in its own session, slow clock pins moved or buffered, setup then hold repair, legalisation of the new cells only, reroute of the changed nets, final report and GDS (needs about 34 GB) |
| `make grid-drop` | The flow's own drop analysis of a database's supply grid, as laid or laid again by the current `pdn.tcl`, for grid comparisons |
| `make pdn-relay` | Lays the supply grid again on a globally routed database into `RELAY_WORK` (vias only) |
| `make withdrawn-check` | The withdrawn-shape check on every final view |
| `make scan` | Scan shift through every chain of the final netlist, and the same on a broken copy that must fail |
| `make final-checks` | Floorplan targets and utilization over the L, Vt mix, and clock insertion delay and skew over every register and SRAM clock pin, on the final database |
| `make xcheck` | Four-state Icarus run from reset: no control output unknown |
| `make signoff` | Every sign-off check |

`build/` may be a link to a folder outside the checkout.
