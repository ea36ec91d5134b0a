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

![Routed layout, run 10 (release run) after the ECO round](runs/run10_final_routing.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the old-to-new bank map is `doc/bank_map.rst`, the
review findings are in `doc/design_review.rst`, and the datasheet for chip
integration is `doc/integration.rst`.

## Status

The block is **signed off** and released as **release 1.0** (below).
Run 10, one `make signoff FLOW_THREADS=10` call from a clean clone of
commit d3ffa73 with an empty work folder, built the design from synthesis
to the GDS, ran the ECO round, and ran `signoff run` in both modes
(`func`, `shift`) at SS, TT and FF: **SIGNOFF PASS**, 28 checks passed and
six N/A (antenna: the kit has no antenna rules; frozen, rebuilt, levels,
faults: nothing of the kind is listed; record: the figures were written,
not compared). The same call ran `make scan`, `make xcheck`,
`make final-checks` and `make withdrawn-check`, and ended with "make
signoff: every step passed" (`runs/run10_signoff.rst`,
`runs/make_signoff_run10_tail.txt`). The sign-off record is
`runs/signoff_run10.txt` and `runs/signoff.csv`.

Run 10 repeated run 9 at the same thread count: every flow, ECO
and sign-off figure that was compared (`runs/run10_signoff.rst`, section 2) is equal, `runs/signoff.csv` is unchanged
line for line, and the layout picture is byte-identical.

Figures below come from run 10 after the ECO round and its sign-off run
unless a source says otherwise. Bench, coverage and mutant figures are on
the RTL of commit 7f8de1b.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, OCV, 28 ps uncertainty | WNS >= 0 | +10.9 ps | run 10 sign-off | met |
| Hold at SS, TT and FF, 8 ps uncertainty | WNS >= 0 | +3.2 ps at FF, +7.3 ps at SS, +8.2 ps at TT, func and shift | run 10 sign-off | met |
| Clock pin slew at TT | <= 60 ps | 39.1 ps worst | run 10 sign-off | met |
| Slew, capacitance, fanout | Liberty (320 ps) | no violation | run 10 sign-off | met |
| Port registers' clock arrival | within 5% of the period of the mean | 29.4 ps (limit 46.3 ps) | run 10 sign-off | met |
| Sample latency | <= 6 cycles | 6 cycles, every alignment | run 10 sign-off (bench `align`) | met |
| Cycles per output pixel, 64-row band | <= 1.9 | 1.213 (14,911 / 12,288) | run 10 sign-off (bench `workload`) | met |
| Frame time, 20 stripes of 2160 rows | <= 16,000,000 cycles | 1.008e+07 | run 10 sign-off (goal `frame_cycles`) | met |
| Die area (frozen outline) | 83,720 to 84,560 um2 | 83,912.6 um2 (354.78 x 236.52 um) | run 10 sign-off (goal `die_area_um2`) | met |
| SLVT share of cells | <= 28% | 5.8% of 105,162 standard cells | run 10 (`make final-checks`) | met |
| Static IR drop per rail | <= 2% | VDD 0.946% (6.6 mV), VSS 1.821% (12.7 mV); 120.8 mW at TT on the workload | run 10 sign-off | met |
| fakeram7_256x256 anywhere | none | absent from macro list, netlists, DEF, database and GDS | run 10 (`make withdrawn-check`) | met |
| Utilization over the L | 52% (within 3 points) | 52.53% of 62,934 um2 | run 10 (`make final-checks`) | met |
| Synthesized cells | 50,000 planned, 100,000 locked bound | 96,804 | run 10 sign-off (`size`) | within bound |
| Clock insertion and skew, all registers and SRAM clock pins (extracted) | reported | SS 357.4 to 437.2 ps, skew 79.8 ps; FF 200.7 to 255.6 ps, skew 54.9 ps; SRAMs -12.8 to +21.5 ps from their launching registers at FF | run 10 (`make final-checks`) | reported |
| Detailed routing | no violation | 0 | run 10 sign-off | met |
| LVS | clean | pass (no device extraction in the kit; metal traced to pins) | run 10 sign-off | met |
| DRC | no violation beyond a stock block's classes | 0 (the deck ran on 173 of 864 windows) | run 10 sign-off | met on the windows run |
| Scan shift, every chain of the final netlist | pass | 8 chains pass; a broken copy fails | run 10 (`make scan`) | met |
| Four-state run from reset | no control output unknown | none unknown | run 10 (`make xcheck`), RTL of 7f8de1b | met |
| Line and branch coverage | >= 90% | 99.49% and 98.98%, no exclusion | run 10 sign-off | met |
| Mutants | 85% of 30, 70% of 20 | 96.7% and 95.0%; the two survivors proved equivalent by sign-off and by `make formal` | run 10 sign-off | met |

