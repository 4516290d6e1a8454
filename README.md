# Antbird-NVB

Antbird-NVB is the command path of an NVMe-oF to NVMe zoned-storage bridge, on ASAP7 at 800 MHz. It takes 256-bit command capsules from the fabric transport engine at the west edge, rewrites them into local submission entries, serializes zone appends into writes at a shadow write pointer, holds reads behind overlapping unfinished writes, and sends the entries east to the PCIe queue engine. Drive completions come back from the east and leave west as response capsules. The block is one flat level, `antbird_nvb`, with ten SRAM macros in a row along the south edge of a 5:1 strip.

![The finished block: SRAM macros in a row along the south edge, standard cells, the north pins, and the vertical signal layers M3, M5 and M7 (runs/layout_final.png, block of release 1.5, signoff_21)](runs/layout_final.png)

Release 1.5 is the block of the repaired RTL. It passes the sign-off command and is not signed off: three of the project's own checks fail on it, the RC correlation of requirement 5, the tree stage's margin of requirement 6 and its hand-off views against flat timing at SS (each listed under Status; the views stage now writes views of the same block that pass, so that row has left `signoff/pending`), and it was built in two steps, not by one `make signoff`. One `make signoff` from a clean checkout of commit cb6b006 with an empty build folder, the thirteenth pass, built it through the ECO (runs/route_21.rst). A metal repair stage after the ECO then drew again the two nets of a corner spacing violation that sign-off had found on M3 (signoff_19), and moved the clock input of the bank 3 SRAM's buffer one level up its subtree, which brought that SRAM's clock from 506.0 to 421.3 ps at SS (metal_02, clock_trace_02). On that block `signoff run signoff/antbird_nvb.toml -j 11 --record` (signoff_21) ends SIGNOFF PASS with 28 checks passed, and the release run on it (release_07) ends SIGNOFF PASS with 29. The project's clock check passes at SS, FF and TT (checks_15).

The fourteenth pass is one `make signoff` from a clean checkout of commit b234919, with the tree stage's second setup repair and no metal repair names (runs/route_22.rst). Its sign-off run (signoff_22) ends SIGNOFF PASS with 28 checks passed, setup +26.3 ps at SS and hold +1.0 ps at FF, with 0 routing and DRC violations, and the project's clock check and the views against flat timing pass at every corner (checks_16). It is not signed off and not released: the RC correlation is open (22 of the 200 worst endpoints beyond 20 ps), and its global route misses its stage margin (-4.1 ps against +25 ps, grt_27), which the second repair at global route, now in the flow, meets on a copy (grt_28).

## Targets and results

Figures are from release 1.5: the thirteenth pass's stages place_23 to route_21 and ECO rounds eco_53 and eco_54, all from one `make signoff` at commit cb6b006, then the metal repair metal_02 (commit 51f5716), the sign-off run signoff_21 and the project's checks checks_15 on the finished block (runs/route_21.rst).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 800 MHz at SS 0.63 V 100 C, setup uncertainty 25 ps | +34.9 ps at SS, +258.6 ps at TT, +333.6 ps at FF | signoff_21 |
| Hold | at every corner, uncertainty 8 ps | +21.3 ps at SS, +16.0 ps at TT, +2.9 ps at FF | signoff_21 |
| Command rate | one command every 2 cycles | 2 cycles at 16 window entries, also with local errors mixed in; 2.000 at 16, 32 and 48 in the window-size script on the repaired RTL | signoff_21 bench; window_sizes_01 |
| Capsule to submission latency | at most 12 cycles | 11 cycles | signoff_21 bench |
| Size | about 50,000 cells, estimated before trial synthesis; planned 69,440 at `WINDOW_ENTRIES` = 16 (doc/plan.rst, Size), at most 100,000 | 69,440 cells in the synthesis report, 69,430 as the sign-off command counts them | place_23, signoff_21 |
| Outline and starting utilization | 5:1 strip, 53%; die at most 37,670 um2 | the frozen outline, 434.59 x 86.67 um (37,666 um2), 53.5% at the start and 58.0% finished | place_23; checks_15 |
| SLVT share | at most 35% of cells | 5.3% on the finished block | checks_15 |
| Stage margins | a setup margin at placement, clock tree and global route, with its reason | -3.7 ps against -20 ps, -7.8 ps against -5 ps (missed), +42.2 ps against +25 ps | place_23, cts_43, grt_26; checks_15 |
| Layer RC correlation | 200 worst endpoints within 20 ps | 71 beyond by estimate and 25 by extraction, up to 41.3 ps | route_21, rc_decomp_04 |
| Port register skew | within 62.5 ps of the mean | 24.2 ps at SS, 19.0 ps at TT, 16.0 ps at FF | signoff_21 |
| Clock pin slew | at most 60 ps at TT | 44.7 ps | signoff_21 |
| Pin slew | at most 320 ps | 300.9 ps at SS | signoff_21 |
| Static IR drop | 3% per rail, 3 mW per macro | 2.14% (15.0 mV) with M5 and M6 straps every 10.8 um | signoff_21 |
| Power | reported | 68.2 mW on the bench workload at TT | signoff_21 |
| DRC, LVS, routing | clean | 0 DRC violations, LVS clean and 0 routing violations; the router reported 0 after seven passes in 40.3 minutes at 12 threads, in both ECO rounds and in the metal repair, which drew again the two nets of the one violation that sign-off found before it (signoff_19) | signoff_21, route_21, eco_54, metal_02 |

