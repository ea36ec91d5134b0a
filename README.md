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

![Routed layout of release 1.2 after its ECO round, run 13 (run 14 gave the same image)](runs/run13_final_routing.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the old-to-new bank map is `doc/bank_map.rst`, the
review findings are in `doc/design_review.rst`, and the datasheet for chip
integration is `doc/integration.rst`.

## Status

Release 1.2 is **signed off** by run 13 (`runs/run13_signoff.rst`): one
`make signoff FLOW_THREADS=10` call from a clean clone of commit
**f9642a8**, with an empty work folder, built the block from synthesis to
its ECO round's result, the sign-off run ended SIGNOFF PASS (28 checks
passed, 6 not applicable), and the project's own checks in the same call
passed (`make signoff: every step passed`). Release 1.2 carries release
1.1's reset hold in its RTL and adds three corrections: the handshake
outputs are gated from the fall of their reset, the register read decides
its error from one registered value, and the SLVT limit is checked
(interface datasheet, sections 5.1, 5.2 and 5.4). It is a new layout, not
an ECO.

The current bench is signed off on the same layout by run 14
(`runs/run14_signoff.rst`). One `make signoff FLOW_THREADS=10` call from a
clean clone of commit 8fd8c2a (release 1.2's RTL, constraints and flow)
built the block again, and every step passed. The sign-off run on that
build from commit **8db047b**, whose bench run `align` also brings the
writer to the strip buffer's ring limit, ended SIGNOFF PASS (28 checks
passed, 6 not applicable). Every figure of run 14 equals run 13's.

Figures below come from run 14 (`runs/signoff_run14.txt`,
`runs/make_signoff_run14_tail.txt`) unless a source says otherwise. The
landing commit differs from f9642a8 in the bench (`tb/hdr_engine_tb.sv`),
the documents (`README.md`, `doc/`) and `runs/`. The RTL, constraints,
flow and sign-off configuration are f9642a8's.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, OCV, 28 ps uncertainty | WNS >= 0 | +7.1 ps | run 14 sign-off | met |
| Hold at SS, TT and FF, 8 ps uncertainty | WNS >= 0 | +11.1 ps at SS, +5.1 ps at TT, +1.4 ps at FF, func and shift | run 14 sign-off | met |
| Clock pin slew at TT | <= 60 ps | 32.4 ps worst | run 14 sign-off | met |
| Slew, capacitance, fanout | Liberty (320 ps) | no violation | run 14 sign-off (`electrical`) | met |
| Port registers' clock arrival | within 5% of the period of the mean | 20.9 ps at SS, 16.0 ps at TT, 13.7 ps at FF (limit 46.3 ps); `pclk` 2.1 ps (limit 250 ps) | run 14 sign-off | met |
| Sample latency | <= 6 cycles | 6 cycles, every alignment | run 14 sign-off (bench `align`) | met |
| Cycles per output pixel, 64-row band | <= 1.9 | 1.213 (14,911 / 12,288) | run 14 sign-off (bench `workload`) | met |
| Frame time, 20 stripes of 2160 rows | <= 16,000,000 cycles | 1.008e+07 | run 14 sign-off (goal `frame_cycles`) | met |
| Die area (frozen outline) | 83,720 to 84,560 um2 | 83,912.6 um2 (354.78 x 236.52 um) | run 14 sign-off (`placement`) | met |
| SLVT share of cells | <= 28% | 5.8% of 104,427 standard cells | run 14 (`make final-checks`, which fails above 28%) | met |
| Static IR drop per rail | <= 2% | VDD 0.910% (6.4 mV), VSS 1.340% (9.4 mV); 120.6 mW at TT on the workload | run 14 sign-off | met |
| fakeram7_256x256 anywhere | none | absent from macro list, netlists, DEF, database and GDS | run 14 (`make withdrawn-check`) | met |
| Utilization over the L | 52% (within 3 points) | 52.45% of 62,934 um2 | run 14 (`make final-checks`) | met |
| Synthesized cells | 50,000 planned, 100,000 locked bound | 96,657 | run 14 sign-off (`size`) | within bound |
| Clock insertion and skew, all registers and SRAM clock pins (extracted) | reported | SS 336.8 to 451.6 ps, skew 114.8 ps; FF 196.5 to 273.9 ps, skew 77.4 ps; SRAMs up to +22.8 ps from their launching registers at FF (strip buffer 2 bank 2) | run 14 (`make final-checks`) | reported |
| Detailed routing | no violation | 0 | run 14 sign-off | met |
| LVS | clean | pass (no device extraction in the kit; metal traced to pins) | run 14 sign-off | met |
| DRC | no violation beyond a stock block's classes | 0 (the deck ran on 173 of 864 windows) | run 14 sign-off | met on the windows run |
| Scan shift, every chain of the final netlist | pass | 8 chains pass (seven of 2,445 or 2,446 flip-flops on `clk`, one of 119 on `pclk`); a broken copy fails on chains 2 and 5 | run 14 (`make scan`) | met |
| Four-state run from reset | no control output unknown | none unknown (3,302 `clk` and 609 `pclk` edges) | run 14 (`make xcheck`) | met |
| Line and branch coverage | >= 90% | 99.49% and 98.98%, no exclusion | run 14 sign-off | met |
| Mutants | 85% of 30, 70% of 20 | 96.7% and 100%; the survivor is proved equivalent by `make formal` | run 14 sign-off | met |

