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

![Placed layout, run 1](runs/run1_placed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the old-to-new bank map is `doc/bank_map.rst`, and
the review findings are in `doc/design_review.rst`.

## Status

The block is **not signed off**. The RTL, the reference model and the
testbench are complete at full size, and all twelve bench runs pass, with
coverage and mutants within their bars. The flow reaches detailed
placement at 926 ps. Clock tree, routing, GDS and the full sign-off run are
not done yet.

The following table gives each target against its measured result. Bench
figures come from the CI run of commit bdf0ac2 (`signoff run --only
lock,design,bench,mutants,goals`). Coverage comes from commit 92d0122.
Placement figures come from run 1 (`runs/run1_placement.rst`), which
placed the first integrated RTL with 64 weight-table entries. Run 2 placed
32 entries but read an RTL in the middle of an edit, so its timing is not
a result (`runs/run2_placement.rst`). The RTL changes that shorten the
failing stages of run 1 (commits 78b2ef8 to 32c2678) pass the bench and
have not been placed yet.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, OCV, 28 ps uncertainty | WNS >= 0 (placement: >= -46 ps) | -127.3 ps after placement | run 1 | open |
| Hold at FF, 8 ps uncertainty | WNS >= 0 | -7.3 ps after placement, before hold repair | run 1 | open |
| Sample latency | <= 6 cycles | 6 cycles, every alignment | bench `align`, bdf0ac2 | met |
| Cycles per output pixel, 64-row band | <= 1.9 | 1.213 (14,911 / 12,288) | bench `workload`, bdf0ac2 | met |
| Frame time, 20 stripes of 2160 rows | <= 16,000,000 cycles | 10,080,345 (from the band and a stripe start of 771 cycles) | bench `workload`, bdf0ac2 | met |
| SLVT share of cells | <= 28% | 5.8% | run 1 | met at placement |
| Static IR drop per rail | <= 2% | not run | | open |
| fakeram7_256x256 anywhere | none | absent from macro list, netlist and placed database | run 1 | GDS not built |
| Utilization over the L | 52% | 52.0% (outline from synthesis area) | run 1 | routed area not known |
| Synthesized cells | 50,000 planned, 100,000 locked bound | 98,953 at 64 entries; 96,476 at 32 entries | runs 1 and 2 | planned size corrected |
| Line and branch coverage | >= 90% | pass | 92d0122 | met |
| Mutants | 85% of 30, 70% of 20 | 86.7% and 85.0% (63921a0: pass) | bdf0ac2 | met |

## Closed and open

Closed: specification, interface datasheet, bank map and review table;
bit-exact reference model with its own tests; full RTL of every unit;
self-checking testbench of twelve runs; four-state X check; constraints for
`func` and `shift`; macro list without the withdrawn shape and its check;
floorplan, macro and pin placement, power grid and scan flip-flop swap as
scripts; placement at 926 ps.

Open: placed setup timing (-127.3 ps against -46 ps in run 1; the fixes
are not yet placed); scan stitching, clock tree, routing, GDS and a full
sign-off run (the checks that need them are listed in `signoff/pending`);
IR drop. Seven mutants survive within the bars (commit 63921a0): a weight-table index bit, a
divisor bit of the reciprocal, a debug column bit while no strobe is shown,
a row-range bit of lane 1, the row-range maximum compare of lane 0, and two
control points in the register crossing and the interrupt-enable write. Each needs a better test.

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
| `make signoff` | Every sign-off check |

`build/` may be a link to a folder outside the checkout.
