# Antbird-NVB

Antbird-NVB is the command path of an NVMe-oF to NVMe zoned-storage bridge, on ASAP7 at 800 MHz. It takes 256-bit command capsules from the fabric transport engine at the west edge, rewrites them into local submission entries, serializes zone appends into writes at a shadow write pointer, holds reads behind overlapping unfinished writes, and sends the entries east to the PCIe queue engine. Drive completions come back from the east and leave west as response capsules. The block is one flat level, `antbird_nvb`, with ten SRAM macros in a row along the south edge of a 5:1 strip.

![Placement density of the placed block](runs/layout.png)

The block is not signed off. It has been placed, clock-treed and globally routed, and detailed routing, extraction and the full sign-off run are still open (see Status).

## Targets and results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock | 800 MHz at SS 0.63 V 100 C, setup uncertainty 25 ps | +50.8 ps after placement (ideal clocks); -1.5 ps after the clock tree (placement parasitics) | place_05, 35447eb; cts_04, f6ec937 |
| Hold | at FF, uncertainty 8 ps | -3.6 ps after the clock tree, 6,572 delay cells | cts_04, f6ec937 |
| Command rate | one command every 2 cycles | 2.000 cycles at 16, 32 and 48 window entries | bench `workload` and `window`, window-size script |
| Capsule to submission latency | at most 12 cycles | 11 cycles | bench `latency` |
| Size | about 50,000 cells | 68,422 cells at `WINDOW_ENTRIES` = 16 | place_05, 35447eb |
| Outline and starting utilization | 5:1 strip, 53% | 434.59 x 86.67 um die (5.01:1), 53.6% | place_05 |
| SLVT share | at most 35% of cells | 2.4% after placement, 4.7% after the clock tree | place_05, cts_04, grt_04 |
| Stage margins | setup targets met at placement (80 ps), clock tree (40 ps) and global route (20 ps) | placement +50.8 ps, clock tree -1.5 ps, global route -43.4 ps (hold +7.8 ps, no overflow) | place_05, cts_04, grt_04 |
| Static IR drop | 3% per rail, 3 mW per macro | not run | |
| Layer RC correlation | 200 worst endpoints within 20 ps | not run, no routed block | |

The bench figures come from `signoff run signoff/antbird_nvb.toml --only design,bench` at the commit of this README. The run records are under runs/, and runs/runs.rst lists every run.

## Using it

The tools needed are those installed on the team's ASAP7 machine: `signoff` (the sign-off command), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, and rumur (Debian package) for the protocol models. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command. Runs `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, the floorplan check and its bad inputs, and `signoff run --early` on the placed database |
| `make place` | Synthesis, floorplan, power grid, placement with scan stitching, into `build/antbird_nvb/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish`, `make views` | The later stages: clock tree, global route, detailed route, the scripted ECO on the routed database, fill and GDS, and the hand-off views (LEF, Liberty a corner at a time, netlist, SPEF, SDC) |
| `make checks`, `make checks-fail` | The project's own checks of a finished block (RC correlation, stage margins, SLVT share, clock arrival, utilization, reset and scan simulations), and each on its bad input |
| `make signoff` | Rebuilds from a clean checkout to GDS, then runs `signoff run signoff/antbird_nvb.toml` and the project's checks; it takes hours and runs outside CI |
| `make picture` | Redraws `runs/layout.png` from the placed database |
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

Closed: specification, protocol models, RTL, testbench, technology set-up, constraints for both modes, floorplan, power grid, and placement with scan chains, with placed setup positive at SS.

Open, each with its figure in `signoff/pending`: the cell count, which no window entry count brings near 50,000 (run place_01 gives the breakdown), the stage margins, hold after the clock tree, routing (the first detailed route stopped on pins that straddled the die edge, which are now placed inside the die on tracks, not yet rerouted), IR drop, RC correlation, the project's clock and utilization checks on a finished block, and the full sign-off run. Open items of the testbench are in `tb/pending` where there are any.
