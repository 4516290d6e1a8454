# Antbird-NVB

Antbird-NVB is the command path of an NVMe-oF to NVMe zoned-storage bridge, on ASAP7 at 800 MHz. It takes 256-bit command capsules from the fabric transport engine at the west edge, rewrites them into local submission entries, serializes zone appends into writes at a shadow write pointer, holds reads behind overlapping unfinished writes, and sends the entries east to the PCIe queue engine. Drive completions come back from the east and leave west as response capsules. The block is one flat level, `antbird_nvb`, with ten SRAM macros in a row along the south edge of a 5:1 strip.

![The finished block: SRAM macros in a row along the south edge, standard cells, the north pins, and the vertical signal layers M3, M5 and M7 (runs/layout_final.png, block of signoff_14)](runs/layout_final.png)

Release 1.3 is signed off. One `make signoff` from a clean checkout of commit 498e361 with an empty build folder built the block and signed it off: its sign-off run, signoff_14 (`signoff run signoff/antbird_nvb.toml -j 12 --record`), ends SIGNOFF PASS with 28 checks passed, the lock check among them, in `func` and `shift` at SS, TT and FF, and `signoff run signoff/antbird_nvb.toml --release -j 12` on the same block (release_05) ends SIGNOFF PASS with 29. The block is the ninth pass's, which signoff_13 had signed off after building it in two steps: the GDS geometry, the netlist and the parasitics are the same, so `make signoff` at the release's commit rebuilds the released block (runs/route_16.rst, doc/release.rst). Requirement 6 (stage margins) is met in that pass; requirement 5 (RC correlation) is not, and the project's clock arrival check fails on its own limits, which are tighter than the sign-off limits; both are listed below and in `signoff/pending`.