## Closed and open

Closed in run 10: one `make signoff` call from a clean checkout gives
SIGNOFF PASS end to end with every project check passing, and release
1.0 is made from it (below). Closed in run 9: hold at FF on the SRAM
inputs. The flow's repairs after the tree and after global routing give
the SRAM inputs 15 ps of hold margin over the registers' 10 ps
(`flow/scripts/macro_hold.tcl`), because run 8 lost 13.4 to 16.8 ps there
between estimated and routed wires; the ECO round adds hold buffers for
its 5 ps margin and routes the whole block again from its guides, since
routing only the changed nets over the kept wires did not converge
(DRT-1231). Closed in run 8: routing violations and LVS shorts, clock pin
slew, slew at FF, and the SRAM clock branches (`runs/run8_routed.rst`).

Open: no target and no sign-off check is open, and no item is pending.

Noticed and left as they are:
- Hold at FF is met by 3.2 ps, and the flow's own routed database met it
  by 0.148 ps before the ECO round (run 9's sign-off on that database,
  which run 10 repeated exactly); the margin is thin.
- The VSS drop is 1.821%, 0.18 points under the limit.
- The DRC deck ran on a random 173 of 864 windows, as sign-off draws
  them; the rest were not run.
- The ECO round's whole-block reroute needs about 37 GB and 54 minutes at
  10 threads; run beside a sign-off run, it was killed by the kernel for
  memory.
- The flow's final report reads its parasitics with one `read_spef` that
  names no corner, and read hold -1.71 ps where sign-off and the ECO
  round, which read them per corner, read +0.15 ps.
- The Liberty models written by `make views` use one clock-to-output
  value per edge for setup and hold; the earliest output arrival on the
  netlist is up to 24.6 ps (SS) before the model's, on `sin_ready` (run
  10; 16.8 ps at TT, 12.7 ps at FF). The check prints this and does not fail on it.
- A `presetn` pulse shorter than the specified minimum can leave the
  register crossing's `clk` side out of reset with a stale request
  toggle, which it then takes as a new request (found by the mutant
  proof's reset assumption; outside the specification's reset minimum).
- Registers moved onto a new leaf arrive one buffer later than those
  left on their old leaf, and the balance does not see the new leaves.
  Strip buffer 0 bank 2's SRAM is still clocked 21.5 ps after its
  launching registers at FF.

The two surviving mutants are both proven equivalent by `make formal`
(`tests/formal/`). The first, bit 6 of the merge's
`g_exposure[0].scale_sum` register stuck at 1, lies below the table index
bits (20 to 16) at 32 entries, and the carry register beside it is
always 0. The table index register of lane 0 and its whole input cone are
split out of merge, so that the rest of merge sees the mutant only at
that part's ports, and a miter of the original part against the mutated
one is proven by k-induction (SymbiYosys, Yices) from a start of zeros.
The second, `req_new` stuck at 1 in the capture of the crossing's
`access_wdata`, is proven by PDR (SymbiYosys, ABC) on a miter of
`apb_regs`, original against mutant, behind the four reset
synchronizers, for any order of `clk` and `pclk` edges and every reset
pulse after power-up of at least 32 `clk` and 6 `pclk` cycles (interface
datasheet, section 5). Each proof also runs a mutant that is not
equivalent and must find a counterexample for it.

