# Rutile-MPA

Rutile-MPA is the digital input network and isolation-nulling controller of one bank of an 8-port multiport amplifier, hardened as one flat sky130hd block at a 76.8 MHz core clock. A fixed 8-point hybrid network and four time-shared complex multipliers turn eight beams into eight weighted amplifier paths. Four monitor lanes bring the coupled output ports back through elastic buffers, marker deskew and a modulated sliding DFT, and a dithered gradient loop steps the 16 weight parts against the measured leakage. Configuration is AXI4-Lite. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, and the review findings with their coverage are in `doc/design_review.rst`. Chip integration is described in `doc/integration.rst`, and the lane timing that the PHY must meet in `doc/lane_timing.rst` (release 1.0) and `doc/lane_timing_1_1.rst` (release 1.1's database), which `make lane-timing` generates.

![routed layout](runs/final_r12_small.jpg)

Routed layout of run r12, release 1.0 (commit 2a1fe41, `runs/r12_signoff.rst`; the flow's final report picture of the ECO-repaired database): lane capture and deskew logic in the north-west, window SRAMs along the south-west, bin and log memories, datapath column and AXI column to the east.

## Release 1.0

Release 1.0 is commit 2a1fe41. Its `make signoff` from a clean checkout with an empty build folder (run r12, `runs/r12_signoff.rst`) ends **SIGNOFF PASS**: 29 checks of the sign-off command pass, DRC and LVS among them, with slack, clocks and electrical limits in both modes at all three corners; frozen, rebuilt, levels, faults and record do not apply. `signoff/pending` held no row, `runs/signoff.csv` holds that run's figures (and the rotate configuration's, from run r15), and the project's checks on the routed design (floorplan, tree and pointer-skew scripts, shift-exception proof, scan shift simulation, four-state simulation) all pass. `signoff run signoff/rutile_mpa.toml --release` on that checkout after its `make signoff` (with `runs/signoff.csv` as `--record` had just written it) also ends SIGNOFF PASS, 30 checks passed with the record check among them.

Every figure in the table comes from run r12, commit 2a1fe41, unless the source column names another run or commit. Run r13 signed the release 1.0 database off again on run r12's build with the same figures (`runs/r13_rotate_eco.rst`), and run r16 rebuilt and signed it off from a clean checkout of commit 25623f6 with the same figures (`runs/r16_clean.rst`); `runs/signoff.csv` kept its rows both times.

| target | limit | measured | source |
|---|---|---|---|
| cells at synthesis | about 38,000 | 43,190 with `BIN_ENGINES` = 1 (8 SRAMs included; 40,528 logic cells) | sign-off, run r12 |
| outline | 4:1, 46% starting utilization | die 4569.64 x 1142.40 um (5.22 mm2), core 4549.40 x 1120.64 um at 45.92% at the floorplan (run r6, same outline); 50.26% with the tree, repairs and ECO | sign-off, run r12 |
| setup, func, ss / tt / ff | 0 or better | +0.078 / +3.180 / +4.113 ns | sign-off, run r12 |
| hold, func, ss / tt / ff | 0 or better | +0.116 / +0.130 / +0.068 ns | sign-off, run r12 |
| setup and hold, shift, every corner | 0 or better | setup +13.286 ns at ss; hold +0.344 / +0.130 / +0.068 ns | sign-off, run r12 |
| shift port skew, ss | 1.2 ns | 1.112 ns | sign-off, run r12 |
| slew, capacitance, fanout | Liberty's and the constraints' limits | met at every corner; worst slew 0.822 ns at ss | sign-off, run r12 |
| clock pin slew, tt | 150 ps | 147.7 ps | sign-off, run r12 |
| placed setup, slow corner, core_clk | no worse than -0.65 ns | +0.453 ns with the chains stitched | placement of d0f20a8 |
| core tree, ss | insertion 3.5 ns, skew 0.7 ns | 3.272 ns, 0.575 ns | `make trees-final`, run r12 (`runs/r12_trees.txt`) |
| lane trees, ss | insertion 3.0 ns, skew 0.5 ns | 1.784 ns, 0.109 ns at worst | `make trees-final`, run r12 |
| cfg tree against core at the bridge | matched at ss and ff | +0.347 ns at ss, +0.179 ns at ff | `make trees-final`, run r12 |
| Gray pointer bits, every corner | each within 6 ns, bus skew within 1.5 ns | 1.482 ns and 0.902 ns at ss | `make pointer-skew-final`, run r12 (`runs/r12_pointer_skew.txt`) |
| DAC vectors per 1000 core cycles | at least 500 | 500.1 | bench, workload run, run r12 |
| update latency, lane pins to multipliers | at most 64 cycles | 42.42 (worst over runs 42.82) | bench, acceptance runs, run r12 (`runs/acceptance_bench.rst`) |
| static IR drop | within 3% per rail | 0.038% (fed over every met5 pin, an estimate) | sign-off, run r12 |
| power, workload | none | 120.3 mW, of which 56.9 mW the SRAMs' stated power | sign-off, run r12 |
| DRC, LVS, antennas, router violations | none | none | sign-off, run r12 |
| deskew hold margin, worst lane phase | at least 1 core cycle | 3 (0 with the former 7-word limit) | bench `deskew_margin`, run r12 |
| coverage | 90% of lines and branches | 99.9% and 99.7% | sign-off, run r12 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off, run r12 |
| gate simulation, synthesized and final netlists | every run passes | passes | sign-off, run r12 |

Closed: sign-off of the block (run r12), the specification, interface, integration and review documents, the lane timing sheet and the hand-off views (`make lane-timing` and `make handoff` from run r12's database, GDS and sign-off parasitics; every view read back), the acceptance records (`runs/acceptance_bench.rst`, `runs/r12_pointer_skew.txt`), the reference model with the bin index rotation, the full-size RTL, constraints for both modes, scan chains with their shift simulation, designed clock trees, routing and GDS, and the project's checks.

Open, none of them a sign-off item: the routed base before the ECO stage misses setup at ss by 0.078 ns on 2 endpoints inside the null controller (a local path through five maj3_1 carry stages in the weight update's addition, `runs/r12_signoff.rst`), so setup at ss (+0.078 ns) rests on one functional ECO round timed on fresh parasitics; the SRAM paths, power and IR figures rest on the SRAMs' typical-only views and stated power and are estimates; the netlist with supplies of the hand-off views was not run through LVS; and the weaknesses listed below.

How the block got here: run r6 (commit 23286c1) missed slew, capacitance and the core tree skew, and met setup only through a fitted ECO margin. Commit 324c2df changed the RTL and the flow against those misses (`runs/r8_closure_trials.rst`). Runs r10 and r11 (`runs/r10_routed.rst`, `runs/r11_routed.rst`) closed capacitance, the core tree, the gate feeds and the ECO's estimate gap, and left 27 slew misses on one long net loaded with antenna diodes, which `repair_design` did not buffer. Commit e2c6124 splits such a net in the ECO stage, and run r12 signed off.

## Release 1.1

Release 1.1 moves the rotation of the bin indices into the block (`ROTATE` at 0x001C, `BEAM_BIN[b]` at 0x00A0 + 4b, the step in `STATUS[10:8]`; `doc/interface.rst`), made as a functional ECO on release 1.0's final database. Release 1.0's RTL, constraints and flow scripts are unchanged, and `make` still rebuilds and signs off the release 1.0 database. The RTL and testbench changes are patches under `eco/`, which `make rotate-src` applies to a copy in `build/rotate/src`; `make rotate-synth` synthesizes the copy with release 1.0's script, and `make rotate-eco` runs the ECO script (`flow/rotate_eco.tcl`, routing in `flow/rotate_route.tcl`) on the eco variant's database in three stamped stages. Its sign-off configuration is `signoff/rutile_mpa_rotate.toml`, with the same locked limits, a `[frozen]` table and goals on the cells and nets that the ECO touches. The run records are `runs/r13_rotate_eco.rst` (the first attempt), `runs/r14_rotate_eco.rst` (the first completed database, SIGNOFF OPEN on one patch net's slew), `runs/r15_rotate_eco.rst` (the database signed off) and `runs/r16_clean.rst` (both releases from a clean checkout).

Release 1.1 is commit a9eb625. Run r16 (`runs/r16_clean.rst`), a `make signoff` of commit 25623f6 (a9eb625 with run r15's record, which changes no input of the flow) from a clean clone with an empty build folder, rebuilt both releases: release 1.0 ends SIGNOFF PASS with 29 checks and release 1.1 ends SIGNOFF PASS with 30. In both, the lock check compared the locked limits and passed, `--record` left `runs/signoff.csv` unchanged, so runs r12's and r15's figures were reproduced one for one, and the project's scripts passed on both databases, with `make signoff` ending with exit 0. `make lane-timing RELEASE=1.1` and `make handoff RELEASE=1.1` on run r16's database passed too (every view read back; the sheet differs from the committed one only in the run it names).

Figures are the sign-off command's unless the source names another check. Release 1.0's are run r12's (commit 2a1fe41); release 1.1's are run r15's (commit a9eb625), and run r16 (commit 25623f6, clean checkout) gave the same.

| target | limit | release 1.0, run r12 (commit 2a1fe41; run r16 the same) | release 1.1, run r15 (commit a9eb625; run r16 the same) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| setup, func, ss | 0 or better | +0.078 ns, `u_window_store1.win_lane[0]` to an engine's `next_phase[8]` (the null controller's weight update missed by 0.078 ns before the ECO stage) | +0.079 ns, `u_window_store1.win_lane[0]` to an engine's `next_phase[8]`, release 1.0 cells only (`runs/r15_rotate_eco.rst`); +3.180 ns at tt, +4.109 ns at ff |
| hold, func and shift, ff | 0 or better | +0.068 ns | +0.068 ns in both modes |
| slew, capacitance, fanout | Liberty's and the constraints' limits | met | met at every corner in both modes |
| clock pin slew, tt; shift port skew, ss | 150 ps; 1.2 ns | 147.7 ps; 1.112 ns | 148.1 ps; 1.130 ns |
| equivalence, frozen, structure, crossings | proved; kept | pass | pass: equal to the patched netlist; ports, pins, pin order, outline and every release 1.0 cell's place kept |
| cells added, removed, nets rerouted | goals 1,015, 0 and 1,200 | - | 669 added, 0 removed, 1,151 nets rerouted (frozen check; 117 antenna diodes not counted); no release 1.0 cell moved or resized |
| antennas, DRC, LVS, router violations | none | none | none |
| power, IR drop | none; 3% per rail | 120.3 mW; 0.038% | 120.6 mW; 0.038% |
| bench, coverage, mutants, gate simulation | every run passes; 90%; 26 of 30 and 14 of 20 | pass | pass: lines 99.9%, branches 99.7%, mutants 29 of 30 and 19 of 20, both netlists simulated |
| leakage over all 56 pairs, rotation with no software writes | falls | - | -1.41 dB over 21 updates (bench `rotation_acceptance`, from the weights) |
| core tree, ss; cfg against core at the bridge | 3.5 ns and 0.7 ns; matched | 3.272 ns, 0.575 ns; +0.347 ns | 3.369 ns, 0.672 ns; +0.388 ns (`make trees-final`, `runs/r15_trees.txt`) |
| project scripts on the routed database | pass | pass | pass: floorplan, trees, pointer skew (1.482 ns and 0.902 ns at ss), shift-exception proof, scan shift over 11 chains in 1,016 cycles, four-state simulation |

Closed for release 1.1: the patched RTL and bench with their function checks, the ECO database (run r15) with every sign-off check, the rebuild and sign-off of both releases by one `make signoff` from a clean checkout (run r16), the project's scripts on it, its hand-off views and lane timing sheet (`make handoff RELEASE=1.1` and `make lane-timing RELEASE=1.1` from run r15's database, every view read back), the documents at release 1.1, and review findings DR-13 to DR-17 (`doc/design_review.rst`).

Open for release 1.1, none of them a sign-off item: setup at ss (+0.079 ns) rests, as in release 1.0, on the ECO rounds timed on fresh parasitics; the antenna round of the ECO does not converge within its five repairs and relies on the first closing round; the wide-rule nets' wires were checked by the sign-off command alone; and the weaknesses listed below.

![release 1.1 cells](runs/rotate_cells_r15.jpg)

The cells that the release 1.1 ECO added in run r15 (`make rotate-image`), in red over release 1.0's: the patch in the datapath column's north-east corner beside the east stack, the index muxes and legs at their registers, the taps at the AXI column's drivers, and antenna diodes.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with numpy and pytest, and the sky130A kit in `$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs.

| target | what it does |
|---|---|
| `make model-tests` | reference model tests and the twiddle ROM check |
| `make bench` | `signoff run signoff/rutile_mpa.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | the bench with mutants, or with coverage |
| `make function` | bench, mutants and coverage in one run |
| `make synth`, `make floorplan`, `make place` | ORFS stages into `build/orfs`; a stage runs again when the content of its inputs changes |
| `make check-floorplan` | floorplan, macro and pin checks on the placed database |
| `make check-floorplan-fault` | shows that the floorplan check rejects a rotated macro |
| `make early` | `signoff run --early` on the globally placed database |
| `make fourstate`, `make scan-sim`, `make check-shift-exceptions` | four-state Icarus run, scan shift simulation, shift-exception proof; each has a `-fault` target that shows it failing |
| `make ci` | model tests, the function runs of both releases, placement and the checks above with their faults, and the early run |
| `make cts`, `make route`, `make final` | clock trees, routing, fill and GDS of the base variant (`base/6_final.gds`) |
| `make eco` | ECO rounds on the routed database, timed on the sign-off command's extracted parasitics (`flow/eco.tcl`): shift mode, functional mode, and the functional repairs again on fresh parasitics; its final report and GDS are the eco variant (`eco/6_final.gds`), which sign-off reads |
| `make check-trees`, `make pointer-skew` | tree and pointer-skew scripts on the tree database; `make trees-final` and `make pointer-skew-final` on the routed one |
| `make signoff` | the flow to GDS and its ECO rounds, `signoff run signoff/rutile_mpa.toml --record` (which renews `runs/signoff.csv`), the project's checks on the routed design, then the same for release 1.1 (`make rotate-signoff`) |
| `make rotate-src`, `make rotate-synth` | release 1.1's patched sources in `build/rotate/src`, their synthesis with release 1.0's script, and the patch module's cells for the ECO |
| `make rotate-function` | bench, mutants and coverage of the patched design |
| `make rotate-eco` | the release 1.1 ECO on the eco variant's database in three stamped stages: the edit round; the shift-mode round and the functional repair rounds, each on parasitics extracted by the sign-off command; the antenna round and up to three closing rounds on the antenna-repaired database's fresh parasitics, with the final report and GDS of the rotate variant (`rotate/6_final.gds`) |
| `make rotate-signoff` | `signoff run signoff/rutile_mpa_rotate.toml --record` and the project's checks on the rotate variant; `make rotate-image` draws the cells that the ECO added |
| `make lane-timing RELEASE_RUN="run rN (commit ...)"` | writes `doc/lane_timing.rst` from the final database and the sign-off parasitics, one OpenROAD session per corner; with `RELEASE=1.1`, `doc/lane_timing_1_1.rst` from the rotate variant |
| `make handoff` | builds GDS, LEF abstract, Liberty models at ss, tt and ff, netlists, SPEF and SDC into `build/handoff/` and reads each back; with `RELEASE=1.1`, release 1.1's views into `build/rotate/handoff/`; `make handoff-fault` shows the read-back rejecting a model with a missing pin |

`make lane-timing` and `make handoff` read `RELEASE_ODB`, `RELEASE_GDS` and `RELEASE_SPEF`, which default to the eco variant's database and GDS and the parasitics of `make signoff` in `build/` (with `RELEASE=1.1`, the rotate variant and the parasitics of `make rotate-signoff`), and never run the flow. `build/` is a scratch folder and is never committed.

## Known weaknesses

- Two mutants survive, and both are equivalent at the ports under the rules of the interface and the specification. One holds the synchronized reset at 1 in `axi_arready` of `axi_slave`, so the read ready falls at the third cfg edge after `cfg_rst_n` falls rather than the second. The design's own ready falls at the third edge when its reset synchronizer takes three edges, the interface requires ready low only by the fourth, and a master that is reset with the port offers no transfer in that cycle. The other drops the reset of `acc_valid` in the bin engine. It differs only in the first cycle of a core reset, while `bin_power` is held in reset by the same signal, and it then changes only the capture register of one lane in `bin_power`, which is written again before any later read, and what the data pins of the bin memories carry while no write is made. From the RTL, only a core reset of a single cycle inside the block would show it, and the minimum length at the port is 16 core cycles. Runs of this mutant from random register contents (`+verilator+rand+reset+2`, runs `resets` and `workload`, seeds 1 to 3) passed as well, and the sign-off command's proof stopped at its frame limit. The third survivor of commit 324c2df, which kept lane 0's write side enabled while the lane was disabled, is caught since commit e253b6b by the `lanefail` run, which enables lane 0 just after its marker was taken at the pins.
- With one bin engine each pair tracks 4 of the 56 port and beam pairs, so leakage at every pair falls only if software rotates the bin indices as the specification's bin index schedule gives. In the model the rotation lowers the leakage over all 56 pairs by 4.0 dB on average over 21 updates and in every one of 40 seeds, but after ten updates two seeds still end up to 0.72 dB above their start. With fixed bins it rose by up to 1.4 dB.
- The deskew hold limit was raised from 7 to 8 words after the bench found the lanes aligning with no core cycle to spare (late lane on the slower pointer crossing, the others on the faster one).
- A lane whose recovered clock stops during a core reset needs its own rx reset when the clock returns.
- The tree and pointer-skew scripts' own extraction mode annotated too few nets on the routed database; the routed figures use the sign-off command's parasitics instead.
- In run r6 the lane deskew control met setup at ss by 0.031 ns only after two ECO rounds. Commit 324c2df gives the hop to the window stores a register of its own. In run r10 the deskew control was still spread along the north band (-0.196 ns from `lane_active` to `frame_tick` before the ECO), and in runs r11 and r12 it met setup while the null controller missed by 0.078 ns before the ECO. No routed base has met setup at ss without an ECO round, and no region keeps the deskew control beside the lane buffers. The release's setup margin at ss is 0.078 ns.
- In run r6 each ECO round's routed result came out about 0.28 ns of setup short of its own estimate, since the nets that a round changes are judged on estimates from their pins. Commit 324c2df drops the fitted 0.3 ns margin and repeats the repairs on fresh parasitics instead. In run r12 the functional round's routed result came within 0.003 ns of its estimate and the first repeat found nothing to repair.
- The tree step judges the clock on placement estimates, which give clock wires less resistance than the router's layers. They showed neither the 1.6 ns slew of run r10's shared gate feed nor the 0.30 ns at a leaf pin 430 um from its buffer. The ECO's leaf balancing reads the extracted parasitics, and it is capped at 200 stages since it added 1,527 in run r10.
- The SRAM pin buffers are not dont_touch, so timing repair may resize or remove them.
- The last antenna round of the global-route hook follows the electrical repair, so the diodes that it adds (19 on one net in run r11) are repaired only by the functional ECO round.
- `repair_design` judges a net that it would buffer on placement estimates, so a routed net far longer than its Steiner tree stays over the slew limit. `flow/split_nets.tcl` then places a buffer halfway along the straight line from the driver to the far loads, not along the routed path. It has split one net (run r11's `net14362`, in the trial round and in run r12) and has not been exercised on others.
- In run r14 the antenna round's routes took one patch net from 18.5 to 29.5 fF and over the slew limit, with no repair after it. Repair rounds now keep patch nets within the flow's slew margin (0.8 ns) on extracted parasitics by sizing their drivers up one step a round, and closing rounds follow the antenna round until fresh parasitics show nothing to repair (three in run r15). The margin is chased net by net: 20 drivers were sized up in run r15, and a driver already at its largest size is only reported. The antenna round itself did not converge in five repairs in run r15 (five violations left, repaired by the first closing round), and why each detailed route makes new antenna violations was not traced.
- Release 1.1's ECO adds 4 to 20 fF beside three long release 1.0 nets that stood within 0.05 ns of the slew limit, and routes them again at twice the width; the router left such nets open when it found their wide wires in place, so every detailed route of the ECO routes them afresh. Their cells are held, so no buffer was tried. The global router is run with their rule taken off, since with it on it stopped once on GRT-0183 (a heap underflow on one of them) after its extra iterations had taken the rule off another; the detailed router routes them at the rule's width inside guides made for one width.
- Release 1.1's core tree at ss is 3.369 ns with 0.672 ns of skew (runs r15 and r16), against 3.272 ns and 0.575 ns in release 1.0, within the 3.5 ns and 0.7 ns limits; the new registers load five cfg and two core leaves with up to 16 sinks each.
- In run r14 one trial of the ECO was stopped on congestion reports that were run r13's, left in the build folder; the stages now clear their reports.
- The content stamps of floorplan and placement hash the flow's results by absolute path, so a build folder moved to another checkout path reruns those stages unless the stamps are rewritten.
- The CI run holds both releases' function runs. `.ci/run` from a clean clone of commit 25623f6, with an empty HOME, passed in 1,146 s, 54 s within its 20-minute aim, on seven cores while run r16 used the other eight (972 s at commit c44580f on another machine).
