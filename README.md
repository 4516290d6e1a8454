# Antbird-NVB

Antbird-NVB is the command path of an NVMe-oF to NVMe zoned-storage bridge, on ASAP7 at 800 MHz. It takes 256-bit command capsules from the fabric transport engine at the west edge, rewrites them into local submission entries, serializes zone appends into writes at a shadow write pointer, holds reads behind overlapping unfinished writes, and sends the entries east to the PCIe queue engine. Drive completions come back from the east and leave west as response capsules. The block is one flat level, `antbird_nvb`, with ten SRAM macros in a row along the south edge of a 5:1 strip.

![Placement density of the placed block](runs/layout.png)

The block is not signed off. It has been taken through placement; clock tree, routing and the full sign-off run are still open (see Status).

## Targets and results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock | 800 MHz at SS 0.63 V 100 C | placed WNS -37 ps (ideal clock) | place_02, edba42f |
| Command rate | one command every 2 cycles | 2.000 cycles at 16, 32 and 48 window entries | bench `workload`, `window`, window-size script |
| Capsule to submission latency | at most 12 cycles | 11 cycles | bench `latency` |
| Size | about 50,000 cells | 66,639 cells at `WINDOW_ENTRIES` = 16 | place_01, 9f59917 |
| Starting utilization | 53% | 53.0% (core 426.65 x 82.08 um) | place_01 |
| SLVT share | at most 35% of cells | 6.3% | place_02 |
| Hold at FF, uncertainty 8 ps | slack at least 0 | not run | |
| Static IR drop | 3% per rail, 3 mW per macro | not run | |
| Layer RC correlation | 200 worst endpoints within 20 ps | not run | |
| Stage margins | met at placement, clock tree and global route | placement 80 ps target missed by 117 ps | place_02 |

The bench figures come from `signoff run signoff/antbird_nvb.toml --only design,bench` on the RTL at the commit of the table. The run records are under runs/.

## Using it

The tools needed are those installed on the team's ASAP7 machine: `signoff` (the sign-off command), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, and rumur (Debian package) for the protocol models. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command. Runs `signoff run --only lock,design,bench,mutants`, the flow through placement with its checks, the floorplan check and its bad inputs, and `signoff run --early` on the placed database |
| `make place` | Synthesis, floorplan, power grid, placement with scan stitching, into `build/antbird_nvb/` |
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

Closed: specification, protocol models, RTL, testbench (nine runs, all passing), technology set-up, constraints for both modes, floorplan, power grid and placement with scan chains, with placed setup within 5% of the period.

Open: the window entry count cannot bring the block near 50,000 cells (run place_01 gives the figures), the placement stage margin, clock tree, routing, hold, IR drop, RC correlation, and the full sign-off run. Each open sign-off item is listed in `signoff/pending`.