## Closed and open

Closed after release 1.2, on its layout, signed off in run 14:
- The strip buffer's ring limit is tested. Bench run `align` holds
  `mout_ready` low inside row 3 while the source offers every beat, until
  the writer has refused beats for 1,000 cycles. The run fails when the
  writer takes the whole stripe, never stops, or takes more than rows 0 to
  `win_lo` + 31 and its staged beats (`win_lo` bounded from the debug
  port). The writer stops at row 33 beat 11, having taken 6,348 beats
  against a limit of 6,350. A copy of the RTL whose writer ignores the
  limit fails this run.

Closed in release 1.2, laid out and signed off in run 13:
- No port accepts a transfer while the logic behind it is in reset.
  `sin_ready`, `gyro_ready`, `mout_valid` and the debug strobes are gated
  by `core_rst`, and `apb_pready`, `apb_pslverr`, `apb_prdata` and
  `apb_irq` by `apb_reset`, from the fall of their pin (interface
  datasheet, sections 5.1 and 5.2). The bench checks the outputs at each
  fall and at every edge of a reset, and that a gyro record offered as
  `rst_n` falls is taken again after it; these checks fail on release
  1.1's RTL.
- A transfer in flight when `rst_n` falls ends with one whole outcome,
  decided from the registered `core_held`: normally, with the register's
  value, if its `apb_pready` is high at the fall or rises at the first
  `pclk` edge after it, and otherwise with `apb_pslverr` = 1 and data 0.
  A transfer can therefore complete normally up to two `pclk` cycles
  after the fall (datasheet, section 5.1). The bench sweeps the fall
  across a read, and the reset-pulse proof's `in_flight` property fails on
  the previous form of the error.
- The SLVT limit is checked: `make final-checks` fails above the
  specification's 28%, shown on a database moved wholly to SLVT
  (`make flow-tests`).
- Release 1.1's reset hold (a reset pulse of any length that reaches
  every synchronizer of its pin repeats no register access) is part of the
  RTL and laid out in the same run.
- The ECO round times a clock buffer that it adds with its net's wire
  capacitance and repairs hold into the registers below it with a margin
  that grows with the wire's length, acts on a clock pin only above 55 ps
  at SS, and moves the repeater chain of a late port register one level
  up its tree (`flow/scripts/eco.tcl`). These close run 12's hold and
  port-register misses (`runs/run12_signoff.rst`, `runs/run13_signoff.rst`).
- Datasheet corrections: track-write deadline, gyro axes and sign, BUSY
  between frames, the reset cases, DEBUG.SEL changes, the interrupt after
  an IRQ_ENABLE write, the clamp flags' timing and the edge at which ID
  and BRIDGE are read.

Open:
- A pulse at the limit of the synchronizer cells' minimum reset pulse width
  that reaches one synchronizer of its pin and not another can still
  repeat an access (review findings E4 and E5). `make formal` lists it as
  a known open counterexample. A four-phase reset handshake would close
  it.
