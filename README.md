# Rutile-MPA

Rutile-MPA is the digital input network and isolation-nulling controller of one bank of an 8-port multiport amplifier, hardened as one flat sky130hd block at a 76.8 MHz core clock. A fixed 8-point hybrid network and four time-shared complex multipliers turn eight beams into eight weighted amplifier paths. Four monitor lanes bring the coupled output ports back through elastic buffers, marker deskew and a modulated sliding DFT, and a dithered gradient loop steps the 16 weight parts against the measured leakage. Configuration is AXI4-Lite. Release 1.1 adds bin index rotation in hardware, made as a functional ECO on release 1.0's database, and release 1.2 is a power recovery on release 1.1's database with the same function. Release 1.3 has release 1.1's function with two faults of the lane deskew mended, is laid out afresh with release 1.0's pins, and is signed off (run r25); it is the design to integrate. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, chip integration is described in `doc/integration.rst`, and the review findings with their coverage are in `doc/design_review.rst`. The lane timing that the PHY must meet is in `doc/lane_timing_1_3.rst` for release 1.3, which `make lane-timing` generates, and in `doc/lane_timing.rst`, `doc/lane_timing_1_1.rst` and `doc/lane_timing_1_2.rst` for releases 1.0, 1.1 and 1.2, generated at commit 6bb2545.

![routed layout of release 1.3](runs/final_r25_small.jpg)

