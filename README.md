# Antbird-NVB

Antbird-NVB is the command path of an NVMe-oF to NVMe zoned-storage bridge, on ASAP7 at 800 MHz. It takes 256-bit command capsules from the fabric transport engine at the west edge, rewrites them into local submission entries, serializes zone appends into writes at a shadow write pointer, holds reads behind overlapping unfinished writes, and sends the entries east to the PCIe queue engine. Drive completions come back from the east and leave west as response capsules. The block is one flat level, `antbird_nvb`, with ten SRAM macros in a row along the south edge of a 5:1 strip.

![The finished block: SRAM macros in a row along the south edge, standard cells, the north pins, and the vertical signal layers M3, M5 and M7 (runs/layout_final.png, block of signoff_09)](runs/layout_final.png)

Release 1.2 is signed off. Run signoff_09 (`signoff run signoff/antbird_nvb.toml -j 12 --record` on the eighth pass's block, commit c78d185) ends SIGNOFF PASS with 28 checks passed, in `func` and `shift` at SS, TT and FF, and `signoff run signoff/antbird_nvb.toml --release -j 12` on the same block (release_03) ends SIGNOFF PASS with 29. The block was built by `make signoff` from a clean checkout of commit 436c86f through detailed routing (route_13), and its two ECO rounds, fill, GDS and views were then made at commit a4099d9, whose changes since 436c86f touch only the ECO's files, in a clean checkout's build folder into which the outputs through detailed routing had been copied with their content stamps (runs/route_13.rst, doc/release.rst). Requirement 6 (stage margins) is met in that pass; requirement 5 (RC correlation) is not, and the project's clock arrival check fails on its own tighter limits; both are listed below and in `signoff/pending`.

The seventh pass (runs/route_12.rst) had failed sign-off on one item, clock pin slew at TT (61.1 ps against 60 ps on 10 pins, signoff_07), on clock gates that the tree stage had left 10 to 20 um beside their registers. The eighth pass moves such gates to their registers' centre at the tree stage (commit 436c86f) and in the ECO (ec0a508); its ECO estimates the nets that its repairs make from their placement, so that a round no longer stops on RSZ-0074 at a net whose pins an earlier edit moved (1867079); and a clock driver that a round moves is sized only by the next round, on its new extraction (a4099d9), since sizing it on the extracted wire of its old place had put port registers 59.1 ps after the mean at SS. signoff_08, on the block of 1867079's ECO, already found nothing failing under the pending clock row.

## Targets and results

Figures are from the eighth pass: its stages place_15 to route_13, the ECO rounds eco_34 and eco_35, the sign-off run signoff_09, the release run release_03 on the same block, and the project's checks on that block (commits 436c86f to c78d185, runs/route_13.rst).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 800 MHz at SS 0.63 V 100 C, setup uncertainty 25 ps | +18.7 ps at SS, +289.1 ps at TT, +358.0 ps at FF | release_03 (signoff_09: +18.7 ps at SS) |
| Hold | at every corner, uncertainty 8 ps | +9.2 ps at SS, +15.8 ps at TT, +6.3 ps at FF | release_03 (signoff_09: +6.3 ps) |
| Command rate | one command every 2 cycles | 2.000 cycles at 16, 32 and 48 window entries | signoff_09 bench; window-size script |
| Capsule to submission latency | at most 12 cycles | 11 cycles | signoff_09 bench |
| Size | about 50,000 cells, estimated before trial synthesis; planned 67,857 at `WINDOW_ENTRIES` = 16 (doc/plan.rst, Size), at most 100,000 | 67,847 cells in the synthesized netlist | signoff_09 |
| Outline and starting utilization | 5:1 strip, 53%; die at most 37,670 um2 | 433.08 x 86.67 um die (37,535 um2), 58.0% finished | signoff_09; check-utilization on its block |
| SLVT share | at most 35% of cells | 3.7% on the finished block | check-vt on signoff_09's block |
| Stage margins | a setup margin at placement, clock tree and global route, with its reason | -17.1 ps against -18 ps, +1.2 ps against -3 ps, +20.6 ps against +10 ps | place_15, cts_23, grt_16 |
| Layer RC correlation | 200 worst endpoints within 20 ps | 137 beyond, up to 70.0 ps, the estimate pessimistic | route_13 |
| Port register skew | within 62.5 ps of the mean | 35.1 ps at SS, 38.9 ps at TT, 43.9 ps at FF | release_03 |
| Clock pin slew | at most 60 ps at TT | 54.0 ps | release_03 |
| Pin slew | at most 320 ps | 295.5 ps at SS | release_03 |
| Static IR drop | 3% per rail, 3 mW per macro | 2.13% (14.9 mV) with M5 and M6 straps every 10.8 um | release_03 |
| Power | reported | 66.0 mW on the bench workload at TT | signoff_09 |
| DRC, LVS, routing | clean | 0 DRC violations, LVS clean, 0 router violations after seven passes in 19.1 minutes at 12 threads, and after seven and eight passes in the ECO rounds | release_03, route_13, eco_34, eco_35 |

The eighth pass against the seventh, the last to fail sign-off (runs place_14 to signoff_07 in runs/route_12.rst):

| Figure | Seventh pass | Eighth pass | Run |
| --- | --- | --- | --- |
| Setup at SS, hold at FF | +13.8 ps, +5.0 ps | +18.7 ps, +6.3 ps | signoff_07, signoff_09 |
| Port register skew at SS, TT, FF | 36.4, 33.9, 35.7 ps | 35.1, 38.9, 43.9 ps | signoff_07, release_03 |
| Clock pin slew at TT, at most 60 ps | 61.1 ps on 10 pins, fails | 54.0 ps | signoff_07, release_03 |
| Mean and latest `core_clk` arrival at SS, the project's check | 433.5 ps, 486.4 ps | 436.3 ps, 510.2 ps | make checks on each block |
| The project's clock arrival check | 8 problems, all port registers | 9 problems: the insertion limit and 8 port registers | make checks on each block |
| Delay cells after the tree stage | 3,274 | 3,127 | cts_22, cts_23 |
| Stage margins | -17.1, +1.6, +23.4 ps | -17.1, +1.2, +20.6 ps | place_14, cts_22, grt_15; place_15, cts_23, grt_16 |
| RC correlation, endpoints beyond 20 ps | 103 | 137 | route_12, route_13 |
| Static drop, power | 2.13%, 65.9 mW | 2.13%, 66.0 mW | signoff_07; release_03, signoff_09 |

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
| `make layer-rc`, `make rc-endpoints` | Fit the estimates' per-layer resistance and capacitance to the route stage's extraction (a report; the setup file takes the values by hand), and compare the 200 worst endpoints' estimate with extraction under the setup file's present values |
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
| `flow/lib/` | The flow library, one script per stage, shared by every block |
| `flow/blocks/antbird_nvb/` | This block's setup, floorplan and clock files |
| `flow/constraints/` | Constraints for the `func` and `shift` modes |
| `signoff/` | Sign-off configuration, the locked limits, and the open items |
| `doc/` | Plan, interface, constraints and the design review |
| `runs/` | Table of runs and the record of each run that decided something |

## Status

Release 1.0 is commit f7c0e1f (tag `v1.0`). Release 1.1 (tag `v1.1`) is the signed-off block of the sixth pass. Release 1.2 (tag `v1.2`) is the signed-off block of the eighth pass: signoff_09 passes all 28 checks that apply, and the release run on it (release_03) passes 29 (doc/release.rst). Closed: specification, protocol models, RTL, testbench, technology set-up, constraints for both modes, floorplan, power grid, placement with scan chains, clock tree, global and detailed routing, the ECO on the routed database, fill and GDS, the hand-off views with their read-back and their comparison with flat timing, the testbench that reaches inside the design on every run, the stage margins of requirement 6, and sign-off. The reset and scan shift simulations pass on the final netlist of signoff_09's block.

The ECO (`make eco`) runs twice on the routed database. Each round sizes and moves clock cells (this block's `eco_clock.tcl`), repairs slew, setup and hold with the nets that it makes estimated from their placement and all others from the extraction, legalizes only what changed, removes every signal wire, takes the changed nets' guides from a full global route and gives the untouched nets back the guides that they were routed on (commit 80bfb81), and routes every signal net again in detail. The second round repairs on the first round's own extraction. Clock drivers and sinks move in the first round only (286f606), and a driver that a round moves, or whose sinks it changes, is sized only by the next round. Each round writes every clock trunk net's wire and guide length by layer.

The ninth pass, built from a clean checkout, passes sign-off: signoff_13 ends SIGNOFF PASS with 27 checks passed (setup +16.6 ps at SS, hold +7.3 ps at FF, clock pin slew 59.4 ps at TT against 60, port register skew up to 46.6 ps, pin slew 310.9 ps at SS, static drop 2.13%, power 66.0 mW). Its block was made by `make route` at commit 01f0dd9 and then `make eco`, `make finish views` and the sign-off command at commit 80bfb81 in the same checkout, with no input of synthesis to detailed routing changed between the two (runs/route_15.rst). `make checks`, the release run and `make handoff` were not run on it, so release 1.2 stays the released block. The passes before it (runs/route_13.rst, runs/route_15.rst):

- signoff_10 (the flow of release 1.2 in one `make signoff`): hold -23.2 ps at FF and clock pin slew 61.7 ps at TT. The ECO's second round had sized a leaf on a trunk clock net, and the net came back from routing with 112 um on M2 and M3.
- signoff_11 (commit f40ffe8, a full global route of every signal net in each ECO round): 8 pins up to 341.4 ps against the 320 ps slew limit, on untouched nets drawn on new routes after the last repair.
- signoff_12 (commit 64cd3a5, only the changed nets routed globally, against the kept wires): one clock pin at 90.5 ps at TT, a stray sink whose changed leaf net was drawn with 140 um on M2 and M3. `make checks` on that block ends with status 0, with the RC correlation and clock arrival checks open.

The clock pin slew margin is thin (0.6 ps at TT on the stray sink `u_completion_builder.error_credit_result`, 66 um from its leaf driver), and the ECO's last round cannot act on such a sink.

Open, each with its figure and run in `signoff/pending`: the RC correlation of requirement 5 (137 of the 200 worst endpoints beyond 20 ps on route_13; 39 on route_10, the best), after three attempts; and the project's clock arrival check, whose own limits (insertion 500 ps, port registers 30 ps and SRAM clock pins 50 ps from the mean) are tighter than the sign-off limits, and which on signoff_09's block misses on the insertion (510.2 ps at SS, on the 13 registers of one clock gate whose leaf driver the ECO's second round moved 43 um away and could no longer size) and on 8 port registers (-39.5 to +31.1 ps at SS). The sign-off margin on setup is 18.7 ps at SS. `fab_rsp_tready` is the port where the views and flat timing differ most (3.9 ps of input hold at SS, against the 4 ps allowed), and why has not been traced. A `make signoff` does not repeat an earlier one exactly: the detailed placement's mirroring step gave a different result at the same inputs and thread count (runs/route_13.rst, Repeatability), so a block is signed off as built.

One `make signoff` from a clean checkout (commit 0fcf1e1, the seventh pass) took 3 h 9 min: 2 h 19 min for the flow, 31 min for the sign-off command and 19 min for the project's checks, on a machine shared with other runs throughout (runs/route_12.rst). The ninth pass, run as the steps of `make signoff` in one checkout, took 50 minutes from synthesis to detailed routing, 62 minutes for the two ECO rounds, 9 for fill, GDS and views, and 22 for the sign-off command (signoff_12, runs/route_15.rst).

The testbench that wraps the sign-off bench (`make bench-internal`) checks that the core captures the APB hold registers no earlier than two core edges after the first synchronizer stage can see the request, on every access including those cut by a reset, and it fails on a bridge that captures one edge early. Its `counter_carry` run fails with the `counter_shadow` survivor's fault applied, but the sign-off command's mutant run cannot use its deposit, so mutants still survive there, each with its reason in the design review. Open items of the testbench are in `tb/pending` where there are any.

The chip's next block is not in this repository. What shows that the flow stands alone is `scripts/check_shared_flow.sh`, run by `make ci`, which fails on any name of this block in `flow/lib` or the technology set-up, and doc/flow_note.rst, which lists what a new block's folder holds.

## RTL freeze

RTL is frozen at commit cfa4bc3, whose RTL files are unchanged since 921e60c. At 53% starting utilization and a 5:1 outline the block is 434.59 um wide and 86.67 um high, 37,666 um2 of die (core 430.27 x 82.35 um, 35,433 um2), as run signoff_01 measured it. A later RTL change needs a reason from a report, a review row or a failing test.

One RTL change has been made since the freeze, at commit 2619f65: `counter_ones` in `control_registers` is declared as a packed array. Yosys widened the unpacked array as a memory, and two of its flops took names that the rtl check paired with the wrong RTL entries, which is the rtl check's failure in signoff_01 (runs rtl_01 to rtl_03 in runs/route_02.rst). Behaviour is unchanged, and the bench, coverage and mutant results are the same on the new RTL. Synthesis of the new RTL gives fewer cells, so at the same 53% and 5:1 the floorplan now derives a die of 433.08 x 86.67 um (37,535 um2), 1.51 um narrower than the frozen outline (`make ci` at commit 1623e2d, floorplan check). Layout has been built from it through global routing (runs place_08 to grt_07); its detailed route was stopped (route_03).
