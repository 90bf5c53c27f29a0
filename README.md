# Rutile-MPA

Rutile-MPA is the digital input network and isolation-nulling controller of one bank of an 8-port multiport amplifier, hardened as one flat sky130hd block at a 76.8 MHz core clock. A fixed 8-point hybrid network and four time-shared complex multipliers turn eight beams into eight weighted amplifier paths. Four monitor lanes bring the coupled output ports back through elastic buffers, marker deskew and a modulated sliding DFT, and a dithered gradient loop steps the 16 weight parts against the measured leakage. Configuration is AXI4-Lite. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, and the review findings with their coverage are in `doc/design_review.rst`.

![placed layout](runs/placed_r1.png)

Placed layout of run r1 (commit c95b261, `runs/r1_placed.rst`): window SRAMs along the south-west, bin and log memories, datapath column and AXI column to the east.

## Status

Not signed off. The RTL is complete at full size and placed on the designed floorplan, and its bench passes all ten runs, but placed timing at the slow corner misses its target in the core domain. Clock trees, scan stitching, routing and GDS are not built.

| target | limit | measured | source |
|---|---|---|---|
| cells at synthesis | about 38,000 | 49,498 with `BIN_ENGINES` = 1 (8 SRAMs included); 39,233 with the platform's adder map | run r1 |
| outline | 4:1, 46% starting utilization | core 4582.1 x 1128.8 um, 45.97% | run r1 |
| placed setup slack, slow corner, core_clk | no worse than -0.65 ns | -4.730 ns (TNS -285.0 ns), in the `weight_mult` multiply stage | run r1 |
| placed setup slack, cfg_clk and rx_clk0..3 | no worse than 5% of the period | +4.781 ns, +0.589 ns at worst | run r1 |
| DAC vectors per 1000 core cycles | at least 500 | 500.1 | bench, workload run |
| update latency, lane pins to multipliers | at most 64 cycles | 42.42 (worst over runs 42.82) | bench, acceptance runs |
| leakage over ten updates | falls | model: 4.9 dB mean, 1.9 dB worst over 40 seeds | `python3 -m model.amp --engines 1 --d 4 --step-shift 21` |
| early sign-off on the placed database | PARTIAL, no failure | PARTIAL: constrained, exceptions, sdc, placement passed | run r1 |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 28 of 30, 14 of 20 | `make function` |
| RTL coverage, lines and branches | 90% each | 99.8%, 99.7% | `make function` |
| pointer skew, tree insertion and skew, IR drop, DRC, LVS | specification | not built | |

Closed: the specification, interface and review documents, the reference model with its tests, the full-size RTL, the constraints for both modes, and the flow through detailed placement with its own checks. Open: core timing at placement, and everything from scan stitching to GDS. Figures come from commit c95b261 unless a row names another.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, KLayout, Python 3 with numpy and pytest, and the sky130A kit in `$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`.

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
| `make ci` | all of the above |
| `make cts`, `make route`, `make final` | not built yet; they stop with an error |

`build/` is a scratch folder and is never committed.

## Known weaknesses

- Gate-level simulation has not been run.
- The control-logic mutant bar is met with no margin. Three of its six survivors disable the same-word forwarding of an SRAM wrapper, which the ports cannot show because a read that overlaps a write may return either word. Two drop the reset of a register that nothing reads while the core is in reset (the deskew's sample data and an engine's output valid), and one keeps a disabled lane's write side enabled, whose words the deskew discards.
- With one bin engine the four tracked pairs see 3 of the network's 7 leakage patterns, so leakage at untracked port and beam pairs is not nulled (model: 1.25 dB mean fall over all 56 pairs, 1.4 dB rise in the worst seed).
- A lane skew of 6 words plus up to one word of clock phase comes within a core cycle of the 7-word hold limit.
- A lane whose recovered clock stops during a core reset needs its own rx reset when the clock returns.
- The floorplan figures in the specification are first estimates; run r1 gives the synthesized ones.
- Open sign-off items stand in `signoff/pending`.