Routed layout of release 1.3 from run r25 (the flow's final report picture, scaled to 800 pixels by `flow/shrink_image.py`).

## Targets

Release 1.0's figures come from run r12 at commit 2a1fe41, and release 1.1's from run r15 at commit a9eb625. Run r16, a `make signoff` of commit 25623f6 from a clean checkout, rebuilt both releases and reproduced their figures one for one. Release 1.2's come from run r19, the ECO of commit 8f34405 on run r16's build (runs r17 and r18 were its earlier databases). Run r20, a `make signoff` of commit f560200 from a clean checkout, rebuilt all three releases and reproduced every figure below one for one. Run r22, a `make signoff` of commit 01429de from a clean checkout that was stopped in release 1.2's ECO stage, reproduced the figures and databases of releases 1.0 and 1.1 one for one again. Release 1.3's figures come from run r25, a `make signoff` from a clean checkout whose flow and ECO stage ran at commit 30838f2 and whose sign-off ran again at commit cc57b27, which only took two stale rows out of `signoff/pending` (`runs/r25_clean.rst`). Figures are the sign-off command's unless the target names another check. Power and IR drop rest on the SRAMs' typical-only views and stated power, so they are estimates.

| target | limit | release 1.0: run r12, commit 2a1fe41 (runs r16, r20 and r22 the same) | release 1.1: run r15, commit a9eb625 (runs r16, r20 and r22 the same) | release 1.2: run r19, commit 8f34405 (run r20 the same) | release 1.3: run r25, commit 30838f2 (signed off at cc57b27) |
| --- | --- | --- | --- | --- | --- |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF OPEN, 29 checks pass: the power goal is open (`signoff/pending`), so not signed off | SIGNOFF PASS, 29 checks |
| setup, func, ss / tt / ff | 0 or better | +0.078 / +3.180 / +4.113 ns | +0.079 / +3.180 / +4.109 ns | +0.117 / +3.023 / +4.046 ns (goal +0.070 at ss) | +0.126 / +3.249 / +4.150 ns |
| hold, func, ss / tt / ff; shift, ff | 0 or better | +0.116 / +0.130 / +0.068 ns; +0.068 ns | +0.116 / +0.130 / +0.068 ns; +0.068 ns | +0.110 / +0.139 / +0.071 ns; +0.071 ns (goal +0.060 at ff) | +0.159 / +0.144 / +0.053 ns; +0.053 ns |
| slew, capacitance, fanout | Liberty's and the constraints' limits | met at every corner; worst slew 0.822 ns at ss | met at every corner in both modes | met at every corner in both modes | met at every corner in both modes; worst slew 0.707 ns at ss |
| clock pin slew, tt; shift port skew, ss | 150 ps; 1.2 ns | 147.7 ps; 1.112 ns | 148.1 ps; 1.130 ns | 146.5 ps; 1.121 ns | 130.15 ps; 1.076 ns |
| core tree, ss (`make trees-final`) | insertion 3.5 ns, skew 0.7 ns | 3.272 ns, 0.575 ns | 3.369 ns, 0.672 ns | 3.358 ns, 0.646 ns | 3.226 ns, 0.553 ns |
| lane trees, ss (`make trees-final`) | insertion 3.0 ns, skew 0.5 ns | 1.784 ns, 0.109 ns at worst | 1.784 ns, 0.109 ns at worst | 1.781 ns, 0.108 ns at worst | 1.779 ns, 0.133 ns at worst |
| cfg tree against core at the bridge (`make trees-final`) | matched at ss and ff | +0.347 ns at ss, +0.179 ns at ff | +0.388 ns at ss, +0.207 ns at ff | +0.361 ns at ss, +0.199 ns at ff | +0.147 ns at ss, +0.095 ns at ff |
| Gray pointer bits, every corner (`make pointer-skew-final`) | each within 6 ns, bus skew within 1.5 ns | 1.482 ns and 0.902 ns at ss | 1.482 ns and 0.902 ns at ss | 1.489 ns and 0.910 ns at ss | 1.509 ns and 0.956 ns at ss |
| power, workload at tt; static IR drop | none; 3% per rail | 120.3 mW; 0.038% (estimates) | 120.6 mW; 0.038% (estimates) | 120.10 mW (goal 114.5 mW, missed); 0.038% (estimates) | 119.86 mW; 0.038% (estimates) |
| DRC, LVS, antennas, router violations | none | none | none | none | none |
| equivalence, frozen, structure, crossings | proved; kept | pass | pass: equal to the patched netlist; ports, pins, pin order, outline and every release 1.0 cell's place kept | pass: equal to release 1.1's patched netlist; ports, pins, pin order, outline, logic, clock trees and every release 1.1 cell's place kept | pass: equal to its synthesized netlist and its RTL; no `[frozen]` table, since it is a new layout with release 1.0's pins |
| cells added, removed, nets rerouted by the ECO | goals 1,015, 0 and 1,200 | - | 669 added, 0 removed, 1,151 nets rerouted (117 antenna diodes not counted) | 7 added, 0 removed, 1,440 resized, 0 moved, 3,393 nets rerouted (goals 100, 0, 1,700, 4,000; 272 antenna diodes not counted) | - (a new layout) |
| cells at synthesis | about 38,000 | 43,190 with `BIN_ENGINES` = 1 (8 SRAMs included; 40,528 logic cells) | 44,098 (patched RTL) | 44,098 (release 1.1's netlist) | 43,788 (release 1.1's RTL with the deskew mend; 41,051 logic cells) |
| bench, gate simulation of synthesized and final netlists | every run passes | pass | pass | pass | pass, `held_markers` and `stopped_lane` among the runs |
| coverage | 90% of lines and branches | 99.9% and 99.7% | 99.9% and 99.7% | 99.9% and 99.7% | 99.9% and 99.7% |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| DAC vectors per 1000 core cycles (bench, workload run) | at least 500 | 500.1 | 500.1 | 500.1 | 500.1 |
| update latency, lane pins to multipliers (bench) | at most 64 cycles | 42.42 (worst over runs 42.82) | 42.42 | 42.42 | 42.42; 42.12 to 43.94 after a change of the lane set on held markers (`held_markers`, seeds 1 to 20, outside the bench) |
| leakage over all 56 pairs, rotation with no software writes (bench `rotation_acceptance`) | falls | - | -1.41 dB over 21 updates | -1.41 dB over 21 updates | -1.41 dB over 21 updates |

## Status

Release 1.3 is signed off and is the design to integrate. It mends two faults of the lane deskew that releases 1.0 to 1.2 carry: an alignment that a change of the lane set completed on held markers gave up to 68.74 core cycles of update latency against the limit of 64, and a disabled lane whose clock stopped through a core reset could set its slip bit and `irq`. The bench runs `held_markers` and `stopped_lane` fail on release 1.1's RTL and pass on release 1.3's (`runs/r23_deskew_layout.rst`). Release 1.3 is laid out afresh with release 1.0's pins, so that it fits release 1.1's chip routes. Run r25, its `make signoff` from a clean checkout, ended SIGNOFF PASS with 29 checks (`runs/r25_clean.rst`): setup +0.126 ns at ss and hold +0.053 ns at ff on the sign-off parasitics, every register clock pin within 130.15 ps at tt, DRC and LVS clean, and equivalence of the final netlist with the synthesized netlist and the RTL. The project's scripts (floorplan check, shift-exception proof, scan shift simulation, four-state simulation, tree and pointer-skew scripts) passed on its database, `doc/lane_timing_1_3.rst` comes from it, and its hand-off views were built and read back. Run r24 had failed the clock pin slew on a leaf whose two registers stood on either side of the upper bin memory, which the tree step's heavy-leaf repair had left unsplit. That repair ran a fixed three passes, so the nets that its last pass changed were not judged again, and it counted the tree builder's dummy loads as tree stages, so a heavy net with such a load was never split (five of them at run r25's first start). Commits c6edc4f and 30838f2 mend both; which of the two left run r24's leaf was not traced. `make signoff` builds release 1.3 alone; in run r25 it took 2 h 36 min to the end of the ECO stage and 33 min for the sign-off, about 3 h 09 min in all.