## Delivery

The block is handed to chip integration as the items below. The views are
built by `make views` into `build/views` from the ECO round's final routed
database (`VIEWS_WORK`, by default `build/eco`); none of them is committed.
The integration datasheet is `doc/integration.rst`.

| Item | Where it is, or what builds it | Run |
|---|---|---|
| GDS | `build/views/hdr_engine.gds`, the flow's merged `6_final.gds`, by `make views` | run 10 after the ECO round (`make views VIEWS_WORK=build/eco`, built and read back) |
| Abstract (LEF) | `build/views/hdr_engine.lef`, by `make views` | run 10 after the ECO round (built and read back) |
| Netlist | `build/views/hdr_engine.v` (logical) and `build/views/hdr_engine_lvs.v` (physical cells and supplies), by `make views` | run 10 after the ECO round (built and read back) |
| SDC | `build/views/hdr_engine_func.sdc` and `hdr_engine_shift.sdc`, written from `flow/constraints/` by `make views` | run 10 after the ECO round |
| Extracted timing: SPEF | `build/views/hdr_engine_{SS,TT,FF}.spef`, extracted from the routed database by `make views` | run 10 after the ECO round (built and read back) |
| Extracted timing: Liberty | `build/views/hdr_engine_{SS,TT,FF}.lib`, `func` mode, one session a corner, checked against the netlist and SPEF to 1 ps by `make views` | run 10 after the ECO round (built and read back) |
| Scan chain order | `build/views/scan_chains.txt`, by `make views` | run 10 after the ECO round |
| Macro-placement script | `flow/scripts/macro_place.tcl` (committed) | runs 1 to 10 |
| Old-to-new bank map | `doc/bank_map.rst` (committed, one page) | design document, no run |

## Release 1.0

Release 1.0 is commit **d3ffa73**, tagged `v1.0`, and its run is **run
10** (`runs/run10_signoff.rst`):

- `make signoff FLOW_THREADS=10` from a clean clone of d3ffa73, with an
  empty work folder: every step passed, SIGNOFF PASS with 28 checks
  passed and 6 N/A (`runs/signoff_run10.txt`,
  `runs/make_signoff_run10_tail.txt`). The `runs/signoff.csv` it wrote
  is the same, line for line, as the one that this README's table was
  written from, and each figure in the table is that run's.
- `signoff run signoff/hdr_engine.toml -D work=build/eco -j 12 --release`
  on the same build: SIGNOFF PASS, 29 checks passed and 5 N/A, with
  `record` passing 22 of 22 items against `runs/signoff.csv`
  (`runs/signoff_run10_release.txt`).
- `make views VIEWS_WORK=build/eco FLOW_THREADS=3` on the same build:
  every view built and read back, the Liberty models within 0.001 ps of
  the netlist with its SPEF at SS, TT and FF.

The commits after d3ffa73 add only the records of run 10, this README
and the datasheet's run references; no file that the build reads
differs from the release commit. The tagged commit's own README still
describes the state before its release run; this file is the record of
the release.

