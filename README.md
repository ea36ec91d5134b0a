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

![Placed layout, run 3](runs/run3_placed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the old-to-new bank map is `doc/bank_map.rst`, and
the review findings are in `doc/design_review.rst`.

## Status

The block is **not signed off**. The RTL, the reference model and the
testbench are complete at full size, and all twelve bench runs pass, with
coverage and mutants within their bars. Run 3 took the RTL of commit
6e82452 through scan stitching, the clock tree and global routing at
926 ps with setup and hold met in the flow's own timing. Its detailed
routing was in its third pass (428 violations, from 31,015 after the
first) at the last update. The GDS and the full sign-off run are not
done yet.

The following table gives each target against its measured result.
Bench and mutant figures come from commit d587b78 (`signoff run --only
lock,design,bench` and `--only mutants`), coverage from commit 95cb441.
Layout figures come from run 3 (`runs/run3_full_pass.rst`), which used
the RTL of commit 6e82452 and the flow of commit 9f75232, and from run 4
(`runs/run4_macro_clock.rst`), which repeated its clock tree with commit
31fc166.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, OCV, 28 ps uncertainty | WNS >= 0 (placement: >= -46 ps) | no failing endpoint after placement; +0.1 ps after global routing (flow timing) | run 3 | met at placement; sign-off not run |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | within the 10 ps repair margin after global routing (flow timing) | run 3 | sign-off not run |
| Sample latency | <= 6 cycles | 6 cycles, every alignment | bench `align`, d587b78 | met |
| Cycles per output pixel, 64-row band | <= 1.9 | 1.213 (14,911 / 12,288) | bench `workload`, d587b78 | met |
| Frame time, 20 stripes of 2160 rows | <= 16,000,000 cycles | 10,080,345 (from the band and a stripe start of 771 cycles) | bench `workload`, d587b78 | met |
| SLVT share of cells | <= 28% | 6.2% | run 3, placement | met at placement |
| Static IR drop per rail | <= 2% | not run | | open |
| fakeram7_256x256 anywhere | none | absent from macro list, netlist and placed database | run 3 | GDS not built |
| Utilization over the L | 52% | 51.6% from synthesis; 54.8% after global routing | run 3 | outline to be set at freeze |
| Synthesized cells | 50,000 planned, 100,000 locked bound | 97,252 at 32 entries | run 3 | planned size corrected |
| Clock skew over registers (SS, placement parasitics) | | 153.6 ps; SRAMs +119.7 ps (run 3), +44.1 ps (run 4) | runs 3 and 4 | open |
| Line and branch coverage | >= 90% | pass | 95cb441 | met |
| Mutants | 85% of 30, 70% of 20 | 96.7% and 95.0% | d587b78 | met |

## Closed and open

Closed: specification, interface datasheet, bank map and review table
(findings R1 to R12 and the second review's cases S1 to S6); bit-exact
reference model with its own tests; full RTL of every unit; self-checking
testbench of twelve runs; four-state X check; constraints for `func` and
`shift`; macro list without the withdrawn shape and its check; floorplan,
macro and pin placement, power grid and scan flip-flop swap as scripts;
placement at 926 ps within the trial bound (no failing endpoint at SS);
scan stitching by location (seven `clk` chains and one `pclk` chain) and
the scan shift check; the clock-tree scripts; global routing without
overflow. On run 3's globally routed database, sign-off's size, gatesim
(every bench run on the synthesized and the routed netlist), equiv,
placement, macros, crossings and structure checks pass, and the scan shift
check passes every chain (and fails on its broken copy). The four-state
Icarus run passes on the RTL.

Open: detailed routing, the GDS and a full sign-off run in both modes
(the checks that need them are listed in `signoff/pending`); IR drop;
register clock skew of 153.6 ps, which makes most of the hold buffers on
the scan shift paths (run 4). On the globally routed netlist the `rtl`
check leaves 1,970 registers open, most behind registers that synthesis
merged, and reports one divider register as different
(`runs/run3_full_pass.rst`). Two mutants survive within the bars, and both are
held to be equivalent: bit 6 of a weight-table index sum, which with 32
entries is a sample bit below the index, and the `req_new` condition of
the register crossing's write-data capture, whose data is already stable.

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
| `make scan` | Scan shift through every chain of the final netlist, and the same on a broken copy that must fail |
| `make final-checks` | Floorplan targets and utilization over the L, Vt mix, and clock insertion delay and skew over every register and SRAM clock pin, on the final database |
| `make xcheck` | Four-state Icarus run from reset: no control output unknown |
| `make signoff` | Every sign-off check |

`build/` may be a link to a folder outside the checkout.