Releases 1.0 to 1.2 are described below as they stand at commit 6bb2545, whose `make signoff` builds them.

Releases 1.0 and 1.1 are signed off. Run r16 ended SIGNOFF PASS on both from a clean checkout of commit 25623f6, and the project's scripts (floorplan check, tree and pointer-skew scripts, shift-exception proof, scan shift simulation, four-state simulation) passed on both databases. Their documents, lane timing sheets and hand-off views are complete, and every view was read back. Their figures above are those of commits 2a1fe41 and a9eb625.

Release 1.2 is not signed off. Its database (run r19, commit 8f34405) meets every limit and goal but power: setup +0.117 ns at ss and hold +0.071 ns at ff against the goals of +0.070 and +0.060 ns, equivalence with release 1.1's patched netlist, and no cell of release 1.1 moved. It draws 120.10 mW, 0.49 mW below release 1.1, and misses the power goal of 114.5 mW, because every lever outside the clock trees, which the release keeps, reaches about 2.7 mW at its bound. That goal stands in `signoff/pending` with its reason. The project's scripts all passed on run r19's database, its hand-off views were built and read back, and `doc/lane_timing_1_2.rst` comes from it. Run r20, `make signoff` of commit f560200 from a clean checkout, built all three releases and ended SIGNOFF PASS on releases 1.0 and 1.1 and SIGNOFF OPEN on release 1.2 (the power goal alone), with the figures and databases of runs r16 and r19 and the project's scripts passing on all three. It ran in two parts in one build folder, not as one unbroken run, and its steps add up to about 6 h 40 min, over the target's aim of about six hours, because each release is an ECO on the one before (`runs/r20_clean.rst`). Detailed routing and the ECO stages now run at 14 threads in place of eight, which gave the same databases stage by stage in run r21 (`runs/r21_threads.rst`). Run r22, `make signoff` of commit 01429de from a clean checkout with that setting, ran unbroken for 5 h 33 min, ended SIGNOFF PASS on releases 1.0 and 1.1 with the databases of run r20, and was stopped in release 1.2's antenna round so that its results could be committed with nothing running; release 1.2's stages up to there gave run r20's databases. With run r20's times for the rest, one unbroken run takes about 6 h 44 min on this machine, so the aim of about six hours is still missed and no unbroken run of all three releases has ended (`runs/r22_clean.rst`): the stages that kept eight threads ran up to 40% slower than in run r20, and the 14 threads saved about 11 min.

Open beyond release 1.2, none of them a sign-off item:

