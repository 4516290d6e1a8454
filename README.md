# Antbird-NVB

Antbird-NVB is the command path of an NVMe-oF to NVMe zoned-storage bridge, on ASAP7 at 800 MHz. It takes 256-bit command capsules from the fabric transport engine at the west edge, rewrites them into local submission entries, serializes zone appends into writes at a shadow write pointer, holds reads behind overlapping unfinished writes, and sends the entries east to the PCIe queue engine. Drive completions come back from the east and leave west as response capsules. The block is one flat level, `antbird_nvb`, with ten SRAM macros in a row along the south edge of a 5:1 strip.

![Placement density of the placed block](runs/layout.png)

The block is not signed off. It has been taken to GDS and through one full sign-off run in both modes (run signoff_01), which passes DRC, LVS, routing, IR drop, power, the gate-level simulation and equivalence, and leaves slack, clocks, electrical, rtl and crossings open (see Status). The structure check, which failed there on unlisted constant outputs and unread inputs, passes since they are listed with their reasons (run structure_01). The finished block's density is in `runs/layout_final.png`.

## Targets and results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock | 800 MHz at SS 0.63 V 100 C, setup uncertainty 25 ps | -58.8 ps at SS on the routed, extracted block, +203 ps at TT | signoff_01 |
| Hold | at every corner, uncertainty 8 ps | -32.6 ps at SS, -19.1 ps at TT, -24.6 ps at FF | signoff_01 |
| Command rate | one command every 2 cycles | 2.000 cycles at 16, 32 and 48 window entries | bench `workload` and `window`, window-size script |
| Capsule to submission latency | at most 12 cycles | 11 cycles | bench `latency` |
| Size | about 50,000 cells, estimated before trial synthesis; planned 67,857 at `WINDOW_ENTRIES` = 16 (doc/plan.rst, Size), at most 100,000 | 67,857 cells in the synthesized netlist | place_08, place_09 |
| Outline and starting utilization | 5:1 strip, 53% | 434.59 x 86.67 um die (5.01:1), 53.6% starting, 59.2% finished | place_05, signoff_01 |
| SLVT share | at most 35% of cells | 5.6% on the finished block | finish_01 |
| Stage margins | setup targets met at placement (80 ps), clock tree (40 ps) and global route (20 ps) | placement +60.5 ps, clock tree +14.5 ps, global route +17.9 ps (no overflow) | place_09, cts_14, grt_11 (831aeb4) |
| Static IR drop | 3% per rail, 3 mW per macro | 1.11% (7.8 mV) with M5 and M6 straps every 5.4 um; not yet measured on the present grid (10.8 um) | signoff_01 |
| Power | reported | 65.1 mW on the bench workload, 52.9 mW of it in the macros | signoff_01 |
| DRC, LVS, routing | clean | 0 DRC violations, LVS clean, 0 router violations | signoff_01 |
| Layer RC correlation | 200 worst endpoints within 20 ps | 53 beyond, up to 401.5 ps, with the kit's layer values; on one router pass's extraction, 131 beyond with the kit's values and 42 with values fitted to it | route_01; route_05, rc_fit_01 |

The bench and sign-off figures come from run signoff_01, `signoff run signoff/antbird_nvb.toml -j 12 --record` on the finished block of commit cfa4bc3. The second, third and fourth passes through the flow (runs place_07 to route_02 at commit f6c2fd0, place_08 to route_03 at 9335ac3, and place_09 to route_06 at 831aeb4, the last two on the packed-array RTL) were each stopped in detailed routing, so none has a sign-off run; their stage figures are in runs/route_02.rst, runs/route_03.rst and runs/route_06.rst. The run records are under runs/, and runs/runs.rst lists every run.

## Using it

The tools needed are those installed on the team's ASAP7 machine: `signoff` (the sign-off command), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, and rumur (Debian package) for the protocol models. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command. Checks that no shared flow file names the block, then runs `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement with its checks, the floorplan check and its bad inputs, and `signoff run --early` on the placed database |
| `make place` | Synthesis, floorplan, power grid, placement with scan stitching, into `build/antbird_nvb/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish`, `make views` | The later stages: clock tree, global route, detailed route, the scripted ECO on the routed database, fill and GDS, and the hand-off views (LEF, Liberty a corner at a time, netlist, SPEF, SDC) |
| `make checks`, `make checks-fail` | The project's own checks of a finished block (RC correlation, stage margins, SLVT share, clock arrival, utilization, reset and scan simulations, and the testbench that reaches inside the design), and each on its bad input |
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

