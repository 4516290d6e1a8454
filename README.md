# Antbird-NVB

Antbird-NVB is the command path of an NVMe-oF to NVMe zoned-storage bridge, on ASAP7 at 800 MHz. It takes 256-bit command capsules from the fabric transport engine at the west edge, rewrites them into local submission entries, serializes zone appends into writes at a shadow write pointer, holds reads behind overlapping unfinished writes, and sends the entries east to the PCIe queue engine. Drive completions come back from the east and leave west as response capsules. The block is one flat level, `antbird_nvb`, with ten SRAM macros in a row along the south edge of a 5:1 strip.

![The finished block: SRAM macros in a row along the south edge, standard cells, the north pins, and the vertical signal layers M3, M5 and M7 (runs/layout_final.png, block of signoff_06)](runs/layout_final.png)

Release 1.1 is signed off. Run signoff_06 (`signoff run signoff/antbird_nvb.toml -j 10 --record` on the sixth pass's block, commit fe0b906) ends SIGNOFF PASS with 28 checks passed, in `func` and `shift` at SS, TT and FF. The sixth pass was built in an empty build folder, through detailed routing, a two-round ECO on the routed database, fill, GDS and views (runs/route_11.rst). Requirement 6 (stage margins) is met in that pass; requirement 5 (RC correlation) is not, and the project's clock arrival check fails on its own tighter limits; both are listed below and in `signoff/pending`.

Since then the clock tree ends at the clock gates (the seventh pass, runs/route_12.rst). One `make signoff` from a clean checkout of commit 0fcf1e1 took 3 h 9 min and ended SIGNOFF FAIL on one item: clock pin slew at TT reads 61.1 ps against 60 ps on 10 of 14,852 pins. Those pins sit on two clock gates of 13 registers each that the tree stage had not split and so had left where placement put them, 10 to 20 um beside their registers; the ECO had already sized them to ICGx5.

The eighth pass (runs/route_13.rst) moves such gates to their registers' centre at the tree stage (commit 436c86f) and in the ECO, whose gate sizes now go on to ICGx8DC (ec0a508). Its `make signoff` from a clean checkout reached a routed block with zero router violations (route_13, +21.1 ps extracted) and a first ECO round at +23.6 ps, and then stopped in the ECO's second round on RSZ-0074. The cause: the ECO estimated nets from their global routes, and a net whose pins an earlier edit had moved has a route that misses them. The ECO now estimates from placement under the extraction (commit 1867079). With it both ECO rounds' repairs complete on route_12 and on route_13, and each first round routes to zero violations (eco_29: +21.9 ps setup, -29.3 ps hold extracted); the second rounds' routes had not ended when this was written. No block of the eighth pass has been through sign-off, so release 1.1 stays the signed-off block and the flow at the head is not yet shown by a complete run.

## Targets and results

Figures are from the sixth pass: its stages place_13 to route_11, the ECO rounds eco_12 and eco_13, the sign-off run signoff_06 and the project's checks on the same block (commits 613daf1 to fe0b906, runs/route_11.rst).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 800 MHz at SS 0.63 V 100 C, setup uncertainty 25 ps | +3.8 ps at SS, +223.0 ps at TT, +341.1 ps at FF | signoff_06 |
| Hold | at every corner, uncertainty 8 ps | +9.6 ps at SS, +10.2 ps at TT, +7.1 ps at FF | signoff_06 |
| Command rate | one command every 2 cycles | 2.000 cycles at 16, 32 and 48 window entries | signoff_06 bench; window-size script |
| Capsule to submission latency | at most 12 cycles | 11 cycles | signoff_06 bench |
| Size | about 50,000 cells, estimated before trial synthesis; planned 67,857 at `WINDOW_ENTRIES` = 16 (doc/plan.rst, Size), at most 100,000 | 67,847 cells in the synthesized netlist | signoff_06 |
| Outline and starting utilization | 5:1 strip, 53%; die at most 37,670 um2 | 433.08 x 86.67 um die (37,535 um2), 59.8% finished | signoff_06 |
| SLVT share | at most 35% of cells | 3.8% on the finished block | check-vt on signoff_06's block |
| Stage margins | a setup margin at placement, clock tree and global route, with its reason | -17.1 ps against -18 ps, -1.8 ps against -3 ps, +11.0 ps against +10 ps | place_13, cts_17, grt_14 |
| Layer RC correlation | 200 worst endpoints within 20 ps | 57 beyond, up to 63.6 ps, the estimate pessimistic | route_11 |
| Port register skew | within 62.5 ps of the mean | 50.9 ps at SS, 52.7 ps at TT, 52.6 ps at FF | signoff_06 |
| Clock pin slew | at most 60 ps at TT | 49.9 ps | signoff_06 |
| Pin slew | at most 320 ps | 296.1 ps at SS | signoff_06 |
| Static IR drop | 3% per rail, 3 mW per macro | 2.13% (14.9 mV) with M5 and M6 straps every 10.8 um | signoff_06 |
| Power | reported | 66.1 mW on the bench workload, 52.9 mW of it in the macros | signoff_06 |
| DRC, LVS, routing | clean | 0 DRC violations, LVS clean, 0 router violations after five passes in 16 minutes at 12 threads, and after seven in each ECO round | signoff_06, route_11, eco_12, eco_13 |

The seventh pass, from one `make signoff` at commit 0fcf1e1 (runs place_14 to signoff_07, runs/route_12.rst), against the sixth:

| Figure | Sixth pass | Seventh pass | Run |
| --- | --- | --- | --- |
| Setup at SS, hold at FF | +3.8 ps, +7.1 ps | +13.8 ps, +5.0 ps | signoff_06, signoff_07 |
| Port register skew at SS, TT, FF | 50.9, 52.7, 52.6 ps | 36.4, 33.9, 35.7 ps | signoff_06, signoff_07 |
| Clock pin slew at TT, at most 60 ps | 49.9 ps | 61.1 ps on 10 pins, fails | signoff_06, signoff_07 |
| Mean and latest `core_clk` arrival at SS, the project's check | 504.6 ps, 587.3 ps | 433.5 ps, 486.4 ps | make checks on each block |
| The project's clock arrival check | 44 problems | 8 problems, all port registers | make checks on each block |
| Delay cells after the tree stage | 5,012 | 3,274 | cts_17, cts_22 |
| Stage margins | -17.1, -1.8, +11.0 ps | -17.1, +1.6, +23.4 ps | place_14, cts_22, grt_15 |
| RC correlation, endpoints beyond 20 ps | 57 | 103 | route_11, route_12 |
| Static drop, power | 2.13%, 66.1 mW | 2.13%, 65.9 mW | signoff_06, signoff_07 |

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

Release 1.0 is commit f7c0e1f (tag `v1.0`). Release 1.1 (tag `v1.1`) is the signed-off block of the sixth pass, and `signoff run signoff/antbird_nvb.toml --release` on it also ends SIGNOFF PASS (doc/release.rst). Closed: specification, protocol models, RTL, testbench, technology set-up, constraints for both modes, floorplan, power grid, placement with scan chains, clock tree, global and detailed routing, the ECO on the routed database, fill and GDS, the hand-off views with their read-back and their comparison with flat timing, the testbench that reaches inside the design on every run, the stage margins of requirement 6, and sign-off: signoff_06 passes all 28 checks that apply. The reset and scan shift simulations pass on the final netlist.

The ECO (`make eco`) runs twice on the routed database. Each round sizes and moves clock cells (this block's `eco_clock.tcl`), repairs slew, setup and hold with the nets that it makes estimated from their placement and all others from the extraction, legalizes only what changed, and routes every signal net again from the guides. The second round repairs on the first round's own extraction.

Open, each with its figure and run in `signoff/pending`: the RC correlation of requirement 5 (103 of the 200 worst endpoints beyond 20 ps on route_12, 57 on route_11), after three attempts; the project's clock arrival check, whose own limits (insertion 500 ps, port registers 30 ps and SRAM clock pins 50 ps from the mean) are tighter than the sign-off limits, and which on the seventh pass's block misses only on 8 port registers (-40.2 to +30.2 ps at SS); and sign-off's clock pin slew on the seventh pass's block (61.1 ps at TT on 10 pins in signoff_07), whose fix has not yet been through sign-off. The sign-off margin on setup is 3.8 ps at SS on the signed-off block, and 13.8 ps on the seventh pass's. On the ECO's previous block (signoff_05) the sign-off command read its worst path, from `fab_rsp_tready` to a clock gate's enable, about 6 ps worse than the flow's own timing, and why has not been traced. `drv_sq_ready` is the port where the views and flat timing differ most (+3.3 ps of input hold at SS, within the 4 ps allowed); why has not been traced.

One `make signoff` from a clean checkout (commit 0fcf1e1, the seventh pass) took 3 h 9 min: 2 h 19 min for the flow, 31 min for the sign-off command and 19 min for the project's checks, on a machine shared with other runs throughout (runs/route_12.rst).

The testbench that wraps the sign-off bench (`make bench-internal`) checks that the core captures the APB hold registers no earlier than two core edges after the first synchronizer stage can see the request, on every access including those cut by a reset, and it fails on a bridge that captures one edge early. Its `counter_carry` run fails with the `counter_shadow` survivor's fault applied, but the sign-off command's mutant run cannot use its deposit, so mutants still survive there, each with its reason in the design review. Open items of the testbench are in `tb/pending` where there are any.

The chip's next block is not in this repository. What shows that the flow stands alone is `scripts/check_shared_flow.sh`, run by `make ci`, which fails on any name of this block in `flow/lib` or the technology set-up, and doc/flow_note.rst, which lists what a new block's folder holds.

## RTL freeze

RTL is frozen at commit cfa4bc3, whose RTL files are unchanged since 921e60c. At 53% starting utilization and a 5:1 outline the block is 434.59 um wide and 86.67 um high, 37,666 um2 of die (core 430.27 x 82.35 um, 35,433 um2), as run signoff_01 measured it. A later RTL change needs a reason from a report, a review row or a failing test.

One RTL change has been made since the freeze, at commit 2619f65: `counter_ones` in `control_registers` is declared as a packed array. Yosys widened the unpacked array as a memory, and two of its flops took names that the rtl check paired with the wrong RTL entries, which is the rtl check's failure in signoff_01 (runs rtl_01 to rtl_03 in runs/route_02.rst). Behaviour is unchanged, and the bench, coverage and mutant results are the same on the new RTL. Synthesis of the new RTL gives fewer cells, so at the same 53% and 5:1 the floorplan now derives a die of 433.08 x 86.67 um (37,535 um2), 1.51 um narrower than the frozen outline (`make ci` at commit 1623e2d, floorplan check). Layout has been built from it through global routing (runs place_08 to grt_07); its detailed route was stopped (route_03).