- Setup at ss (+0.078 ns in run r12, +0.079 ns in run r15) rests on ECO rounds timed on fresh parasitics, because release 1.0's routed base misses by 0.078 ns on 2 endpoints in the null controller's weight update before its ECO stage.
- Release 1.1's antenna round does not converge within its five repairs and relies on the first closing round, and the wide-rule nets' wires were checked by the sign-off command alone.
- Release 1.3's setup at ss (+0.126 ns) also rests on its ECO rounds: its routed base missed by 0.043 ns on the sign-off parasitics. The ECO stage's port splits (commits a71c58b and 6b61d86) were not needed in run r25, so neither has served a signed-off database.
- The flow's own final timing report reads no wire parasitics, so only the sign-off command's timing is claimed (`doc/integration.rst`, Flow).
- The SRAM paths are timed on the SRAMs' typical-only views and are estimates, and the netlist with supplies of the hand-off views was not run through LVS.

The run history from the first placement to run r25 is in `runs/history.rst`, and the known weaknesses of every release are listed under Limitations in `doc/integration.rst`.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with numpy and pytest, and the sky130A kit in `$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`.

## Use

Release 1.3 is built from release 1.0's RTL and testbench (`rtl/`, `tb/`) with the patches of release 1.1 (`eco/rotate_rtl.patch`, `eco/rotate_tb.patch`) and of release 1.3 (`eco/deskew/`) applied to a copy in `build/src`. Its sign-off configuration is `signoff/rutile_mpa_deskew.toml` with the design file `eco/deskew/design.json`. The configurations, ECO scripts and patches of releases 1.0 to 1.2 (`signoff/rutile_mpa.toml`, `signoff/rutile_mpa_rotate.toml`, `signoff/rutile_mpa_power.toml`, `flow/rotate_*.tcl`, `flow/power_*.tcl`, `flow/patch_netlist.py`, `scripts/check_resized.tcl`, `scripts/power_breakdown.py`) stay in the tree but are no longer part of the build or CI; `make signoff` at commit 6bb2545 builds and signs off those releases.

The test command is `make ci`, which `.ci/run` calls after installing what it needs.

| target | what it does |
|---|---|
| `make src` | the patched sources in `build/src` |
| `make model-tests` | reference model tests and the twiddle ROM check |
| `make bench`, `make mutants`, `make coverage`, `make function` | the sign-off command's bench, with mutants, with coverage, or all three |
| `make pins-release-1.0` | writes `flow/pins_release_1_0.tcl`, release 1.0's pin placement, which release 1.3's floorplan places (the file is committed) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | ORFS stages into `build/orfs` (variant `deskew`); a stage runs again when the content of its inputs changes |
| `make eco` | ECO rounds on the routed database (`flow/eco.tcl`) in shift and functional mode, then the functional repairs again on fresh parasitics; the result is the variant `deskew_eco`, which sign-off reads |
| `make check-floorplan`, `make check-shift-exceptions`, `make scan-sim`, `make fourstate` | floorplan, macro, pin and chain checks, the shift-exception proof, the scan shift simulation and the four-state simulation; each has a `-fault` target that shows it failing |
| `make check-trees`, `make pointer-skew`; `make trees-final`, `make pointer-skew-final` | tree and pointer-skew scripts on the tree database, or on the final one with the sign-off parasitics |
| `make early` | `signoff run --early` on the globally placed database |
| `make ci` | model tests, the function run beside placement, then the placed-design checks with their faults and the early run; each job's log is in `build/ci/` |
| `make signoff` | the flow to GDS with its ECO rounds, then `signoff run signoff/rutile_mpa_deskew.toml --record` (which renews `runs/signoff.csv`) with the database checks beside it and the tree and pointer-skew scripts after it; detailed routing and the ECO stages at `ROUTE_CORES` = 14 threads, the rest at `NUM_CORES` = 8; logs in `build/signoff/` |
| `make lane-timing RELEASE_RUN="run rN (commit ...)"` | writes `doc/lane_timing_1_3.rst` from the final database and the sign-off parasitics |
| `make handoff` | builds GDS, LEF abstract, Liberty models at ss, tt and ff, netlists, SPEF and SDC into `build/handoff/` and reads each back; `make handoff-fault` shows the read-back rejecting a model with a missing pin |

`build/` is a scratch folder and is never committed.