- The handshake outputs fall a propagation delay after the reset pin
  (finding A6): 305 to 415 ps from `rst_n` and 245 to 337 ps from
  `presetn` at SS in run 12 (not measured again on runs 13 and 14), measured with the synchronizers' clear arcs
  enabled in a separate timing session (`runs/run12_signoff.rst`). A fall
  that comes less than that delay and the port's output delay before an edge can still be seen as high there;
  the datasheet states this window. The path through the synchronizers'
  asynchronous clear is not timed by the constraints or by sign-off.

Noticed and left as they are:
- Hold at FF is met by 1.4 ps, on a scan shift path between two gated
  groups of `u_warp_gen_2`, and setup at SS by 7.1 ps. The ECO round's
  hold repair reached +5.05 ps before its reroute.
- The ECO round's wire capacitance (0.15 fF per um) and hold margin per
  um (0.3 ps) for a new clock buffer come from the two buffers of run 12's
  round alone.
- The ring limit is driven once, inside row 3 of the `align` run's
  single stripe, with the lowest needed row bounded from the debug port.
  The limit at a later row, across the ring wrap or in a later stripe is
  not driven.
- The DRC deck ran on a random 173 of 864 windows, as sign-off draws them; the rest
  were not run.
- Sign-off's RTL-to-netlist comparison rests on 20,000 random cycles for
  2 of its 54,702 compare points (`u_pose_unit.return_pc[3]` and `[5]`),
  and compares with `scan_en` = 0 only.
- The `clk` end of the register crossing takes the asynchronously
  asserted `apb_reset_c` as a synchronous reset while `clk` runs (finding
  A4). Each lasting effect is decided by one flip-flop with a full cycle
  to settle.
- The asynchronous clear of `u_reset_cross_c` comes from logic of five
  `pclk` signals, three of them scan flip-flops (finding E6).
- A `presetn` pulse after which `clk` stays stopped makes crossing
  accesses wait with `apb_pready` low until `clk` runs (datasheet,
  section 5.2).
- The ECO round routes the whole block again from its guides; it needs
  about 37 GB at 10 threads and must run alone.

The surviving mutant is bit 6 of the merge's `g_exposure[0].scale_sum`
register stuck at 1, proven equivalent by `make formal`
(`tests/formal/merge_scale_sum`): it lies below the table index bits (20
to 16) at 32 entries, and the carry register beside it is always 0. The
`req_new` mutant of the crossing's `access_wdata` capture, which sign-off
may also draw, is proven equivalent by `tests/formal/cdc_req_new` for
reset pulses of any length, and a copy without the reset hold gives its
counterexample. Each proof also runs a mutant or copy that is not
equivalent and must find a counterexample for it.

## Delivery

The block is handed to chip integration as the items below. The views are
built by `make views` into `build/views` from a routed database
(`VIEWS_WORK`, default `build/eco`). None of them is committed. The
integration datasheet is `doc/integration.rst`.

| Item | Where it is, or what builds it | Run |
|---|---|---|
| GDS | `build/views/hdr_engine.gds`, the flow's merged `6_final.gds`, by `make views` | release 1.2, run 13 (built and read back) |
| Abstract (LEF) | `build/views/hdr_engine.lef`, by `make views` | release 1.2, run 13 (built and read back) |
| Netlist | `build/views/hdr_engine.v` (logical) and `build/views/hdr_engine_lvs.v` (physical cells and supplies), by `make views` | release 1.2, run 13 (built and read back) |
| SDC | `build/views/hdr_engine_func.sdc` and `hdr_engine_shift.sdc`, written from `flow/constraints/` by `make views` | release 1.2, run 13 (built and read back) |
| Extracted timing: SPEF | `build/views/hdr_engine_{SS,TT,FF}.spef`, extracted from the routed database by `make views` | release 1.2, run 13 (built and read back) |
| Extracted timing: Liberty, setup | `build/views/hdr_engine_{SS,TT,FF}.lib`, `func` mode, one session a corner, checked against the netlist and SPEF to 1 ps by `make views` | release 1.2, run 13 (built and read back) |
| Extracted timing: Liberty, hold | `build/views/hdr_engine_{SS,TT,FF}_early.lib`, the late model with each clock-to-output table at the netlist's earliest arrival, checked the same way | release 1.2, run 13 (built and read back) |
| Scan chain order | `build/views/scan_chains.txt`, by `make views` | release 1.2, run 13 (built and read back) |
| Macro-placement script | `flow/scripts/macro_place.tcl` (committed) | runs 1 to 13 |
| Old-to-new bank map | `doc/bank_map.rst` (committed, one page) | design document, no run |