The flow at the head of the repository builds a different clock distribution, and its first pass is not signed off. In the eleventh pass, one `make signoff` from a clean checkout of commit 087c9b3, `core_clk` reaches the logic over a trunk built at the tree stage from the floorplan (16 taps, four levels of splits from the core's centre), and the estimates take layer values refitted to the tenth pass's route. Its sign-off run, signoff_16, ends SIGNOFF FAIL with 27 checks passed: setup misses by 20.0 ps at SS on 2 of 31,599 endpoints, after the ECO's second round routed every signal net again. Port register skew (31.1 ps at SS, 27.0 at TT, 24.0 at FF) and clock pin slew (49.7 ps at TT) are better than release 1.3's, but the project's clock check still fails on the insertion (507.4 ps against 500), on 11 port registers at +31 ps and on the trunk's first split (134.3 ps of slew against 100), so the block is not released (runs/route_19.rst). Release 1.3 stays the released block, and `make signoff` at its tag rebuilds it.

## Targets and results

Figures are from the tenth pass: its stages place_18 to route_16, the ECO rounds eco_45 and eco_46, the sign-off run signoff_14 and the project's checks, all inside one `make signoff` at commit 498e361, and the release run release_05 on the same block (runs/route_16.rst).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 800 MHz at SS 0.63 V 100 C, setup uncertainty 25 ps | +16.6 ps at SS, +251.5 ps at TT, +342.8 ps at FF | signoff_14 |
| Hold | at every corner, uncertainty 8 ps | +14.6 ps at SS, +12.6 ps at TT, +7.3 ps at FF | signoff_14 |
| Command rate | one command every 2 cycles | 2 cycles at 16 window entries; 2.000 at 16, 32 and 48 in the window-size script on the frozen RTL, not run again here | signoff_14 bench; window-size script |
| Capsule to submission latency | at most 12 cycles | 11 cycles | signoff_14 bench |
| Size | about 50,000 cells, estimated before trial synthesis; planned 67,857 at `WINDOW_ENTRIES` = 16 (doc/plan.rst, Size), at most 100,000 | 67,847 cells in the synthesized netlist | signoff_14 |
| Outline and starting utilization | 5:1 strip, 53%; die at most 37,670 um2 | 433.08 x 86.67 um die (37,535 um2), 58.0% finished | signoff_14; check-utilization on its block |
| SLVT share | at most 35% of cells | 3.6% on the finished block | check-vt on signoff_14's block |
| Stage margins | a setup margin at placement, clock tree and global route, with its reason | -17.1 ps against -18 ps, +1.2 ps against -3 ps, +28.1 ps against +10 ps | place_18, cts_26, grt_19 |
| Layer RC correlation | 200 worst endpoints within 20 ps | 136 beyond, up to 61.9 ps, the estimate pessimistic | route_16 |
| Port register skew | within 62.5 ps of the mean | 34.1 ps at SS, 42.2 ps at TT, 46.6 ps at FF | signoff_14 |
| Clock pin slew | at most 60 ps at TT | 59.4 ps | signoff_14 |
| Pin slew | at most 320 ps | 310.9 ps at SS | signoff_14 |
| Static IR drop | 3% per rail, 3 mW per macro | 2.13% (14.9 mV) with M5 and M6 straps every 10.8 um | signoff_14 |
| Power | reported | 66.0 mW on the bench workload at TT | signoff_14 |
| DRC, LVS, routing | clean | 0 DRC violations, LVS clean, 0 router violations after seven passes in 15.4 minutes at 12 threads, and after eight and seven passes in the ECO rounds | signoff_14, route_16, eco_45, eco_46 |

Release 1.3 against release 1.2 (the eighth pass, runs place_15 to signoff_09 and release_03 in runs/route_13.rst):

| Figure | Release 1.2 | Release 1.3 | Run |
| --- | --- | --- | --- |
| Setup at SS, hold at FF | +18.7 ps, +6.3 ps | +16.6 ps, +7.3 ps | signoff_09, signoff_14 |
| Port register skew at SS, TT, FF | 35.1, 38.9, 43.9 ps | 34.1, 42.2, 46.6 ps | release_03, signoff_14 |
| Clock pin slew at TT, at most 60 ps | 54.0 ps | 59.4 ps | release_03, signoff_14 |
| Pin slew at SS, at most 320 ps | 295.5 ps | 310.9 ps | release_03, signoff_14 |
| The project's clock arrival check | 9 problems at SS: insertion 510.2 ps and 8 port registers; FF not reported | 19 problems at SS and 34 at FF, all port registers; insertion 496.0 ps | make checks on each block; make check-clocks on signoff_14's |
| Delay cells after the tree stage | 3,127 | 3,123 | cts_23, cts_26 |
| Stage margins | -17.1, +1.2, +20.6 ps | -17.1, +1.2, +28.1 ps | place_15, cts_23, grt_16; place_18, cts_26, grt_19 |
| RC correlation, endpoints beyond 20 ps | 137 | 136 | route_13, route_16 |
| Static drop, power | 2.13%, 66.0 mW | 2.13%, 66.0 mW | release_03, signoff_14 |
| Rebuilt by one `make signoff` at the release's commit | no: signoff_10 failed on hold and clock pin slew | yes: signoff_14 | runs/route_13.rst, runs/route_16.rst |

The eleventh pass against release 1.3 (runs/route_19.rst):

| Figure | Release 1.3 | Eleventh pass | Run |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS, 28 passed | SIGNOFF FAIL, 27 passed, setup -20.0 ps at SS | signoff_14, signoff_16 |
| Hold at FF | +7.3 ps | +0.8 ps | signoff_14, signoff_16 |
| Port register skew at SS, TT, FF | 34.1, 42.2, 46.6 ps | 31.1, 27.0, 24.0 ps | signoff_14, signoff_16 |
| Clock pin slew at TT | 59.4 ps | 49.7 ps | signoff_14, signoff_16 |
| Insertion at SS (the project's limit 500 ps) | 496.0 ps | 507.4 ps | make checks on each block |
| Port registers beyond 30 ps of the budgets' mean | 16 at SS, 23 at FF | 11 at SS (at most +31.1 ps), none at FF | clock_mean_03; make checks on signoff_16's block |
| Trunk slew at SS (the project's limit 100 ps) | 198 ps at the level-4 leaves' inputs | 134.3 ps at the first split's inputs | clock_trace_01; make checks on signoff_16's block |
| Delay cells after the tree stage | 3,123 | 1,727 | cts_26, cts_34 |
| RC correlation, 200 worst by estimate and by extraction beyond 20 ps | 136 and 105 | 87 and 61 | route_16 and rc_decomp_01; route_19 and rc_decomp_02 |
| Stage margins | -17.1, +1.2, +28.1 ps, met | -17.1, -14.8, +16.3 ps against -20, -5, +25 ps | place_18, cts_26, grt_19; place_20, cts_34, grt_22 |

The SRAM paths rest on the macros' typical-only timing views, so their figures are estimates. runs/runs.rst lists every run, and doc/release.rst describes the releases.

## Using it

The tools needed are those installed on the team's ASAP7 machine: `signoff` (the sign-off command), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, and rumur (Debian package) for the protocol models. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command. Checks that no shared flow file names the block, then runs `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement with its checks, the floorplan check and its bad inputs, and `signoff run --early` on the placed database |
| `make place` | Synthesis, floorplan, power grid, placement with scan stitching, into `build/antbird_nvb/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish`, `make views` | The later stages: clock tree, global route, detailed route, the scripted ECO on the routed database, fill and GDS, and the hand-off views (LEF, early and late Liberty a corner at a time, netlist, SPEF, SDC) |
| `make checks`, `make checks-fail` | The project's own checks of a finished block (RC correlation, stage margins, SLVT share, clock arrival, utilization, reset and scan simulations, the testbench that reaches inside the design, the views' read-back and the comparison of the early and late views with flat timing within 4 ps), and each on its bad input |
| `make bench-internal` | The bench's runs in a testbench that wraps the sign-off bench and reaches inside the design: the APB bridge's capture order and the counters' carry into their high words |
| `make violation-map` | Maps a detailed route's violations against macros, port buffers, clock gates, taps and the grid's via stacks, as a table and a picture under `runs/` |
| `make layer-rc`, `make rc-endpoints` | Fit the estimates' per-layer resistance and capacitance to the route stage's extraction (a report; `flow/lib/defaults.tcl` takes the values by hand), and compare the 200 worst endpoints' estimate with extraction under the present values |
| `make rc-decompose` | Splits each of the 200 worst endpoints' difference between the global-route estimate and extraction into launch clock, capture clock and data, then by net and by kind of net, for the worst by estimate and by extraction |
| `make clock-trunk-arithmetic` | The clock trunk level by level at SS from the fitted layer values on the routed wires, and the taps' arrivals computed, at the tree stage, at global route and extracted, as the tables of doc/plan.rst |
| `make route-reuse` | Counts the signal nets whose routed wires differ between the route stage's database and the finished block |
| `make handoff` | Gathers the routed and finished databases, the views and the timing, power, IR-drop, DRC and LVS reports and the sign-off report into `build/handoff`, with a manifest of sizes and SHA-256 sums |
| `make signoff` | Rebuilds from a clean checkout to GDS, then runs `signoff run signoff/antbird_nvb.toml` and the project's checks; it takes hours and runs outside CI |
| `make picture`, `make picture-final` | Redraws `runs/layout.png` from the placed database, and `runs/layout_final.png` and `runs/clock_tree.png` from the finished one |
| `make model` | Checks the two Murphi models of the ordering rules (outside CI, about 8 minutes) |
| `scripts/bench_window_sizes.sh` | Runs the rate tests at 16, 32 and 48 window entries |

Each stage writes its database and reruns only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, with the macro models in `rtl/models/` |
| `tb/` | Reference model and self-checking testbench |
| `model/` | Murphi models of the command messages and the serializer and tracker pipeline |
| `flow/lib/` | The flow library, one script per stage, shared by every block, with the flow's defaults (RC tables, stage setup targets and margins) that a block's setup can override by name |
| `flow/blocks/antbird_nvb/` | This block's setup, floorplan and clock files |
| `flow/constraints/` | Constraints for the `func` and `shift` modes |
| `signoff/` | Sign-off configuration, the locked limits, and the open items |
| `doc/` | Plan, interface, constraints and the design review |
| `runs/` | Table of runs and the record of each run that decided something |

## Status

Release 1.0 is commit f7c0e1f. Release 1.1 is the signed-off block of the sixth pass, release 1.2 that of the eighth, and release 1.3 that of the tenth: signoff_14 passes all 28 checks that apply, and the release run on it (release_05) ends SIGNOFF PASS with 29 (doc/release.rst). Closed: specification, protocol models, RTL, testbench, technology set-up, constraints for both modes, floorplan, power grid, placement with scan chains, clock tree, global and detailed routing, the ECO on the routed database, fill and GDS, the hand-off views with their read-back and their comparison with flat timing, the testbench that reaches inside the design on every run, the stage margins of requirement 6 as met in the tenth pass, and sign-off of release 1.3. The reset and scan shift simulations pass on the final netlist of signoff_14's block.

The ECO (`make eco`) runs twice on the routed database. Each round sizes and moves clock cells (this block's `eco_clock.tcl`), repairs slew, setup and hold with the nets that it makes estimated from their placement and all others from the extraction, legalizes only what changed, removes every signal wire, takes the changed nets' guides from a full global route and gives the untouched nets back the guides that they were routed on (commit 80bfb81), and routes every signal net again in detail. The second round repairs on the first round's own extraction. Clock drivers and sinks move in the first round only (286f606), and a driver that a round moves, or whose sinks it changes, is sized only by the next round. Each round writes every clock trunk net's wire and guide length by layer.

Open, and weaknesses found:

- The eleventh pass's block fails sign-off on setup, -20.0 ps at SS on 2 endpoints (signoff_16). The ECO's first round repaired setup to +0.7 ps, and its second round, which found nothing to repair at SS, moved the path by 20.7 ps when it routed every signal net again. The path starts at a free register behind two of the tree stage's balancing buffers (82.3 ps of launch delay). In `signoff/pending` as `antbird_nvb:slack`.
- The RC correlation of requirement 5: 61 of the 200 worst endpoints by extraction, and 87 by estimate, beyond 20 ps on route_19 (rc_decomp_02). The three attempts at its causes, the clock nets' estimate, the layer adjustments against detours and the refit to the present routes, are in `signoff/pending` with what limits it, coupling that varies within a layer.
- The project's clock arrival check fails at SS on the eleventh pass's block: insertion 507.4 ps against 500, 11 port registers at +30.9 to +31.1 ps against 30, and 134.3 ps of slew at the trunk's first split against 100, whose two 107 um branches the router drew on M4 at the single width. The flow now puts a repeater in every trunk branch longer than 80 um (commit db23493), which takes that slew to 57.0 ps on the global-route estimate (grt_23); no pass has routed it yet. The insertion grows with the repeater (the latest register 517.2 to 522.9 ps on the estimate).
- The stage margins of the tree stage (-14.8 ps against -5) and global route (+16.3 ps against +25) are missed in the eleventh pass (`signoff/pending`).
- The ECO cannot keep a net's wires. Each round removes every signal wire and routes every signal net again in detail, which took 64 of the flow's 124 minutes in the tenth pass, so a metal-only ECO or a small functional one cannot be made with it, and a round's own routing moves the timing that the round repaired (signoff_16). Between route_19 and the eleventh pass's finished block, 53,938 of the 75,463 signal nets routed in both (71.5%) have different wires (route_reuse_02; 71.7% for the tenth pass, route_reuse_01, `make route-reuse`).
- `fab_rsp_tready` is the port where the views and flat timing differ most on signoff_14's block, as on release 1.2's (3.9 ps of input hold at SS in the view's favour, against the 4 ps allowed), and why has not been traced.
- The project's clock check now counts port registers from the port budgets' mean, the mean of each register's midpoint of early and late arrival, as sign-off's port register skew does (clock_mean_01). The ECO's port skew repair still measures from the mean of the late arrivals, since it times both corners in one session.
- Hold at FF on the eleventh pass's block is +0.8 ps, against +7.3 ps on release 1.3's.

Repeatability: the ninth and tenth passes, each from a clean checkout at the flow's fixed thread counts, gave the same block, the first as the steps of `make signoff` at two commits and the second as one `make signoff`. Earlier, a `make signoff` did not repeat an earlier one exactly: the detailed placement's mirroring step gave a different result at the same inputs and thread count (runs/route_13.rst, Repeatability), and release 1.2 is a block that its flow does not rebuild (signoff_10).

The eleventh pass's `make signoff` from a clean checkout of 087c9b3 took 1 h 50 min of flow (12:57 to 14:47 UTC, of it 15.6 minutes of detailed routing) and 19 minutes of the sign-off command (runs/route_19.rst). The tenth pass's `make signoff` took 2 h 40 min on a machine that ran only a release run and short scripts beside it: 2 h 4 min of flow (of it 20 minutes of detailed routing and 64 of the two ECO rounds), 18 minutes of the sign-off command and 18 of the project's checks (runs/route_16.rst). One `make signoff` from a clean checkout (commit 0fcf1e1, the seventh pass) took 3 h 9 min: 2 h 19 min for the flow, 31 min for the sign-off command and 19 min for the project's checks, on a machine shared with other runs throughout (runs/route_12.rst). The ninth pass, run as the steps of `make signoff` in one checkout, took 50 minutes from synthesis to detailed routing, 62 minutes for the two ECO rounds, 9 for fill, GDS and views, and 22 for the sign-off command (signoff_12, runs/route_15.rst).

The testbench that wraps the sign-off bench (`make bench-internal`) checks that the core captures the APB hold registers no earlier than two core edges after the first synchronizer stage can see the request, on every access including those cut by a reset, and it fails on a bridge that captures one edge early. Its `counter_carry` run fails with the `counter_shadow` survivor's fault applied, but the sign-off command's mutant run cannot use its deposit, so mutants still survive there, each with its reason in the design review. Open items of the testbench are in `tb/pending` where there are any.

The chip's next block is not in this repository. What shows that the flow stands alone is `scripts/check_shared_flow.sh`, run by `make ci`, which fails on any name of this block in `flow/lib` or the technology set-up, and doc/flow_note.rst, which lists what a new block's folder holds.

## RTL freeze

RTL is frozen at commit cfa4bc3, whose RTL files are unchanged since 921e60c. At 53% starting utilization and a 5:1 outline the block is 434.59 um wide and 86.67 um high, 37,666 um2 of die (core 430.27 x 82.35 um, 35,433 um2), as run signoff_01 measured it. A later RTL change needs a reason from a report, a review row or a failing test.

One RTL change has been made since the freeze, at commit 2619f65: `counter_ones` in `control_registers` is declared as a packed array. Yosys widened the unpacked array as a memory, and two of its flops took names that the rtl check paired with the wrong RTL entries, which is the rtl check's failure in signoff_01 (runs rtl_01 to rtl_03 in runs/route_02.rst). Behaviour is unchanged, and the bench, coverage and mutant results are the same on the new RTL. Synthesis of the new RTL gives fewer cells, so at the same 53% and 5:1 the floorplan now derives a die of 433.08 x 86.67 um (37,535 um2), 1.51 um narrower than the frozen outline (`make ci` at commit 1623e2d, floorplan check). Layout has been built from it through global routing (runs place_08 to grt_07); its detailed route was stopped (route_03).