Run 9 (`runs/run9_signoff.rst`) was the first build of the same flow; its
ECO round was repaired and run again on its build, so it was not one
`make signoff` call, and its `--release` run is kept as
`runs/signoff_run9_release.txt`.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off;
only its SIGNOFF PASS verdict is a sign-off), OpenROAD-flow-scripts with
the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus
Verilog, SymbiYosys with Yices, KLayout and Python 3. Every package named
in the requirements was served, so none stands in for another.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: model tests, the flow through detailed placement into `build/ci` with its checks, `signoff run --only lock,design,bench,coverage,mutants,placement,goals` on that placed database (so the die area and the throughput, latency and frame-time goals are judged), `signoff run --early` on it, and `signoff run signoff/hdr_engine_eco.toml --only lock,design,bench` on release 1.1's patched copy. `THREADS` sets the thread count of every step |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make bench` | Lock, design and bench checks |
| `make mutants` | Mutants |
| `make formal` | Equivalence proofs of the two surviving mutants, each with a non-equivalent mutant that must fail, and the reset-pulse proof of the register crossing on release 1.1's patched copy (proven) and on release 1.0 (counterexamples found), with its known open case listed (about 5 minutes) |
| `make place` | Synthesis, floorplan and placement in `build/hdr_engine` |
| `make cts`, `make route`, `make final` | Clock tree, routing, and fill, final report and GDS (with the withdrawn-shape check on every view) |
| `make eco` | One ECO round on `FLOW_WORK`'s routed database into `ECO_WORK`: extraction in its own session, slow clock pins moved or buffered, setup then hold repair, legalisation of the new cells only, new guides for the changed nets and a detailed route of the whole block from its guides, final report and GDS (needs about 36 GB). A round that changes nothing passes the routed database on unchanged |
| `make signoff` | The sign-off run from a clean checkout, `make signoff-1.0` then `make signoff-1.1`, failing at the end if either failed. `FLOW_THREADS` (default 6) sets the thread count. It takes about six hours and needs about 40 GB |
| `make signoff-1.0` | Release 1.0: empties `FLOW_WORK` and `ECO_WORK`, builds to the GDS (`make final`), runs the ECO round (`make eco`), then `make signoff-run`, `make scan`, `make xcheck`, `make final-checks` and `make withdrawn-check` on the ECO's result. Every check runs even when one fails, and the target fails at the end with the list of failed steps. About four hours |
| `make signoff-1.1` | Release 1.1 on release 1.0's database in `ECO_WORK`: `make eco-synth`, `make eco-functional`, `make signoff-run` with `signoff/hdr_engine_eco.toml`, `make scan`, `make eco-xcheck`, `make final-checks` and `make withdrawn-check` on the functional ECO's result. About two hours |
| `make signoff-run` | The sign-off command on `ECO_WORK`'s result, in both modes in one call, into `build/signoff/full` (`SIGNOFF_OUT`), with its figures written to `runs/signoff.csv`; it fails unless the verdict is SIGNOFF PASS. `CONFIG=signoff/hdr_engine_eco.toml` judges a functional ECO against its start in `SIGNOFF_START` |
| `make views` | The hand-off views (GDS, LEF, late and early Liberty per corner, netlists, SPEF per corner, SDC per mode) from `VIEWS_WORK`'s routed database (default `build/eco`) into `build/views`, each read back, and both Liberty models checked against the netlist with its SPEF to 1 ps |
| `make grid-drop` | The flow's own drop analysis of a database's supply grid, as laid or laid again by the current `pdn.tcl`, for grid comparisons |
| `make pdn-relay` | Lays the supply grid again on a globally routed database into `RELAY_WORK` (vias only) |
| `make withdrawn-check` | The withdrawn-shape check on every final view |
| `make scan` | Scan shift through every chain of the final netlist, and the same on a broken copy that must fail |
| `make final-checks` | Floorplan targets and utilization over the L, Vt mix, and clock insertion delay, skew and each SRAM's clock slew and offset from its launching registers, on the final database |
| `make xcheck` | Four-state Icarus run from reset: no control output unknown |
| `make eco-src` | Release 1.1's sources: copies the RTL, bench, tests, model and flow to `build/release11/src`, applies `eco/patches/*.patch` in name order, and writes the design file that `signoff/hdr_engine_eco.toml` reads |
| `make eco-bench` | Lock, design and bench checks of release 1.1's patched copy |
| `make eco-synth` | The patched RTL synthesized once with release 1.0's settings into `build/release11/synth`, the reference netlist of the functional ECO |
| `make eco-functional` | The functional ECO on `ECO_START`'s final database (release 1.0's, default `build/eco`) into `build/release11/eco`: extraction, `eco/scripts/eco_functional.tcl` with the netlist change of `eco/scripts/reset_hold_netlist.tcl`, the flow's final report and GDS (needs about 40 GB) |
| `make eco-xcheck` | The four-state run from reset on release 1.1's patched RTL |

`build/` may be a link to a folder outside the checkout.
