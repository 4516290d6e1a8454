# Antbird-NVB

Antbird-NVB is the command path of an NVMe-oF to NVMe zoned-storage bridge, on ASAP7 at 800 MHz. It takes 256-bit command capsules from the fabric transport engine at the west edge, rewrites them into local submission entries, serializes zone appends into writes at a shadow write pointer, holds reads behind overlapping unfinished writes, and sends the entries east to the PCIe queue engine. Drive completions come back from the east and leave west as response capsules. The block is one flat level, `antbird_nvb`, with ten SRAM macros in a row along the south edge of a 5:1 strip.

![Placement density of the placed block](runs/layout.png)

The block is not signed off. The latest full sign-off run (signoff_02, on the routed block of commit bef20c3 finished without the ECO) passes every check except three that stay open: hold at FF (-1.9 ps on 7 endpoints), clock pin slew at TT (50 pins up to 94.7 ps) and pin slew at SS (97 pins up to 370.6 ps). The ECO that is to repair them did not complete (run eco_02). The picture above is the placement density; a picture of the finished block has not been drawn yet.

## Targets and results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock | 800 MHz at SS 0.63 V 100 C, setup uncertainty 25 ps | +11.8 ps at SS, +229 ps at TT, +345 ps at FF | signoff_02 (e55881c) |
| Hold | at every corner, uncertainty 8 ps | +9.4 ps at SS, +5.2 ps at TT, -1.9 ps at FF (7 endpoints) | signoff_02 |
| Command rate | one command every 2 cycles | 2.000 cycles at 16, 32 and 48 window entries | bench `workload` and `window`, window-size script |
| Capsule to submission latency | at most 12 cycles | 11 cycles | bench `latency` |
| Size | about 50,000 cells, estimated before trial synthesis; planned 67,857 at `WINDOW_ENTRIES` = 16 (doc/plan.rst, Size), at most 100,000 | 67,857 cells in the synthesized netlist | place_08, place_09 |
| Outline and starting utilization | 5:1 strip, 53%; die at most 37,670 um2 | 433.08 x 86.67 um die (37,535 um2), 59.5% finished | signoff_02 |
| SLVT share | at most 35% of cells | 3.8% on the finished block | signoff_02's block |
| Stage margins | setup targets met at placement (45 ps), clock tree (10 ps) and global route (30 ps) | placement -17.1 ps, clock tree -1.8 ps, global route +11.0 ps (no overflow) | place_11, cts_15, grt_12 (bef20c3) |
| Static IR drop | 3% per rail, 3 mW per macro | 2.13% VDD, 2.10% VSS (14.9 mV) with M5 and M6 straps every 10.8 um | signoff_02 |
| Power | reported | 66.1 mW on the bench workload, 52.9 mW of it in the macros | signoff_02 |
| DRC, LVS, routing | clean | 0 DRC violations, LVS clean, 0 router violations after five passes in 22 minutes at 12 threads | signoff_02, route_09 |
| Layer RC correlation | 200 worst endpoints within 20 ps | 57 beyond, up to 63.6 ps, the estimate pessimistic, under values fitted to one router pass (rc_fit_01) | route_09 |

The bench and sign-off figures come from run signoff_02, `signoff run signoff/antbird_nvb.toml -j 6 --record` on the block of the fifth pass, built from a clean checkout at commit bef20c3 through detailed routing and finished without the ECO at commit e55881c; runs/route_09.rst records that pass. Run signoff_01 (commit cfa4bc3) was the first full sign-off run. The run records are under runs/, and runs/runs.rst lists every run.

## Using it

The tools needed are those installed on the team's ASAP7 machine: `signoff` (the sign-off command), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, and rumur (Debian package) for the protocol models. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command. Checks that no shared flow file names the block, then runs `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement with its checks, the floorplan check and its bad inputs, and `signoff run --early` on the placed database |
| `make place` | Synthesis, floorplan, power grid, placement with scan stitching, into `build/antbird_nvb/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish`, `make views` | The later stages: clock tree, global route, detailed route, the scripted ECO on the routed database, fill and GDS, and the hand-off views (LEF, Liberty a corner at a time, netlist, SPEF, SDC) |
| `make checks`, `make checks-fail` | The project's own checks of a finished block (RC correlation, stage margins, SLVT share, clock arrival, utilization, reset and scan simulations, the testbench that reaches inside the design, the views' read-back and their comparison with flat timing within 4 ps), and each on its bad input |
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

Closed: specification, protocol models, RTL, testbench, technology set-up, constraints for both modes, floorplan, power grid, placement with scan chains, clock tree, global and detailed routing, fill and GDS, and the hand-off views' read-back. Run signoff_02 passes size, design, structure, bench, coverage, mutants, gatesim, equiv, rtl, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions and goals. It ran from a separate checkout, where the lock comparison had nothing to compare and is not applicable; `make ci` runs it on every landing.

Open, each with its figure and run in `signoff/pending`: hold at FF, clock pin slew at TT and pin slew at SS (the ECO's work), the three stage margins, RC correlation, the clock arrival check, the views' comparison with flat timing, and the scan simulation on a finished netlist. The ECO on a routed database stopped twice on pins without an access point and then stalled (run eco_02); on that error it now routes the whole block again, which no run has finished yet. No single `make signoff` has run to its end; synthesis to the routed database takes 75 minutes from a clean checkout (runs/route_09.rst).

Detailed routing now converges: with the M5 and M6 straps every 10.8 um, half of M2 and 40% of M3 held back from the global router, and the tree built without its spacing rule, route_09 reached zero violations in five passes and 22 minutes at 12 threads (22,982, 3,002, 1,861, 16 and 0 after each pass), where route_01 took 2 h 26 min. The tree below split clock gates keeps every port register within 62.5 ps of the mean at every corner (signoff_02), so no trunk of its own has been built; the project's stricter clock arrival check (30 ps for port registers, 50 ps for SRAM clock pins, 500 ps of insertion) still fails.

The testbench that wraps the sign-off bench (`make bench-internal`) checks that the core captures the APB hold registers no earlier than two core edges after the first synchronizer stage can see the request, on 2,521 accesses including 23 cut by a reset, and it fails on a bridge that captures one edge early. Its `counter_carry` run fails with the `counter_shadow` survivor's fault applied, but the sign-off command's mutant run cannot use its deposit, so mutants still survive there, each with its reason in the design review. Open items of the testbench are in `tb/pending` where there are any.

## RTL freeze

RTL is frozen at commit cfa4bc3, whose RTL files are unchanged since 921e60c. At 53% starting utilization and a 5:1 outline the block is 434.59 um wide and 86.67 um high, 37,666 um2 of die (core 430.27 x 82.35 um, 35,433 um2), as run signoff_01 measured it. A later RTL change needs a reason from a report, a review row or a failing test.

One RTL change has been made since the freeze, at commit 2619f65: `counter_ones` in `control_registers` is declared as a packed array. Yosys widened the unpacked array as a memory, and two of its flops took names that the rtl check paired with the wrong RTL entries, which is the rtl check's failure in signoff_01 (runs rtl_01 to rtl_03 in runs/route_02.rst). Behaviour is unchanged, and the bench, coverage and mutant results are the same on the new RTL. Synthesis of the new RTL gives fewer cells, so at the same 53% and 5:1 the floorplan now derives a die of 433.08 x 86.67 um (37,535 um2), 1.51 um narrower than the frozen outline (`make ci` at commit 1623e2d, floorplan check). Layout has been built from it through global routing (runs place_08 to grt_07); its detailed route was stopped (route_03).
