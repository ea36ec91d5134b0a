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

![Routed layout, run 8](runs/run8_final_routing.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the old-to-new bank map is `doc/bank_map.rst`, the
review findings are in `doc/design_review.rst`, and the datasheet for chip
integration is `doc/integration.rst`.

## Status

The block is **not signed off**. Run 8 (`runs/run8_routed.rst`) is the
first closure run on the frozen RTL (commit 7f8de1b) and the frozen
outline (354.78 x 236.52 um), with the supply grid of commit c3d2960 and
the clock tree of commit 7594233, routed to the GDS with zero routing
violations. Its full sign-off run, in one call in both modes (`func`,
`shift`) at SS, TT and FF, is recorded in `runs/signoff.csv` and
`runs/signoff_run8.txt`:

    signoff run signoff/hdr_engine.toml -D work=build/run8 -j 12 --record

The verdict is SIGNOFF OPEN: 27 checks pass, six are N/A (antenna: the kit
has no antenna rules; frozen, rebuilt, levels, faults: nothing of the kind
is listed; record: the figures were written, not compared), and one is
open and stands in `signoff/pending`: `slack`, hold at FF -3.4 ps on 2 of
36,297 endpoints, both inputs of the SRAM of strip buffer 0, bank 2. Run 8
was built stage by stage in one work folder, not by `make signoff` from a
clean checkout, and the ECO round was not run on it.

Figures below come from run 8 and its sign-off run unless a source says
otherwise. Bench, coverage and mutant figures are on the RTL of commit
7f8de1b.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, OCV, 28 ps uncertainty | WNS >= 0 | +15.1 ps | run 8 sign-off | met |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | -3.4 ps at FF on 2 of 36,297 endpoints, func and shift (`u_strip_buffer_0.coord_slot[2]` to `u_bank_2.u_ram/addr_in[5]`) | run 8 sign-off | open |
| Clock pin slew at TT | <= 60 ps | 26.3 ps worst | run 8 sign-off | met |
| Slew, capacitance, fanout | Liberty (320 ps) | no violation | run 8 sign-off | met |
| Port registers' clock arrival | within 5% of the period of the mean | 34.7 ps (limit 46.3 ps) | run 8 sign-off | met |
| Sample latency | <= 6 cycles | 6 cycles, every alignment | run 8 sign-off (bench `align`) | met |
| Cycles per output pixel, 64-row band | <= 1.9 | 1.213 (14,911 / 12,288) | run 8 sign-off (bench `workload`) | met |
| Frame time, 20 stripes of 2160 rows | <= 16,000,000 cycles | 1.00803e+07 | run 8 sign-off (goal `frame_cycles`) | met |
| Die area (frozen outline) | 83,720 to 84,560 um2 | 83,912.6 um2 (354.78 x 236.52 um) | run 8 sign-off (goal `die_area_um2`) | met |
| SLVT share of cells | <= 28% | 5.8% of 104,505 standard cells | run 8 (`make final-checks`) | met |
| Static IR drop per rail | <= 2% | VDD 0.97% (6.8 mV), VSS 1.78% (12.5 mV); 120.78 mW at TT on the workload | run 8 sign-off | met |
| fakeram7_256x256 anywhere | none | absent from macro list, netlists, DEF, database and GDS | run 8 (`make withdrawn-check`) | met |
| Utilization over the L | 52% (within 3 points) | 52.45% (33,007.4 um2 without fill over 62,934.4 um2) | run 8 (`make final-checks`) | met |
| Synthesized cells | 50,000 planned, 100,000 locked bound | 96,804 | run 8 sign-off (`size`) | within bound |
| Clock insertion and skew, all registers and SRAM clock pins (extracted) | reported | SS 358.5 to 436.9 ps, skew 78.4 ps; FF 201.8 to 255.6 ps, skew 53.8 ps; SRAMs -15.3 to +18.8 ps from their launching registers at FF | run 8 (`make final-checks`) | reported |
| Detailed routing | no violation | 0 | run 8 sign-off | met |
| LVS | clean | pass (no device extraction in the kit; metal traced to pins) | run 8 sign-off | met |
| DRC | no violation beyond a stock block's classes | 0 (the deck ran on 173 of 864 windows) | run 8 sign-off | met on the windows run |
| Scan shift, every chain of the final netlist | pass | 8 chains pass; a broken copy fails on chains 2 and 5 | run 8 (`make scan`) | met |
| Four-state run from reset | no control output unknown | 3,302 `clk` and 609 `pclk` edges, none unknown | `make xcheck`, RTL of 7f8de1b | met |
| Line and branch coverage | >= 90% | 99.49% and 98.98%, no exclusion | run 8 sign-off | met |
| Mutants | 85% of 30, 70% of 20 | 96.7% and 95.0%; both survivors proven equivalent by `make formal` | run 8 sign-off | met |

## Closed and open

Closed in run 8, each at its cause in the scripts that build the
database (`runs/run8_routed.rst`): the routing violations and LVS shorts
(supply stacks two cuts wide with their middle vias on the routing
tracks, and signal pins placed after the grid, clear of its shapes; the
grid's cuts above V1 fell from 487,501 to 292,979); the clock pin slew
(registers far from their clock driver get a leaf of their own); the slew
at FF (a fanout bound of 40 and a 10% slew margin in repair); and the SRAM
clock branches (tapped near each pin, last buffer at the pin, balanced to
the launching registers: SRAM clock slews 15.7 to 40.9 ps, against 76.9 ps
in run 7). `make signoff` now rebuilds from a clean checkout to the GDS,
runs the ECO round, the sign-off command and every project check, and
fails unless the verdict is SIGNOFF PASS. CI judges placement, coverage
and the goals on its own placed database. `make views` builds and reads
back every hand-off view. The synthesis settings were compared with the
platform's (`runs/synth_settings.rst`: 8.4% less cell area but setup
-380 ps at placement), and the project's are kept.

Open:
- Hold at FF at the SRAM of strip buffer 0, bank 2 (-3.4 ps on
  `addr_in[5]` and one other input). Its clock arrives 18.8 ps after
  its launching registers at FF, because no tree net within 50 um of its
  clock pin is early enough and the balance can only delay an SRAM. The
  ECO round (`make eco`) repairs hold after routing but has no routed
  result yet; its router pass over the whole design needs about 34 GB, so
  it must run alone.
- No `make signoff` run from a clean checkout has been made. Run 8 was
  built stage by stage, with placement and clock-tree stages repeated in
  its work folder where their scripts changed.
- Release 1.0 has not been made (below).

Noticed and left as they are:
- The VSS drop is 1.78%, up from 1.155%, with the narrower stacks: 0.22
  points under the limit.
- The DRC deck ran on a random 173 of 864 windows, as sign-off draws
  them; the rest were not run.
- Sign-off still counts the two equivalent mutants as survived, because
  its own proof of each is undecided within its time limit.
- The Liberty models written by `make views` use one clock-to-output
  value per edge for setup and hold; the earliest output arrival on the
  netlist is up to 24.4 ps (SS) before the model's, on `sin_ready`. The
  check prints this and does not fail on it.
- A `presetn` pulse shorter than the specified minimum can leave the
  register crossing's `clk` side out of reset with a stale request
  toggle, which it then takes as a new request (found by the mutant
  proof's reset assumption; outside the specification's reset minimum).
- Registers moved onto a new leaf arrive one buffer later than those
  left on their old leaf, and the balance does not see the new leaves.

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
| GDS | `build/views/hdr_engine.gds`, the flow's merged `6_final.gds`, by `make views` | run 8 (`make views VIEWS_WORK=build/run8`, built and read back; no ECO round yet) |
| Abstract (LEF) | `build/views/hdr_engine.lef`, by `make views` | run 8 (built and read back; no ECO round yet) |
| Netlist | `build/views/hdr_engine.v` (logical) and `build/views/hdr_engine_lvs.v` (physical cells and supplies), by `make views` | run 8 (built and read back; no ECO round yet) |
| SDC | `build/views/hdr_engine_func.sdc` and `hdr_engine_shift.sdc`, written from `flow/constraints/` by `make views` | run 8 |
| Extracted timing: SPEF | `build/views/hdr_engine_{SS,TT,FF}.spef`, extracted from the routed database by `make views` | run 8 (built and read back; no ECO round yet) |
| Extracted timing: Liberty | `build/views/hdr_engine_{SS,TT,FF}.lib`, `func` mode, one session a corner, checked against the netlist and SPEF to 1 ps by `make views` | run 8 (built and read back; no ECO round yet) |
| Scan chain order | `build/views/scan_chains.txt`, by `make views` | run 8 |
| Macro-placement script | `flow/scripts/macro_place.tcl` (committed) | runs 1 to 8 |
| Old-to-new bank map | `doc/bank_map.rst` (committed, one page) | design document, no run |

## Release 1.0

Release 1.0 has not been made. It waits for a `make signoff` run from a
clean checkout of the release commit, with the ECO round, and for
`signoff run signoff/hdr_engine.toml --release` on the same build. No
commit is tagged `v1.0`. The best routed database so far is run 8's,
which is not signed off: hold at FF misses by 3.4 ps on two inputs of
one SRAM, and every other check passes.

Figures in this file come from run 8, built from the scripts of commit
7594233; the sign-off run's record is `runs/signoff_run8.txt`.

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
| `make formal` | Equivalence proofs of the two surviving mutants, each with a non-equivalent mutant that must fail (about 4 minutes) |
| `make place` | Synthesis, floorplan and placement in `build/hdr_engine` |
| `make cts`, `make route`, `make final` | Clock tree, routing, and fill, final report and GDS (with the withdrawn-shape check on every view) |
| `make eco` | One ECO round on `FLOW_WORK`'s routed database into `ECO_WORK`: extraction in its own session, slow clock pins moved or buffered, setup then hold repair, legalisation of the new cells only, new guides for the changed nets and a detailed route of the whole block from its guides, final report and GDS (needs about 36 GB). A round that changes nothing passes the routed database on unchanged |
| `make signoff` | The sign-off run from a clean checkout: empties `FLOW_WORK` and `ECO_WORK`, builds to the GDS (`make final`), runs the ECO round (`make eco`), then `make signoff-run`, `make scan`, `make xcheck`, `make final-checks` and `make withdrawn-check` on the ECO's result. Every check runs even when one fails, and the run fails at the end with the list of failed steps. `FLOW_THREADS` (default 6) sets the thread count. It takes about three to four hours and needs about 36 GB |
| `make signoff-run` | The sign-off command on `ECO_WORK`'s result, in both modes in one call, into `build/signoff/full` (`SIGNOFF_OUT`), with its figures written to `runs/signoff.csv`; it fails unless the verdict is SIGNOFF PASS |
| `make views` | The hand-off views (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode) from `VIEWS_WORK`'s routed database (default `build/eco`) into `build/views`, each read back, and the Liberty models checked against the netlist with its SPEF to 1 ps |
| `make grid-drop` | The flow's own drop analysis of a database's supply grid, as laid or laid again by the current `pdn.tcl`, for grid comparisons |
| `make pdn-relay` | Lays the supply grid again on a globally routed database into `RELAY_WORK` (vias only) |
| `make withdrawn-check` | The withdrawn-shape check on every final view |
| `make scan` | Scan shift through every chain of the final netlist, and the same on a broken copy that must fail |
| `make final-checks` | Floorplan targets and utilization over the L, Vt mix, and clock insertion delay, skew and each SRAM's clock slew and offset from its launching registers, on the final database |
| `make xcheck` | Four-state Icarus run from reset: no control output unknown |

`build/` may be a link to a folder outside the checkout.
