# Rutile-MPA

Rutile-MPA is the digital input network and isolation-nulling controller of one bank of an 8-port multiport amplifier, hardened as one flat sky130hd block at a 76.8 MHz core clock. A fixed 8-point hybrid network and four time-shared complex multipliers turn eight beams into eight weighted amplifier paths. Four monitor lanes bring the coupled output ports back through elastic buffers, marker deskew and a modulated sliding DFT, and a dithered gradient loop steps the 16 weight parts against the measured leakage. Configuration is AXI4-Lite. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, and the review findings with their coverage are in `doc/design_review.rst`.

![routed layout](runs/final_r3.png)

Routed layout of run r3 (commit 5e743ec with the mends on its routed database, `runs/r3_routed.rst`): window SRAMs along the south-west, bin and log memories, datapath column and AXI column to the east.

## Status

Not signed off. The whole sign-off run of run r3 ends SIGNOFF FAIL (26 checks pass) on setup in the functional mode at the slow corner, hold and port skew in the shift mode, and slew and capacitance; every miss stands in `signoff/pending` with its figure. DRC, LVS, antennas, routing, equivalence, gate simulation, crossings, power and IR drop pass. The RTL is frozen at commit d0f20a8 (see the specification, RTL freeze). Figures come from run r3 unless a row names another run.

| target | limit | measured | source |
|---|---|---|---|
| cells at synthesis | about 38,000 | 42,951 with `BIN_ENGINES` = 1 (8 SRAMs included) | run r3 |
| outline | 4:1, 46% starting utilization | die 4569.64 x 1142.40 um (5.22 mm2), core 4549.40 x 1120.64 um at 45.92% | run r3 |
| setup, func, ss | 0 or better | -1.186 ns on 43 endpoints (lane deskew control) | sign-off, run r3 |
| hold, func, ss / tt / ff | 0 or better | +0.221 / +0.088 / +0.033 ns | sign-off, run r3 |
| hold, shift, every corner | 0 or better | -0.137 ns at worst, one endpoint (scan_in[0]) | sign-off, run r3 |
| placed setup, slow corner, core_clk | no worse than -0.65 ns | +0.453 ns with the chains stitched | placement of d0f20a8 |
| core tree, ss | insertion 3.5 ns, skew 0.7 ns | 3.414 ns, 0.757 ns | `make trees-final`, run r3 |
| lane trees, ss | insertion 3.0 ns, skew 0.5 ns | 1.357 ns, 0.105 ns at worst | `make trees-final`, run r3 |
| cfg tree against core at the bridge | matched at ss and ff | +0.279 ns at ss, +0.132 ns at ff | `make trees-final`, run r3 |
| Gray pointer bits, every corner | each within 6 ns, bus skew within 1.5 ns | 1.542 ns and 0.993 ns at ss | `runs/r3_pointer_skew.txt` |
| DAC vectors per 1000 core cycles | at least 500 | 500.1 | bench, workload run |
| update latency, lane pins to multipliers | at most 64 cycles | 42.42 (worst over runs 42.82) | bench, acceptance runs |
| static IR drop | within 3% per rail | 0.038% (fed over every met5 pin, an estimate) | sign-off, run r3 |
| power, workload | none | 117.8 mW, of which 56.9 mW the SRAMs' stated power | sign-off, run r3 |
| DRC, LVS, antennas, router violations | none | none | sign-off, run r3 |
| coverage | 90% of lines and branches | 99.9% and 99.7% | bench, in CI |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 14 of 20 | bench, in CI |
| gate simulation, synthesized and final netlists | every run passes | passes from three random starts and all ones | sign-off, run r3 |

Closed: the specification, interface and review documents, the reference model, the full-size RTL (frozen), constraints for both modes, scan chains with their shift simulation, designed clock trees, routing and GDS, and the project's checks (floorplan and chains, shift-exception proof, four-state simulation, tree and pointer-skew scripts). Open: the items in `signoff/pending` (functional setup at ss, shift hold and port skew, slew and capacitance, core tree skew). The last whole run (with `--record`, on the mended database) passes 26 checks and fails only slack, clocks and electrical; its main figures are in `runs/signoff.csv`, which later runs are compared against.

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
| `make ci` | model tests, the function run, placement and the checks above with their faults, and the early run |
| `make cts`, `make route`, `make final` | clock trees, routing, fill and GDS (`6_final.gds`) |
| `make check-trees`, `make pointer-skew` | tree and pointer-skew scripts on the tree database; `make trees-final` and `make pointer-skew-final` on the routed one |
| `make signoff` | the flow to GDS, `signoff run signoff/rutile_mpa.toml`, then the project's checks on the routed design |

`build/` is a scratch folder and is never committed.

## Known weaknesses

- The control-logic mutant bar is met with no margin. Three of its six survivors disable the same-word forwarding of an SRAM wrapper, which the ports cannot show because a read that overlaps a write may return either word. Two drop the reset of a register that nothing reads while the core is in reset (the deskew's sample data and an engine's output valid), and one keeps a disabled lane's write side enabled, whose words the deskew discards.
- With one bin engine the four tracked pairs see 3 of the network's 7 leakage patterns, so leakage at untracked port and beam pairs is not nulled (model: 1.25 dB mean fall over all 56 pairs, 1.4 dB rise in the worst seed).
- A lane skew of 6 words plus up to one word of clock phase comes within a core cycle of the 7-word hold limit.
- A lane whose recovered clock stops during a core reset needs its own rx reset when the clock returns.
- The tree and pointer-skew scripts' own extraction mode annotated too few nets on the routed database; the routed figures use the sign-off command's parasitics instead.
- The routed database of run r3 was mended by two scripts (probe cells swapped for buffers, supplies tied on the clock trunk); both are part of the flow from the next commit, and a rebuild has not been made since.
- The lane deskew control misses setup at ss after routing; the next step is an ECO on the routed database or a register on its fan-out.
- Open sign-off items stand in `signoff/pending`.
