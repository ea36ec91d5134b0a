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

![Routed layout, run 5](runs/run5_final_routing.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the old-to-new bank map is `doc/bank_map.rst`, and
the review findings are in `doc/design_review.rst`.

## Status

The block is **not signed off**. Run 5 is the first routed run and the
first GDS (`runs/run5_routed.rst`): the RTL of commit 6e82452, the
placement of run 3 and the clock tree of commit 31fc166, with the supply
grid laid again by commit 380cec1, routed and streamed with the flow of
commit 724e39a. Detailed routing stopped after seven passes with 18
violations. Its sign-off was run group by group at this landing. The
logic, placement, macros, grid, antenna, timing-constraint, gatesim,
power, DRC and scan checks pass. Setup is met at sign-off. Hold at FF
misses by 4.2 ps on 3 of 36,297 endpoints (scan shift paths), two clock
pins exceed the 60 ps slew limit at TT (90.6 ps), the VSS drop is 2.015%
against 2%, routing keeps 18 violations with the LVS short among them,
and the `rtl` check fails on run 5's older synthesis. No full run in one
call has been made, so there is no `runs/signoff.csv` yet
(`signoff/pending` lists each open check).

Commits 7f8de1b and 7004f4a change synthesis (register names for the
`rtl` check, with a small warp generator RTL change) and the clock tree
(gate balance, SRAM branches, scan order by leaf). Run 5 uses neither.
Run 6 builds both from scratch and had reached global routing at this
landing. Figures below come from run 5 unless a source says otherwise.
Bench and mutant figures come from commit d587b78 and coverage from
95cb441, on the RTL before commit 7f8de1b.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, OCV, 28 ps uncertainty | WNS >= 0 | met at sign-off; +11.13 ps in flow timing | run 5 | met |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | -4.2 ps at FF on 3 of 36,297 endpoints (sign-off, func and shift) | run 5 | open |
| Sample latency | <= 6 cycles | 6 cycles, every alignment | bench `align`, d587b78 | met |
| Cycles per output pixel, 64-row band | <= 1.9 | 1.213 (14,911 / 12,288) | bench `workload`, d587b78 | met |
| Frame time, 20 stripes of 2160 rows | <= 16,000,000 cycles | 10,080,345 (from the band and a stripe start of 771 cycles) | bench `workload`, d587b78 | met |
| SLVT share of cells | <= 28% | 5.5% (6,274 of 113,084 logic cells) | run 5 | met |
| Static IR drop per rail | <= 2% | VSS 2.015% (14.1 mV), VDD within; 120.44 mW | run 5 sign-off | open |
| fakeram7_256x256 anywhere | none | absent from macro list, netlists, DEF, database and GDS | run 5 | met |
| Utilization over the L | 52% (within 3 points) | 54.27% (33,534.2 um2 without fill over 61,790 um2) | run 5 | met |
| Synthesized cells | 50,000 planned, 100,000 locked bound | 97,252; 96,817 with commit 7f8de1b | run 3, synthesis trials | within bound |
| Clock skew over registers (SS, placement parasitics) | | 153.6 ps in run 5's tree; 74.5 ps with commit 7004f4a | runs 4, tree trials | open |
| Detailed routing | no violation | 18 violations, 0 antenna | run 5 | open |
| Line and branch coverage | >= 90% | pass | 95cb441 | met |
| Mutants | 85% of 30, 70% of 20 | 96.7% and 95.0% | d587b78 | met |

## Closed and open

Closed: specification, interface datasheet, bank map and review table
(findings R1 to R12 and the second review's cases S1 to S6); bit-exact
reference model with its own tests; full RTL of every unit; self-checking
testbench of twelve runs; four-state X check (passes on the RTL of
commit 7f8de1b); constraints for `func` and `shift`; macro list without
the withdrawn shape and its check on every final view; floorplan, macro
and pin placement, power grid and scan flip-flop swap as scripts;
placement at 926 ps; scan stitching by location and the scan shift check,
which passes every chain of run 5's final netlist; the clock-tree
scripts; global routing without overflow; detailed routing and the GDS
from make. On run 5's final database sign-off's size, structure,
crossings, equiv, placement, grid and antenna checks pass.

Open: 18 detailed-routing violations and the LVS short beside them; hold
(3 endpoints to -4.2 ps at FF); clock pin slew on 2 pins; the VSS drop (2.015%); the
`rtl` check, which needs a routed run of the new synthesis (run 6); a
full sign-off run and `runs/signoff.csv`. Two mutants survive within the
bars, and both are held to be equivalent: bit 6 of a weight-table index
sum, which with 32 entries is a sample bit below the index, and the
`req_new` condition of the register crossing's write-data capture, whose
data is already stable. Bench, coverage and mutants have not been rerun
as a whole on the RTL of commit 7f8de1b (the bench passed on it in the
synthesis trials).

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
| `make pdn-relay` | Lays the supply grid again on a globally routed database into `RELAY_WORK` (vias only) |
| `make withdrawn-check` | The withdrawn-shape check on every final view |
| `make scan` | Scan shift through every chain of the final netlist, and the same on a broken copy that must fail |
| `make final-checks` | Floorplan targets and utilization over the L, Vt mix, and clock insertion delay and skew over every register and SRAM clock pin, on the final database |
| `make xcheck` | Four-state Icarus run from reset: no control output unknown |
| `make signoff` | Every sign-off check |

`build/` may be a link to a folder outside the checkout.
