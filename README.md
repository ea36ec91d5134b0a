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

![Routed layout of release 1.1, run 11 after the functional ECO](runs/run11_final_routing.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the old-to-new bank map is `doc/bank_map.rst`, the
review findings are in `doc/design_review.rst`, and the datasheet for chip
integration is `doc/integration.rst`.

## Status

Release 1.0 is **signed off** (run 10, below). Release 1.1 is a
functional ECO of release 1.0: a `presetn` or `rst_n` pulse of any length
that reaches both reset synchronizers of its pin no longer repeats a
register access or gives an early acknowledge (interface datasheet,
section 5.4). Release 1.1 is **not signed off
yet**. Run 11 made the ECO on run 10's database and gave SIGNOFF PASS with
`signoff/hdr_engine_eco.toml` (`--release`: 30 checks passed, 4 N/A, `record` 22 of 22), but it was not one
`make signoff` call from a clean checkout, and that call (about six hours,
`make signoff-1.0` then `make signoff-1.1`) is the open item
(`runs/run11_eco.rst`).

Figures below come from run 11's sign-off runs of the functional ECO
unless a source says otherwise, on the RTL and bench of
release 1.1 (release 1.0's with `eco/patches/` applied). The figures of
release 1.0 are in `runs/run10_signoff.rst` and the comparison in
`runs/run11_eco.rst`, section 6. With the corrected configuration the
full run (`make signoff-run`, `runs/signoff_run11.txt`) gave SIGNOFF PASS
with 29 checks passed and 5 N/A, and the release run
(`runs/signoff_run11_release.txt`) SIGNOFF PASS with 30 passed and 4 N/A.
The first full run (`runs/signoff_run11_first.txt`) failed `crossings`
and `frozen` on two entries of the configuration, which were then
corrected, and gave the same figures. Release 1.0's configuration gave
SIGNOFF PASS on its own database at the same commit
(`runs/signoff_run11_release10_check.txt`, 29 passed).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, OCV, 28 ps uncertainty | WNS >= 0 | +11.1 ps | run 11 sign-off | met |
| Hold at SS, TT and FF, 8 ps uncertainty | WNS >= 0 | +4.2 ps at FF, +6.8 ps at SS, +8.9 ps at TT, func and shift | run 11 sign-off | met |
| Clock pin slew at TT | <= 60 ps | 39.4 ps worst | run 11 sign-off | met |
| Slew, capacitance, fanout | Liberty (320 ps) | no violation | run 11 sign-off | met |
| Port registers' clock arrival | within 5% of the period of the mean | 30.3 ps (limit 46.3 ps) | run 11 sign-off | met |
| Sample latency | <= 6 cycles | 6 cycles, every alignment | run 11 sign-off (bench `align`) | met |
| Cycles per output pixel, 64-row band | <= 1.9 | 1.213 (14,911 / 12,288) | run 11 sign-off (bench `workload`) | met |
| Frame time, 20 stripes of 2160 rows | <= 16,000,000 cycles | 1.008e+07 | run 11 sign-off (goal `frame_cycles`) | met |
| Die area (frozen outline) | 83,720 to 84,560 um2 | 83,912.6 um2 (354.78 x 236.52 um) | run 11 sign-off (goal `die_area_um2`, frozen `outline`) | met |
| SLVT share of cells | <= 28% | 5.8% of 105,186 standard cells | run 11 (`make final-checks`) | met |
| Static IR drop per rail | <= 2% | VDD 0.945% (6.6 mV), VSS 1.824% (12.8 mV); 120.8 mW at TT on the workload | run 11 sign-off | met |
| fakeram7_256x256 anywhere | none | absent from macro list, netlists, DEF, database and GDS | run 11 (`make eco-functional`) | met |
| Utilization over the L | 52% (within 3 points) | 52.53% of 62,934 um2 | run 11 (`make final-checks`) | met |
| Synthesized cells | 50,000 planned, 100,000 locked bound | 97,265 | run 11 sign-off (`size`) | within bound |
| Clock insertion and skew, all registers and SRAM clock pins (extracted) | reported | SS 357.5 to 438.6 ps, skew 81.1 ps; FF 200.8 to 257.2 ps, skew 56.4 ps; SRAMs -13.1 to +21.5 ps from their launching registers at FF | run 11 (`make final-checks`) | reported |
| Detailed routing | no violation | 0 | run 11 sign-off | met |
| LVS | clean | pass (no device extraction in the kit; metal traced to pins) | run 11 sign-off | met |
| DRC | no violation beyond a stock block's classes | 0 (the deck ran on 173 of 864 windows) | run 11 sign-off | met on the windows run |
| Frozen layout | pins, pin order, outline, placement unchanged | 0 changes; 24 cells added, 0 removed, moved or resized; 33,900 nets with other wires | run 11 sign-off (`frozen`) | met |
| Scan shift, every chain of the final netlist | pass | 8 chains pass; a broken copy fails | run 11 (`make scan`) | met |
| Four-state run from reset | no control output unknown | none unknown | run 11 (`make eco-xcheck`) | met |
| Line and branch coverage | >= 90% | 99.49% and 98.98%, no exclusion | run 11 sign-off | met |
| Mutants | 85% of 30, 70% of 20 | 96.7% and 100%; the survivor is proved equivalent by `make formal` | run 11 sign-off | met |

## Closed and open

Closed in release 1.1, on run 11's build:
- A reset pulse of any length that reaches both synchronizers of its pin
  produces no register access, acknowledge or interrupt that no transfer
  asked for. The bench's reset runs pulse `presetn`, `rst_n` and both
  from 0.37 ns to the minimum in each cycle of a crossing transfer, idle
  and in mid-traffic, and fail on release 1.0's RTL; `make formal` proves
  the access and acknowledge rules for any order of clock edges and any
  pulse lengths on release 1.1 and finds the repeated access on release
  1.0. The reset architecture was reviewed (`doc/design_review.rst`,
  section 3).
- The ECO is a script on release 1.0's routed database
  (`make eco-functional`), signed off with its own configuration.
- Early Liberty models for hold, the flow's final report with per-corner
  parasitics, the release naming and the scan-chain wording of run 10's
  record (below).

Open:
- One `make signoff` call from a clean checkout of the release commit, and
  `signoff run signoff/hdr_engine_eco.toml --release` and `make views` on
  that build. Run 11 did each step on run 10's database instead. The call
  takes about six hours, so it has to start at the beginning of a session;
  `make signoff-1.0` and `make signoff-1.1` split it in two if the work
  folder is kept between sessions.
- A pulse at the limit of the synchronizer cells' minimum reset pulse width
  that reaches one synchronizer of its pin and not the other can still
  repeat an access (findings E4 and E5). `make formal` lists it as a known
  open counterexample. A four-phase reset handshake would close it.

Noticed and left as they are:
- Hold at FF is met by 4.2 ps; the margin is thin.
- The VSS drop is 1.824%, 0.18 points under the limit.
- The DRC deck ran on a random 173 of 864 windows, as sign-off draws
  them; the rest were not run.
- Both the ECO round of release 1.0 and the functional ECO route the whole
  block again from its guides, because routing the changed nets over the
  kept wires did not converge; each needs about 37 GB and 50 to 60
  minutes at 10 threads and must run alone.
- The asynchronous clear of `u_reset_cross_c` comes from logic of five
  `pclk` signals, three of them scan flip-flops (finding E6).
- A `presetn` pulse after which `clk` stays stopped makes crossing
  accesses wait with `apb_pready` low until `clk` runs (datasheet,
  section 5.2).
- Registers moved onto a new leaf arrive one buffer later than those
  left on their old leaf, and the balance does not see the new leaves.
  Strip buffer 0 bank 2's SRAM is still clocked 21.5 ps after its
  launching registers at FF.

The surviving mutant of release 1.1 is bit 6 of the merge's
`g_exposure[0].scale_sum` register stuck at 1, proven equivalent by
`make formal` (`tests/formal/`): it lies below the table index bits (20 to
16) at 32 entries, and the carry register beside it is always 0. The
table index register of lane 0 and its whole input cone are split out of
merge, so that the rest of merge sees the mutant only at that part's
ports, and a miter of the original part against the mutated one is
proven by k-induction (SymbiYosys, Yices) from a start of zeros. Release
1.0's second survivor, `req_new` stuck at 1 in the capture of the
crossing's `access_wdata`, was set aside in release 1.1's draw by
sign-off's own rule; its proof in `make formal` still runs on release
1.0's `apb_regs` behind the four reset synchronizers for reset pulses of
at least 32 `clk` and 6 `pclk` cycles. Each proof also runs a mutant that
is not equivalent and must find a counterexample for it.

## Delivery

The block is handed to chip integration as the items below. The views are
built by `make views` into `build/views` from a routed database
(`VIEWS_WORK`); release 1.1's are built from the functional ECO's result
with `VIEWS_WORK=build/release11/eco`. None of them is committed. The
integration datasheet is `doc/integration.rst`.

| Item | Where it is, or what builds it | Run |
|---|---|---|
| GDS | `build/views/hdr_engine.gds`, the flow's merged `6_final.gds`, by `make views` | run 11 after the functional ECO (`make eco-views`, built and read back) |
| Abstract (LEF) | `build/views/hdr_engine.lef`, by `make views` | run 11 after the functional ECO (`make eco-views`, built and read back) |
| Netlist | `build/views/hdr_engine.v` (logical) and `build/views/hdr_engine_lvs.v` (physical cells and supplies), by `make views` | run 11 after the functional ECO (`make eco-views`, built and read back) |
| SDC | `build/views/hdr_engine_func.sdc` and `hdr_engine_shift.sdc`, written from `flow/constraints/` by `make views` | run 11 after the functional ECO (`make eco-views`, built and read back) |
| Extracted timing: SPEF | `build/views/hdr_engine_{SS,TT,FF}.spef`, extracted from the routed database by `make views` | run 11 after the functional ECO (`make eco-views`, built and read back) |
| Extracted timing: Liberty, setup | `build/views/hdr_engine_{SS,TT,FF}.lib`, `func` mode, one session a corner, checked against the netlist and SPEF to 1 ps by `make views` | run 11 after the functional ECO (`make eco-views`, built and read back) |
| Extracted timing: Liberty, hold | `build/views/hdr_engine_{SS,TT,FF}_early.lib`, the late model with each clock-to-output table at the netlist's earliest arrival, checked the same way | run 11 after the functional ECO (`make eco-views`, built and read back) |
| Scan chain order | `build/views/scan_chains.txt`, by `make views` | run 11 after the functional ECO (`make eco-views`, built and read back) |
| Macro-placement script | `flow/scripts/macro_place.tcl` (committed) | runs 1 to 11 |
| Old-to-new bank map | `doc/bank_map.rst` (committed, one page) | design document, no run |

## Release 1.1

Release 1.1 is not released yet: its one-call sign-off run is open
(above). Its sources are release 1.0's with the patches in `eco/patches/`
(`01_apb_regs_reset_hold.patch`, the RTL; `02_bench_reset_pulse.patch`,
the bench), its layout is made by `make eco-functional` on release 1.0's
final database, and its sign-off configuration is
`signoff/hdr_engine_eco.toml`, which includes the same locked limits and
freezes pins, pin order, outline and placement against release 1.0's
database. Run 11's figures come from the patches, constraints and sign-off configuration of commit c4c2a9a; its layout was made by that commit's ECO script, except that nine cell names were changed on the routed database (`runs/run11_eco.rst`, section 1).

What changed between release 1.0 and release 1.1:
- RTL (by patch): each end of the register crossing waits for the other
  end's reset; crossing accesses wait after `presetn` until the `clk`
  domain has left reset; a transfer in flight at `rst_n` always ends with
  `apb_pslverr` = 1. Six flip-flops, 15 gates and three tie cells were added.
- Datasheet: section 5.2 (crossing accesses may wait one more `pclk`
  cycle after `presetn`) and section 5.4 (reset pulses of any length).
- Hand-off: early Liberty models for hold; the flow's final report reads
  its parasitics per corner, so its hold figure is sign-off's.
- Release naming: releases are named by their commit. No release tag is
  held in the repository.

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

Release 1.0's RTL, bench, constraints and flow scripts stay as they are in
later commits, so `make signoff-1.0` still rebuilds its database. The
commits after d3ffa73 add release 1.1's patches and scripts, the records
of runs 10 and 11, and two hand-off corrections that change reports and
views but not the database (the final report's per-corner parasitics,
shown to leave `6_final.odb` byte-identical on run 10's databases, and
the early Liberty models). The README of d3ffa73 itself describes the
state before its release run.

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