## Release 1.2

Release 1.2 is commit **f9642a8**, and its run is **run 13**
(`runs/run13_signoff.rst`):

- `make signoff FLOW_THREADS=10` from a clean clone of f9642a8, with an
  empty work folder: every step passed, SIGNOFF PASS with 28 checks
  passed and 6 N/A (`runs/signoff_run13.txt`,
  `runs/make_signoff_run13_tail.txt`), in about 3 hours 36 minutes.
- `signoff run signoff/hdr_engine.toml -D work=build/eco -j 8 --release`
  on the same build: SIGNOFF PASS, 29 checks passed and 5 N/A, with `record` passing 22 of 22 items against `runs/signoff.csv` (`runs/signoff_run13_release.txt`).
- `make views VIEWS_WORK=build/eco FLOW_THREADS=3` on the same build:
  every view built and read back, the late and early Liberty models
  within 0.001 ps of the netlist with its SPEF at SS, TT and FF.

Run 14 (`runs/run14_signoff.rst`) built release 1.2 again and signed it
off with the current bench:

- `make signoff FLOW_THREADS=10` from a clean clone of 8fd8c2a, with an
  empty work folder: every step passed, in about 3 hours 14 minutes
  (`runs/make_signoff_run14_tail.txt`). Its sign-off run, with release
  1.2's bench, ended SIGNOFF PASS with 27 checks passed; it ran with no
  locked limits beside the clone, so `lock` was not applicable.
- `make signoff-run FLOW_THREADS=10` on the same build from a clone of
  8db047b: SIGNOFF PASS with 28 checks passed and 6 N/A
  (`runs/signoff_run14.txt`), every figure equal to run 13's.
- `signoff run signoff/hdr_engine.toml -D work=build/eco -j 10 --release`
  on the same build from 8db047b: SIGNOFF PASS, 29 checks passed and 5
  N/A, with `record` passing 22 of 22 items against `runs/signoff.csv`
  (`runs/signoff_run14_release.txt`).
- `make views` was not run on run 14's build, so the delivered views are
  run 13's.

Run 12 (`runs/run12_signoff.rst`) built the same RTL from commit 7d5dba2
with the previous ECO round and failed sign-off on hold and on one port
register's clock arrival. Every stage of run 13 before the ECO round
gave the same databases as run 12.

What changed between release 1.0 and release 1.2:
- RTL: the reset hold of release 1.1 (each end of the register crossing
  waits for the other end's reset, crossing accesses wait after `presetn`
  until the `clk` end has left reset); the handshake outputs gated from
  the fall of each reset; the register read's error taken from
  `core_held` only.
- Constraints and sign-off configuration: the reset hold's crossing
  bounds and crossings.
- Flow checks: the SLVT limit in `make final-checks`.
- Datasheet: sections 1.3, 1.6, 2.1, 2.2, 3.2, 5.1, 5.2 and 5.4.
- Flow: the ECO round's handling of the clock buffers it adds and of
  late port registers (`flow/scripts/eco.tcl`).
