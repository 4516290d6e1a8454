# Antbird-NVB

Antbird-NVB is the command path of an NVMe-oF to NVMe zoned-storage bridge, on ASAP7 at 800 MHz. It takes 256-bit command capsules from the fabric transport engine at the west edge, rewrites them into local submission entries, serializes zone appends into writes at a shadow write pointer, holds reads behind overlapping unfinished writes, and sends the entries east to the PCIe queue engine. Drive completions come back from the east and leave west as response capsules. The block is one flat level, `antbird_nvb`, with ten SRAM macros in a row along the south edge of a 5:1 strip.

![The finished block: SRAM macros in a row along the south edge, standard cells, the north pins, and the vertical signal layers M3, M5 and M7 (runs/layout_final.png, release pass)](runs/layout_final.png)

The block is not signed off. The release run, signoff_03 (`signoff run signoff/antbird_nvb.toml -j 7 --record` on the block of the release pass, commit f7c0e1f), ends SIGNOFF OPEN: 25 checks pass, and slack, clocks and electrical stay open with small misses, listed below and in `signoff/pending`. The release pass was built by `make signoff` from a clean checkout through detailed routing (runs/route_10.rst). Its ECO completed with zero router violations but read worse timing than the database it started from, so the signed block is the routed database finished without the ECO.

## Targets and results

Figures are from the release pass: its stages place_12 to route_10, the sign-off run signoff_03 and the project's checks on the same block (commit f7c0e1f).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 800 MHz at SS 0.63 V 100 C, setup uncertainty 25 ps | +9.0 ps at SS, +249 ps at TT, +346 ps at FF | signoff_03 |
| Hold | at every corner, uncertainty 8 ps | +10.5 ps at SS, +5.9 ps at TT, -3.8 ps at FF (2 endpoints, 4.3 ps in all) | signoff_03 |
| Command rate | one command every 2 cycles | 2.000 cycles at 16, 32 and 48 window entries | signoff_03 bench; window-size script |
| Capsule to submission latency | at most 12 cycles | 11 cycles | signoff_03 bench |
| Size | about 50,000 cells, estimated before trial synthesis; planned 67,857 at `WINDOW_ENTRIES` = 16 (doc/plan.rst, Size), at most 100,000 | 67,847 cells in the synthesized netlist | signoff_03 |
| Outline and starting utilization | 5:1 strip, 53%; die at most 37,670 um2 | 433.08 x 86.67 um die (37,535 um2), 59.5% finished | signoff_03 |
| SLVT share | at most 35% of cells | 3.7% on the finished block | check-vt on signoff_03's block |
| Stage margins | a setup margin at placement, clock tree and global route, with its reason | -17.1 ps against -18 ps, -1.8 ps against -3 ps, +17.8 ps against +10 ps | place_12, cts_16, grt_13 |
| Layer RC correlation | 200 worst endpoints within 20 ps | 39 beyond, up to 52.9 ps, the estimate pessimistic | route_10 |
| Port register skew | within 62.5 ps of the mean | 65.1 ps at SS (11 of 776 registers over), 61.4 ps at TT, 57.1 ps at FF | signoff_03 |
| Clock pin slew | at most 60 ps at TT | 100.3 ps, 42 of 14,852 pins over | signoff_03 |
| Pin slew | at most 320 ps | 366 ps at SS, 79 pins over; TT and FF pass | signoff_03 |
| Static IR drop | 3% per rail, 3 mW per macro | 2.13% (14.9 mV) with M5 and M6 straps every 10.8 um | signoff_03 |
| Power | reported | 66.1 mW on the bench workload, 52.9 mW of it in the macros | signoff_03 |
| DRC, LVS, routing | clean | 0 DRC violations, LVS clean, 0 router violations after eight passes in 31 minutes at 12 threads | signoff_03, route_10 |

The SRAM paths rest on the macros' typical-only timing views, so their figures are estimates. runs/runs.rst lists every run, and doc/release.rst describes release 1.0.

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

Release 1.0 is commit f7c0e1f (tag `v1.0`, doc/release.rst). Closed: specification, protocol models, RTL, testbench, technology set-up, constraints for both modes, floorplan, power grid, placement with scan chains, clock tree, global and detailed routing, fill and GDS, the hand-off views and their read-back, the testbench that reaches inside the design on every run, and the stage margins of requirement 6, met in the release pass. signoff_03 passes lock, size, structure, design, placement, crossings, equiv, lvs, grid, parasitics, corners, bench, coverage, power, macros, ir, exceptions, constrained, sdc, gatesim, routing, drc, mutants, rtl and goals. The reset and scan shift simulations pass on the final netlist.

Open, each with its figure and run in `signoff/pending`: hold at FF (-3.8 ps on 2 endpoints), port register skew at SS (65.1 ps against 62.5 ps), clock pin slew at TT and pin slew at SS, the RC correlation of requirement 5, the project's clock arrival check, and one port (`drv_sq_ready`, input hold at FF, 8.7 ps) where the early view reads more slack than flat timing. The ECO now completes with zero router violations (eco_06), because it routes every signal net again from its guides, but its repairs time the nets that they create without wires, and its extraction read -55.4 ps of setup and -30.4 ps of hold. The release block is therefore finished without it. Timing the new nets with an estimate and repairing once more on the ECO's own extraction is the next step (runs/route_10.rst).

`make signoff` from a clean checkout takes about four hours with one ECO run: 94 minutes to the routed database, 47 for the ECO, 19 for finish and views, and about an hour each for the sign-off command and, in parallel, the release run (doc/release.rst).

The testbench that wraps the sign-off bench (`make bench-internal`) checks that the core captures the APB hold registers no earlier than two core edges after the first synchronizer stage can see the request, on every access including those cut by a reset, and it fails on a bridge that captures one edge early. Its `counter_carry` run fails with the `counter_shadow` survivor's fault applied, but the sign-off command's mutant run cannot use its deposit, so mutants still survive there, each with its reason in the design review. Open items of the testbench are in `tb/pending` where there are any.

The chip's next block is not in this repository. What shows that the flow stands alone is `scripts/check_shared_flow.sh`, run by `make ci`, which fails on any name of this block in `flow/lib` or the technology set-up, and doc/flow_note.rst, which lists what a new block's folder holds.

## RTL freeze

RTL is frozen at commit cfa4bc3, whose RTL files are unchanged since 921e60c. At 53% starting utilization and a 5:1 outline the block is 434.59 um wide and 86.67 um high, 37,666 um2 of die (core 430.27 x 82.35 um, 35,433 um2), as run signoff_01 measured it. A later RTL change needs a reason from a report, a review row or a failing test.

One RTL change has been made since the freeze, at commit 2619f65: `counter_ones` in `control_registers` is declared as a packed array. Yosys widened the unpacked array as a memory, and two of its flops took names that the rtl check paired with the wrong RTL entries, which is the rtl check's failure in signoff_01 (runs rtl_01 to rtl_03 in runs/route_02.rst). Behaviour is unchanged, and the bench, coverage and mutant results are the same on the new RTL. Synthesis of the new RTL gives fewer cells, so at the same 53% and 5:1 the floorplan now derives a die of 433.08 x 86.67 um (37,535 um2), 1.51 um narrower than the frozen outline (`make ci` at commit 1623e2d, floorplan check). Layout has been built from it through global routing (runs place_08 to grt_07); its detailed route was stopped (route_03).