The project's own clock targets, on the same block (checks_15):

| Target | Limit | Measured |
| --- | --- | --- |
| Insertion delay at SS | at most 500 ps | 476.9 ps |
| Port registers from the port budgets' mean | within 30 ps at SS and FF | +24.2 ps at SS, +16.0 ps at FF |
| SRAM clock pins from the mean | within 50 ps | +31.7 ps at SS, +17.9 ps at FF |
| Trunk slew at SS | at most 100 ps at every trunk sink | 56.8 ps |
| Clock pin slew at TT | at most 55 ps | 45.2 ps |
| APB-to-core crossing's clock terms with the 80 ps hold window | within the bound's margin of 500 ps | 207.8 ps at SS, 147.7 ps at FF |

Release 1.5 against release 1.4 (the twelfth pass, runs/route_20.rst):

| Figure | Release 1.4 | Release 1.5 | Run |
| --- | --- | --- | --- |
| Sign-off command | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed | signoff_18, signoff_21 |
| Synthesized cells, starting utilization | 67,847, 53.0% | 69,440, 53.5% | place_21, place_23 |
| Setup at SS, hold at FF | +33.5 ps, +7.9 ps | +34.9 ps, +2.9 ps | signoff_18, signoff_21 |
| Port register skew at SS, TT, FF | 28.7, 21.5, 18.4 ps | 24.2, 19.0, 16.0 ps | signoff_18, signoff_21 |
| Clock pin slew at TT | 50.9 ps | 44.7 ps | signoff_18, signoff_21 |
| Insertion at SS (the project's limit 500 ps) | 489.5 ps | 476.9 ps | make checks on each block |
| Finished utilization | 57.4% | 58.0% | make checks on each block |
| Delay cells after the tree stage | 1,699 | 1,514 | cts_41, cts_43 |
| RC correlation, 200 worst by estimate and by extraction beyond 20 ps | 18 and 18 | 71 and 25 | route_20 and rc_decomp_03; route_21 and rc_decomp_04 |
| Stage margins, placement, tree stage, global route | -17.1, -14.4, +48.4 ps against -42, -39, +24 ps derived from the same pass | -3.7, -7.8, +42.2 ps against -20, -5, +25 ps set before the pass, the tree stage missed | place_21 to grt_25; place_23 to grt_26 |

runs/runs.rst lists every run, and doc/release.rst describes the releases.

## Using it

The tools needed are those installed on the team's ASAP7 machine: `signoff` (the sign-off command), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, and rumur (Debian package) for the protocol models. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command. Checks that no shared flow file names the block, then runs `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement with its checks, the floorplan check and its bad inputs, and `signoff run --early` on the placed database |
| `make place` | Synthesis, floorplan, power grid, placement with scan stitching, into `build/antbird_nvb/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make metal`, `make finish`, `make views` | The later stages: clock tree, global route, detailed route, the scripted ECO on the routed database, the metal repair (clock inputs moved and nets drawn again, as the block's setup names them, and late SRAM clock buffers moved by rule), fill and GDS, and the hand-off views (LEF, early and late Liberty a corner at a time, netlist, SPEF, SDC) |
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

Release 1.0 is commit f7c0e1f. Releases 1.1, 1.2, 1.3, 1.4 and 1.5 are the blocks of the sixth, eighth, tenth, twelfth and thirteenth passes. Each passes the sign-off command, in its sign-off run and its release run (for release 1.5, signoff_21 with 28 checks passed and release_07 with 29), and none is signed off, since at least one of the project's own checks failed on each, the RC correlation of requirement 5 on all five (doc/release.rst). Closed: specification, protocol models, RTL with its six repairs, testbench, technology set-up, constraints for both modes, floorplan, power grid, placement with scan chains, the clock trunk and tree, global and detailed routing, the ECO on the routed database, the metal repair, fill and GDS, the hand-off views with their read-back, the testbench that reaches inside the design on every run, and the project's clock check at SS, FF and TT and of the crossing's clock terms. The reset and scan shift simulations pass on the final netlist of release 1.5's block (checks_15).

The clock tree stage builds `core_clk`'s trunk from the floorplan: three levels of BUFx12f splits from the core's centre to 8 taps on one fixed row above the macros, a repeater in each branch longer than 80 um, a double-width, double-spacing rule on M6 and M7, the tree builder's local trees below the taps, balancing buffers in front of early subtrees, and each SRAM's own clock buffer moved to the net of its path whose arrival comes nearest the registers' mean (doc/plan.rst, Clocks and resets).

The ECO (`make eco`) runs twice on the routed database. Each round sizes and moves clock cells (this block's `eco_clock.tcl`), repairs slew, setup (to 25 ps) and hold with the nets that it makes estimated from their placement and all others from the extraction, legalizes only what changed, removes every signal wire, takes the changed nets' guides from a full global route and gives the untouched nets back the guides that they were routed on (commit 80bfb81), and routes every signal net again in detail. The second round repairs on the first round's own extraction. Clock drivers and sinks move in the first round only (286f606), and a driver that a round moves, or whose sinks it changes, is sized only by the next round. Each round writes every clock trunk net's wire and guide length by layer. On the trunk's tree the ECO's SRAM buffer, stray sink and leaf move rules make no edit (eco_51, eco_52); they stay as a fallback for a tree that the tree builder grows alone.

The metal repair (`make metal`) follows the ECO and changes no cell. It moves a clock buffer's input up its own clock path and draws again the wires of named nets, on new global routes where a connection changed and on their own guides elsewhere, leaving every other wire as it is. The block's setup names both lists with their reasons, and the stage stops if a name no longer matches. It also moves, by rule, the buffer of any SRAM whose clock pin arrives more than 40 ps after the registers' mean at SS once extracted, to the net up its path that brings the pin nearest the mean. For release 1.5 the lists moved the bank 3 SRAM's clock buffer from a leaf of the register tree to the net one level up (clock_trace_01, clock_edit_01) and drew again the two nets of the corner spacing violation of signoff_19. Those names belong to release 1.5's layout and have been taken out of the block's setup. On that pass's ECO database the rule finds the same SRAM at +59.8 ps and picks the same net, and on release 1.5's finished block it moves nothing, the latest SRAM being at +30.4 ps (sram_rule_01).

Open, and weaknesses found:

- The RC correlation of requirement 5: 25 of the 200 worst endpoints by extraction, and 71 by estimate, beyond 20 ps on route_21 (rc_decomp_04), up to 41.3 ps, against 18 and 18 on route_20 (rc_decomp_03). On the fourteenth pass's route_22 the project's check finds 22 of the 200 worst by estimate beyond 20 ps (checks_16); its split has not been run. The three attempts at its causes, the clock nets' estimate, the layer adjustments against detours and the refit to the present routes, are in `signoff/pending` with what limits it, coupling that varies within a layer.
- The ECO cannot keep a net's wires. Each round removes every signal wire and routes every signal net again in detail, 135 of the thirteenth pass's 293 minutes of flow, so a small functional change cannot be made with it (the metal repair keeps every other wire, but adds no cell), and a round's own routing moves the timing that the round repaired: in the eleventh pass by 20.7 ps, which the ECO's setup margin of 25 ps now covers. Between route_20 and the twelfth pass's finished block, 53,701 of the 75,414 signal nets routed in both (71.2%) have different wires (route_reuse_03, `make route-reuse`; 71.5% and 71.7% in the eleventh and tenth passes).
- The views in release 1.5's hand-off against flat timing: at SS the hold slack of `drv_sq_ready` is 4.6 ps better in the view than flat (90.1 against 85.6 ps), against the 4 ps allowed (checks_15). The cause was the SDF through which the views stage folds the derates: conditional delays that match no arc when read back, and timing checks fixed at the writing session's slews (view_trace_01, runs/views_01.rst). The stage now rewrites both, and the views that it writes from the same block agree with flat timing within 0.8 ps at every corner (compare_views_06); release 1.5's hand-off still holds the earlier views.
- The tree stage places each SRAM's buffer from estimated arrivals. On the thirteenth pass the bank 3 SRAM's buffer came to hang on a leaf with a 95.2 ps slew, and its clock pin ended +59.6 ps from the mean against 50 ps, where the tree stage expected +23 ps (clock_trace_01). The metal repair's rule now finds such a buffer after the ECO, but the rule has only been run up to its choice of net on that pass's database (sram_rule_01), not through its routing; its move is the one that metal_02 routed by name.
- The router's last pass reported 0 violations on the ECO's database while its own check of that database shows a corner spacing violation (drc_probe_01). The flow runs no full-block check of its own after routing, so such a violation is found only by sign-off.
- The stage margins of requirement 6 are not met in one pass. Release 1.5's tree stage ended at -7.8 ps against -5 ps (cts_43). With a second setup repair after its hold repair the fourteenth pass's tree stage ends at -1.0 ps (cts_45), but its global route ends at -4.1 ps against +25 ps (grt_27), where a hold buffer took the setup that the stage's repair had won. The same second repair at global route ends that stage at +50.0 ps on the same database (grt_28); it is in the flow, and no pass has yet run with it.
- The free registers are delayed to the registers' mean by balancing buffers, which moves their launches later against gated captures. In the eleventh pass the failing path began behind two of them (82.3 ps); no pass has measured what balancing costs or gains in setup overall.
- The project's clock check and the ECO's port skew rule count from different means: the check from each register's midpoint of early and late arrival, as the port budgets and sign-off do (clock_mean_01), the ECO from the late arrivals, since it times both corners in one session. The ECO therefore aims 5 ps inside the check's limit.
- The SRAM paths rest on the macros' typical-only timing views, so their figures are estimates.
- An overflowed write over more than one zone holds every read of its namespace until it completes, as the interface allows, where a last zone kept for each tag would hold only the reads of its zones. One flop a tag does it instead of twelve, which keeps the block inside the frozen outline.
- A write to NS_CONTROL that clears the valid bit and changes the zoned bit or drive queue can reach one command half applied, because the valid bit takes effect a cycle later. The interface tells software to clear valid in a write of its own; no test covers it.
- A capsule in flight across a ZONE_CONFIG write can have its zone checks made under both values of ZONE_SHIFT, because the parser and the translator register the shift apart. No test covers it.
- A waiting local error always takes the completion builder's context read, so drive completions wait at the drive for as long as every issue slot carries a local error.
- With CONTROL.ENABLE clear, the remaining beats of a capsule already begun are taken at one beat every two cycles.
- The bench reaches the APB bridge's pending state, entered when an access starts while the acknowledge of the one before is still high, only with the core clock slowed to 12 ns for a few accesses, because at 1.25 ns that acknowledge falls before an access right behind it can start. It holds a ZONE_COMMAND access to its 8 cycles only while no command is in flight, times the hold of a Select All only on the command offered right behind it, and does not time the APB refusals during a Select All walk. It fails a refusal during a reset or the walk after it that answers later than 3 cycles after the setup phase, one cycle stricter than the interface, which allows any of the first 3 cycles of the access phase. The rate test with random local errors draws from five kinds chosen by the bench (queue map entry not valid, unmapped NSID, append to a namespace that is not zoned, LBA above 48 bits, Close of an empty zone). The mutant check catches exactly the 26 of 30 that its bar needs over all modules, so another draw could fail it with no test changed. After a Select All Open or Close, only a ZONE_COMMAND read of the zone shows the walk's result, since no command that follows can tell it apart.

Repeatability: the fourteenth pass's placement and tree stage (place_24, cts_45), from a clean checkout, equal the thirteenth pass's placement (place_23) and the trial of the second setup repair on it (cts_44), and the global route trial grt_28 repeats the pass's grt_27 up to its second repair. The trial folder's placement and tree stage on the twelfth pass's RTL (place_22, cts_42) equal the twelfth pass's (place_21, cts_41), and the twelfth pass's tree stage and global route equal the runs that chose the trunk (cts_37, grt_24) on the same placement at the same thread count. The ninth and tenth passes, each from a clean checkout at the flow's fixed thread counts, gave the same block. Earlier, a `make signoff` did not repeat an earlier one exactly: the detailed placement's mirroring step gave a different result at the same inputs and thread count (runs/route_13.rst, Repeatability), and release 1.2 is a block that its flow does not rebuild (signoff_10).

The thirteenth pass's flow from a clean checkout of cb6b006 took 4 h 53 min (06:49 to 11:42 UTC, of it 40.3 minutes of detailed routing beside a CI rehearsal and about 74 minutes of detailed routing in the two ECO rounds). Its finish stage done, the views and then the project's checks were run by hand beside the sign-off command, which took 38 minutes (11:42 to 12:20), to save the time of running them one after the other. In a later session the metal repair, finish and views took 39 minutes in the same build folder (15:15 to 15:54 UTC), the sign-off command 46 minutes beside the project's checks (signoff_21), and the release run 43 minutes (release_07, 16:32 to 17:16 UTC; runs/route_21.rst). The twelfth pass took 1 h 56 min of flow (16.9 minutes of detailed routing, 59 of the ECO), 18 minutes of sign-off and 17 of checks (runs/route_20.rst).

The testbench that wraps the sign-off bench (`make bench-internal`) checks that the core captures the APB hold registers no earlier than two core edges after the first synchronizer stage can see the request, on every access including those cut by a reset, and it fails on a bridge that captures one edge early (checks_fail_09). An access offered at an edge where the bridge's reset is low does not count, because the bridge and the registers reset at that edge and take nothing (bench_internal_01). Its `counter_carry` run fails with the `counter_shadow` survivor's fault applied, but the sign-off command's mutant run cannot use its deposit, so mutants still survive there, each with its reason in the design review. `make checks-fail` also applies tests/cases/control_registers_early_done.patch, a fault that answers a ZONE_COMMAND access before its zone access has passed the serializer, and expects the bench's `walk_access` run to fail on it, at the zone's read-back after a write that the fault answers without `apb_pslverr` at a walk's start (checks_fail_10, listed in the design review under Faults at the ports). Open items of the testbench are in `tb/pending` where there are any.

The chip's next block is not in this repository. What shows that the flow stands alone is `scripts/check_shared_flow.sh`, run by `make ci`, which fails on any name of this block in `flow/lib` or the technology set-up, and doc/flow_note.rst, which lists what a new block's folder holds.

## RTL freeze

RTL is frozen at commit cfa4bc3, whose RTL files are unchanged since 921e60c. At 53% starting utilization and a 5:1 outline the block is 434.59 um wide and 86.67 um high, 37,666 um2 of die (core 430.27 x 82.35 um, 35,433 um2), as run signoff_01 measured it. A later RTL change needs a reason from a report, a review row or a failing test.

One RTL change has been made since the freeze, at commit 2619f65: `counter_ones` in `control_registers` is declared as a packed array. Yosys widened the unpacked array as a memory, and two of its flops took names that the rtl check paired with the wrong RTL entries, which is the rtl check's failure in signoff_01 (runs rtl_01 to rtl_03 in runs/route_02.rst). Behaviour is unchanged, and the bench, coverage and mutant results are the same on the new RTL. Synthesis of the new RTL gives fewer cells, so at the same 53% and 5:1 the floorplan now derives a die of 433.08 x 86.67 um (37,535 um2), 1.51 um narrower than the frozen outline (`make ci` at commit 1623e2d, floorplan check). Layout has been built from it through global routing (runs place_08 to grt_07); its detailed route was stopped (route_03).

Six RTL repairs followed, each from a test that fails on the RTL before it: a read no longer passes an overflowed write that covers its zone beyond the write's first (80ab691), or one marked before a change of ZONE_SHIFT (920e66c); clearing CONTROL.ENABLE stops a back-to-back capsule stream (cccc7aa); CAPSULES_RECEIVED and CAPSULES_DISCARDED count at the port (32b0bfc); Select All changes only the zones of the NVMe ZNS sets (fae59bf); and a local error takes the completion builder's context read first, so local errors no longer stop issue (ea87db7). The repaired RTL synthesizes to 69,440 cells. The block keeps the frozen outline, which the die limit names (`outline_die_um` in the block's setup), so its starting utilization follows from its cells: 53.5% (place_23).