- Hand-off (from release 1.1's work): early Liberty models for hold, and
  the flow's final report reads its parasitics per corner.

## Release 1.1

Release 1.1 was a functional ECO of release 1.0 that carried the reset
hold as a patch, made on release 1.0's routed database by run 11
(`runs/run11_eco.rst`). It was never signed off by one `make signoff`
call, and release 1.2 replaces it. Its ECO tree stays in `eco/` (patches,
ECO script and netlist change, constraints, and its sign-off
configuration `eco/hdr_engine_eco.toml`) outside the build and CI; it runs
at commit 89c5dc5, where `make signoff-1.1` calls it.

## Release 1.0

Release 1.0 is commit **d3ffa73**, and its run is **run 10**
(`runs/run10_signoff.rst`):

- `make signoff FLOW_THREADS=10` from a clean clone of d3ffa73, with an
  empty work folder: every step passed, SIGNOFF PASS with 28 checks
  passed and 6 N/A (`runs/signoff_run10.txt`,
  `runs/make_signoff_run10_tail.txt`).
- `signoff run signoff/hdr_engine.toml -D work=build/eco -j 12 --release`
  on the same build: SIGNOFF PASS, 29 checks passed and 5 N/A, with
  `record` passing 22 of 22 items against `runs/signoff.csv`
  (`runs/signoff_run10_release.txt`).
- `make views VIEWS_WORK=build/eco FLOW_THREADS=3` on the same build:
  every view built and read back, the Liberty models within 0.001 ps of
  the netlist with its SPEF at SS, TT and FF.

Release 1.0's database is rebuilt by `make signoff` at d3ffa73 itself;
release 1.2 changes its RTL and ECO round. The README of d3ffa73 describes the state
before its release run.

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
| `make ci` | The test command that CI runs: model tests, the flow through detailed placement into `build/ci` with its checks, `signoff run --only lock,design,bench,coverage,mutants,placement,goals` on that placed database (so the die area and the throughput, latency and frame-time goals are judged), and `signoff run --early` on it. `THREADS` sets the thread count of every step |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make bench` | Lock, design and bench checks |
| `make mutants` | Mutants |
| `make formal` | Equivalence proofs of the two surviving mutants, each with a non-equivalent mutant or copy that must fail, and the reset-pulse proof of the register crossing (proven, with two rejected forms that must fail and its known open case listed), about 6 minutes |
| `make place` | Synthesis, floorplan and placement in `build/hdr_engine` |
| `make cts`, `make route`, `make final` | Clock tree, routing, and fill, final report and GDS (with the withdrawn-shape check on every view) |
| `make eco` | One ECO round on `FLOW_WORK`'s routed database into `ECO_WORK`: extraction in its own session, clock pins above 55 ps of slew at SS moved or buffered (a new buffer's net timed with its wire capacitance, and hold into its registers repaired with a margin per um of wire), the repeater chain of a port register clocked more than 40 ps after its clock's mean hung one level up, setup then hold repair, legalisation of the new cells only, new guides for the changed nets and a detailed route of the whole block from its guides, final report and GDS (needs about 36 GB). A round that changes nothing passes the routed database on unchanged |
| `make signoff` | The sign-off run from a clean checkout: empties `FLOW_WORK` and `ECO_WORK`, builds to the GDS (`make final`), runs the ECO round (`make eco`), then `make signoff-run`, `make scan`, `make xcheck`, `make final-checks` and `make withdrawn-check` on the ECO round's result. Every check runs even when one fails, and the target fails at the end with the list of failed steps. `FLOW_THREADS` (default 6) sets the thread count. About three and a half hours at 10 threads (run 13), and about 37 GB |
| `make signoff-run` | The sign-off command on `ECO_WORK`'s result, in both modes in one call, into `build/signoff/full` (`SIGNOFF_OUT`), with its figures written to `runs/signoff.csv`; it fails unless the verdict is SIGNOFF PASS |
| `make views` | The hand-off views (GDS, LEF, late and early Liberty per corner, netlists, SPEF per corner, SDC per mode) from `VIEWS_WORK`'s routed database (default `build/eco`) into `build/views`, each read back, and both Liberty models checked against the netlist with its SPEF to 1 ps |
| `make grid-drop` | The flow's own drop analysis of a database's supply grid, as laid or laid again by the current `pdn.tcl`, for grid comparisons |
| `make pdn-relay` | Lays the supply grid again on a globally routed database into `RELAY_WORK` (vias only) |
| `make withdrawn-check` | The withdrawn-shape check on every final view |
| `make scan` | Scan shift through every chain of the final netlist, and the same on a broken copy that must fail |
| `make final-checks` | Floorplan targets and utilization over the L, the SLVT share against the specification's 28% (fails above it), and clock insertion delay, skew and each SRAM's clock slew and offset from its launching registers, on the final database |
| `make xcheck` | Four-state Icarus run from reset: no control output unknown |
| `make flow-tests` | Each of the project's flow checks on its bad inputs, which must fail, and on the placed database of `make place`, which must pass: withdrawn shape, floorplan and scan targets, constraints, macros and supplies, SLVT share and the Liberty models |

`build/` may be a link to a folder outside the checkout.