Closed: specification, protocol models, RTL, testbench, technology set-up, constraints for both modes, floorplan, power grid, placement with scan chains, clock tree, global and detailed routing, fill and GDS. The full sign-off run signoff_01 passes lock, size, design, bench, coverage, mutants, goals, gatesim, equiv, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained and exceptions.

Open, each with its figure and run in `signoff/pending`: setup and hold slack, clock port skew and clock slew, pin slew and unbuffered APB inputs, the rtl check, the crossing entries, the stage margins, RC correlation, the clock arrival check, and the scan simulation on a finished netlist. The reset simulation passed on the final netlist of finish_01 (run sim_reset_01), and the scan shift simulation passes through all nine chains on the placed netlist of place_08 (run sim_scan_01). The ECO on the routed database stopped at DRT-1231 (run eco_01), so the finished block of signoff_01 is the route stage's, made with `make finish FINISH_INPUT=build/antbird_nvb/7_route.odb`. The ECO has not run on a routed database since.

The flow has since changed to answer several of these items: every input port is buffered, the bound between the clocks is two core periods, the crossing entries name the hold registers as synthesis does, each SRAM clock pin gets a clock buffer of its own in the tree stage, the tree stage splits each clock gate into one gate for every 20 um stretch of its registers, and the ECO sizes up clock drivers, reroutes the nets beside each edit and retries after DRT-1231. No block built with these changes has been routed to the end, so none of them is yet shown to close its item. In the fourth pass the tree stage gave +14.5 ps of setup and +1.9 ps of hold and global route +17.9 ps and +3.6 ps with no overflow (runs cts_14 and grt_11); the rtl and crossings checks pass on a global-routed database with split gates (runs rtl_04, crossings_02).

Detailed routing is the open problem of the flow. A map of the first routing pass's violations (runs/route_05.rst) put a fifth of them within 0.15 um of the grid's V2 to V4 stacks, in a ninth of the core, and ruled out the port buffers, the macro pin channels, the taps and pin access. The M5 and M6 straps now stand every 10.8 um instead of 5.4 um, and the global router holds back half of M2 and 40% of M3. With both, the first pass fell from 35,807 to 26,091 violations (runs route_05 and route_06). The map also showed the tree's root nets, which carried a double-spacing rule, in 1,911 violations. With the rule cleared on the same database, the first pass left 21,970 violations, the second 2,915 and the third 1,738, in 54 minutes of routing for the three (trials route_07 and route_08). The third pass of the flow had left 6,782 after its second, in 116 minutes (route_03). The clock file now builds the tree without the rule. The fourth pass's route was stopped before it reached the ECO (runs/route_06.rst). The static drop has not been measured on the thinner grid; the rails' own drop between straps stays under 0.1 mV by calculation.

The fourth pass ran with the kit's layer values. Values fitted to the extraction of one router pass (run rc_fit_01) put 42 of the 200 worst endpoints beyond 20 ps on that pass, against 131 with the kit's values, and the setup file now holds them, with stage targets derived from the same pass under them (45 ps at placement, 10 ps after the tree, 30 ps at global route). No pass has yet run with the fitted values, the new targets or the tree without its spacing rule.

The testbench that wraps the sign-off bench (`make bench-internal`) checks that the core captures the APB hold registers no earlier than two core edges after the first synchronizer stage can see the request, on 2,521 accesses including 23 cut by a reset, and it fails on a bridge that captures one edge early. Its `counter_carry` run fails with the `counter_shadow` survivor's fault applied, but the sign-off command's mutant run cannot use its deposit, so seven mutants still survive there, each with its reason in the design review. Open items of the testbench are in `tb/pending` where there are any.

## RTL freeze

RTL is frozen at commit cfa4bc3, whose RTL files are unchanged since 921e60c. At 53% starting utilization and a 5:1 outline the block is 434.59 um wide and 86.67 um high, 37,666 um2 of die (core 430.27 x 82.35 um, 35,433 um2), as run signoff_01 measured it. A later RTL change needs a reason from a report, a review row or a failing test.

One RTL change has been made since the freeze, at commit 2619f65: `counter_ones` in `control_registers` is declared as a packed array. Yosys widened the unpacked array as a memory, and two of its flops took names that the rtl check paired with the wrong RTL entries, which is the rtl check's failure in signoff_01 (runs rtl_01 to rtl_03 in runs/route_02.rst). Behaviour is unchanged, and the bench, coverage and mutant results are the same on the new RTL. Synthesis of the new RTL gives fewer cells, so at the same 53% and 5:1 the floorplan now derives a die of 433.08 x 86.67 um (37,535 um2), 1.51 um narrower than the frozen outline (`make ci` at commit 1623e2d, floorplan check). Layout has been built from it through global routing (runs place_08 to grt_07); its detailed route was stopped (route_03).
