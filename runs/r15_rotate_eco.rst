Run r15: release 1.1, the ECO closed after the antenna round
=============================================================

Run r15 is ``make rotate-eco`` of commit a9eb625 on the build folder of runs r12 to r14, whose release 1.0 stages
the content stamps kept (their inputs are unchanged since commit 2a1fe41), then ``make rotate-signoff`` (the
sign-off command with ``--record`` and ``make rotate-signoff-checks``), ``make rotate-image``, ``make handoff
RELEASE=1.1`` and ``make lane-timing RELEASE=1.1`` on the result. The ECO ran at eight threads pinned to eight
cores. A first start of the same make target at commit c717887 stopped in its second closing round (below).

The sign-off command on the result ends **SIGNOFF PASS**: 30 checks pass, DRC, LVS, antennas, electrical, equivalence with
the patched netlist, the frozen check and the goals among them, and ``signoff/pending`` holds no row. The project's scripts pass on it, and the hand-off views (every view read back) and
``doc/lane_timing_1_1.rst`` were built from it. Release 1.0 was not rebuilt in this run; the rebuild of both releases
from a clean checkout is run r16 (``runs/r16_clean.rst``).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.0 (run r12)
     - release 1.1, run r15
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - setup, func, ss (worst path)
     - +0.078 ns, ``u_window_store1.win_lane[0]`` to
       ``g_engine[0].u_bin_engine.g_lane[3].next_phase[8]`` (run r12's record)
     - +0.079 ns, ``u_window_store1.win_lane[0]`` to
       ``g_engine[0].u_bin_engine.g_lane[3].next_phase[8]``, release 1.0 cells only (below)
   * - setup, func, tt / ff
     - +3.180 / +4.113 ns
     - +3.180 / +4.109 ns
   * - hold, func, ss / tt / ff; shift, ff
     - +0.116 / +0.130 / +0.068 ns; +0.068 ns
     - +0.116 / +0.130 / +0.068 ns; +0.068 ns
   * - slew, capacitance, fanout
     - met
     - met at every corner in both modes
   * - clock pin slew, tt; shift port skew, ss
     - 147.7 ps; 1.112 ns
     - 148.1 ps; 1.130 ns
   * - frozen figures
     - -
     - 669 cells added, 0 removed, 0 resized, 0 moved, 1,151 nets rerouted (goals 1,015, 0, 1,200)
   * - antennas, DRC, LVS, router violations
     - none
     - none (117 diodes in the antenna and closing rounds)
   * - power, IR drop
     - 120.3 mW, 0.038%
     - 120.6 mW, 0.038%
   * - bench, coverage, mutants, gate simulation, RTL check
     - pass
     - pass (lines 99.9%, branches 99.7%, mutants 29 of 30 and 19 of 20; rotation leakage -1.41 dB)
   * - core tree, ss; cfg against core at the bridge
     - 3.272 ns, 0.575 ns; +0.347 ns
     - 3.369 ns, 0.672 ns; +0.388 ns (``runs/r15_trees.txt``)
   * - pointer skew, scan shift, shift exceptions, four-state, floorplan check
     - pass
     - pass (1.482 ns and 0.902 ns at ss; 11 chains in 1,016 shift cycles; 1,124 core cycles)

What run r14 left open, and the change
--------------------------------------

Run r14 ended SIGNOFF OPEN on two pins of one patch net at 1.04 ns of slew at ss (limit 1.0 ns). The net, from
the a21oi_1 ``eco_rotate_565`` to ``eco_rotate_566/C``, had 18.5 fF of extracted capacitance after the last repair
round and 29.5 fF after the antenna round, whose detailed routes moved its wires; it had no diode. No repair followed
the antenna round. On the parasitics of the repair round before it, twelve pins of patch nets stood above 0.8 ns
and none above 1.0 ns; on run r14's final parasitics 44 did, with the one net over the limit. The repair rounds
judge new nets on placement estimates, which put such nets well under their routed slew.

Commit c717887 made two changes, both tried first on run r14's database:

- **A slew margin on extracted parasitics for patch nets.** Each repair round now reads, on the sign-off command's
  parasitics, the worst slew on every net that a cell of the patch drives, and sizes the driver up one step where
  it exceeds the flow's margin (``SLEW_MARGIN``, 20%: 0.8 ns against the constraints' 1.0 ns). Cells of release
  1.0 are not sized. A driver at its largest size is reported and left.
- **Closing rounds after the antenna round.** The last stage extracts the antenna-repaired database afresh and
  runs a repair round on it, with antenna repair after its route, until one finds nothing to repair (three at
  most).

One closing round on run r14's final database sized up ten drivers (the a21oi_1 among them), routed 39 nets and
added one diode; the sign-off command without the GDS checks then found the slew limit met on every pin, setup
+0.075 ns at ss and hold +0.060 ns at ff.

The first start at commit c717887
---------------------------------

The first start ran the edit, shift, repair and antenna rounds and the first closing round, and stopped in the
second closing round's fourth antenna repair, in the global route::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net11481
  [ERROR GRT-0183] Net net11078: heap underflow during 3D maze routing.

Both nets carry the wide rule that the ECO gives three release 1.0 nets pushed over the slew limit. The global
route counts the kept wires against whole tracks and always leaves congestion, which the detailed router clears;
this time the router's extra iterations took the rule off one wide net and then stopped on another. Commit
a9eb625 takes the rule off those nets for each global route and puts it back for the detailed route, which routes
them at the rule's width inside the guides. Repeated on that round's own input, the round routed, repaired its
one antenna, and the sign-off command's routing, antenna, frozen, slack, clocks and electrical checks passed on the
result. The same commit makes a closing round unclean while its input breaks an antenna rule, since the antenna
round can end with violations left after its last repair, and it did in this run (five).

The tool's lines of the run
---------------------------

From ``build/rotate/*.txt``; the lines of each sized driver are cut to their count except in the first repair
round and the first closing round::

  edit: 511 patch cells, 88 of them flops
  edit: 36 index muxes take over the BIN_INDEX nets; 72 read-back and scan loads stay on the registers
  edit: the patch's logic may go in x 3722 to 3932 um, y 851 to 1126 um
  edit: 73 cfg registers on 5 leaves, 15 core registers on 2 leaves
  edit: 45 patch inputs tapped
  edit: 73 cfg_clk registers join chain 0 ahead of u_cfg_regs.step_shift\[2\]$_SDFFE_PN1P_
  edit: 15 core_clk registers join chain 6 ahead of u_beam_in.cadence_err$_SDFF_PN0_
  edit before: worst setup 0.078 ns, worst hold 0.068 ns, setup TNS 0.000 ns, hold TNS 0.000 ns, 42 slew and capacitance violations
  edit after the repairs (new nets estimated): worst setup 0.078 ns, worst hold 0.068 ns, setup TNS 0.000 ns, hold TNS 0.000 ns, 0 slew and capacitance violations
  edit: 669 cells added, 0 resized, 0 moved in this round
  edit: 789 nets routed again
  edit: 32 antenna violations after routing
  shift before: worst setup 13.286 ns, worst hold 0.058 ns, setup TNS 0.000 ns, hold TNS 0.000 ns, 12 slew and capacitance violations
  shift: net11078, a net of release 1.0 over the slew or capacitance limit, is routed again at twice the width
  shift: net11481, a net of release 1.0 over the slew or capacitance limit, is routed again at twice the width
  shift: clock_cfg_pad_3_clk, a net of release 1.0 over the slew or capacitance limit, is routed again at twice the width
  shift after the repairs (new nets estimated): worst setup 13.286 ns, worst hold 0.058 ns, setup TNS 0.000 ns, hold TNS 0.000 ns, 12 slew and capacitance violations
  shift: 0 cells added, 0 resized, 0 moved in this round
  shift: 3 nets routed again
  shift: 33 antenna violations after routing
  repair before: worst setup 0.079 ns, worst hold 0.033 ns, setup TNS 0.000 ns, hold TNS 0.000 ns, 2 slew and capacitance violations
  repair: eco_rotate_tap_rd_addr_14 drives 0.853 ns of slew on extracted parasitics, over the margin's 0.800 ns: sky130_fd_sc_hd__buf_6 sized up to sky130_fd_sc_hd__buf_8
  repair: eco_rotate_tap_rd_addr_13 drives 0.909 ns of slew on extracted parasitics, over the margin's 0.800 ns: sky130_fd_sc_hd__buf_6 sized up to sky130_fd_sc_hd__buf_8
  repair: eco_rotate_tap_wr_addr_12 drives 0.896 ns of slew on extracted parasitics, over the margin's 0.800 ns: sky130_fd_sc_hd__buf_6 sized up to sky130_fd_sc_hd__buf_8
  repair: eco_rotate_tap_wr_addr_8 drives 0.808 ns of slew on extracted parasitics, over the margin's 0.800 ns: sky130_fd_sc_hd__buf_6 sized up to sky130_fd_sc_hd__buf_8
  repair: eco_rotate_tap_wr_addr_6 drives 0.901 ns of slew on extracted parasitics, over the margin's 0.800 ns: sky130_fd_sc_hd__buf_4 sized up to sky130_fd_sc_hd__buf_6
  repair: eco_rotate_tap_wr_addr_5 drives 0.917 ns of slew on extracted parasitics, over the margin's 0.800 ns: sky130_fd_sc_hd__buf_6 sized up to sky130_fd_sc_hd__buf_8
  repair: eco_rotate_tap_cfg_rst_n drives 0.897 ns of slew on extracted parasitics, over the margin's 0.800 ns: sky130_fd_sc_hd__buf_6 sized up to sky130_fd_sc_hd__buf_8
  repair: u_bin_rotate.beam_bin\[9\]$_SDFFE_PN0P_ drives 0.822 ns of slew on extracted parasitics, over the margin's 0.800 ns: sky130_fd_sc_hd__sdfxtp_2 sized up to sky130_fd_sc_hd__sdfxtp_4
  repair: eco_rotate_690 drives 0.980 ns of slew on extracted parasitics, over the margin's 0.800 ns: sky130_fd_sc_hd__mux2i_2 sized up to sky130_fd_sc_hd__mux2i_4
  repair: eco_rotate_657 drives 1.014 ns of slew on extracted parasitics, over the margin's 0.800 ns: sky130_fd_sc_hd__mux2i_2 sized up to sky130_fd_sc_hd__mux2i_4
  repair: eco_rotate_637 drives 0.969 ns of slew on extracted parasitics, over the margin's 0.800 ns: sky130_fd_sc_hd__mux2i_2 sized up to sky130_fd_sc_hd__mux2i_4
  repair: 11 drivers of patch nets sized up to keep 0.800 ns of slew
  repair after the repairs (new nets estimated): worst setup 0.079 ns, worst hold 0.033 ns, setup TNS 0.000 ns, hold TNS 0.000 ns, 0 slew and capacitance violations
  repair: 0 cells added, 11 resized, 7 moved in this round
  repair: 50 nets routed again
  repair: 32 antenna violations after routing
  repair before: worst setup 0.079 ns, worst hold 0.059 ns, setup TNS 0.000 ns, hold TNS 0.000 ns, 0 slew and capacitance violations
  repair: 1 drivers of patch nets sized up to keep 0.800 ns of slew
  repair after the repairs (new nets estimated): worst setup 0.079 ns, worst hold 0.059 ns, setup TNS 0.000 ns, hold TNS 0.000 ns, 0 slew and capacitance violations
  repair: 0 cells added, 1 resized, 0 moved in this round
  repair: 4 nets routed again
  repair: 32 antenna violations after routing
  repair before: worst setup 0.079 ns, worst hold 0.032 ns, setup TNS 0.000 ns, hold TNS 0.000 ns, 0 slew and capacitance violations
  repair: 0 drivers of patch nets sized up to keep 0.800 ns of slew
  rotate: repair round 3 found nothing to repair on fresh parasitics
  antenna: antenna repair added 60 diodes and moved no cell
  antenna: antenna repair added 14 diodes and moved no cell
  antenna: antenna repair added 14 diodes and moved no cell
  antenna: antenna repair added 3 diodes and moved no cell
  antenna: antenna repair added 13 diodes and moved no cell
  antenna: 5 antenna violations after routing
  repair before: worst setup 0.079 ns, worst hold 0.061 ns, setup TNS 0.000 ns, hold TNS 0.000 ns, 1 slew and capacitance violations
  repair: eco_rotate_tap_rd_addr_12 drives 0.889 ns of slew on extracted parasitics, over the margin's 0.800 ns: sky130_fd_sc_hd__buf_6 sized up to sky130_fd_sc_hd__buf_8
  repair: eco_rotate_tap_wr_addr_12 drives 0.819 ns of slew on extracted parasitics, over the margin's 0.800 ns: sky130_fd_sc_hd__buf_8 sized up to sky130_fd_sc_hd__buf_12
  repair: eco_rotate_tap_rd_addr_9 drives 0.933 ns of slew on extracted parasitics, over the margin's 0.800 ns: sky130_fd_sc_hd__buf_6 sized up to sky130_fd_sc_hd__buf_8
  repair: eco_rotate_tap_wr_addr_7 drives 0.817 ns of slew on extracted parasitics, over the margin's 0.800 ns: sky130_fd_sc_hd__buf_6 sized up to sky130_fd_sc_hd__buf_8
  repair: eco_rotate_tap_rd_addr_6 drives 1.000 ns of slew on extracted parasitics, over the margin's 0.800 ns: sky130_fd_sc_hd__buf_4 sized up to sky130_fd_sc_hd__buf_6
  repair: eco_rotate_565 drives 0.888 ns of slew on extracted parasitics, over the margin's 0.800 ns: sky130_fd_sc_hd__a21oi_1 sized up to sky130_fd_sc_hd__a21oi_2
  repair: 6 drivers of patch nets sized up to keep 0.800 ns of slew
  repair: 5 antenna violations on the round's input
  repair after the repairs (new nets estimated): worst setup 0.079 ns, worst hold 0.061 ns, setup TNS 0.000 ns, hold TNS 0.000 ns, 0 slew and capacitance violations
  repair: 0 cells added, 6 resized, 0 moved in this round
  repair: 14 nets routed again
  repair: antenna repair added 7 diodes and moved no cell
  repair: antenna repair added 3 diodes and moved no cell
  repair: antenna repair added 1 diodes and moved no cell
  repair: antenna repair added 1 diodes and moved no cell
  repair: antenna repair added 1 diodes and moved no cell
  repair: 0 antenna violations after routing
  repair before: worst setup 0.079 ns, worst hold 0.068 ns, setup TNS 0.000 ns, hold TNS 0.000 ns, 0 slew and capacitance violations
  repair: 2 drivers of patch nets sized up to keep 0.800 ns of slew
  repair: 0 antenna violations on the round's input
  repair after the repairs (new nets estimated): worst setup 0.079 ns, worst hold 0.068 ns, setup TNS 0.000 ns, hold TNS 0.000 ns, 0 slew and capacitance violations
  repair: 0 cells added, 2 resized, 0 moved in this round
  repair: 4 nets routed again
  repair: 0 antenna violations after routing
  repair before: worst setup 0.079 ns, worst hold 0.068 ns, setup TNS 0.000 ns, hold TNS 0.000 ns, 0 slew and capacitance violations
  repair: 0 drivers of patch nets sized up to keep 0.800 ns of slew
  repair: 0 antenna violations on the round's input
  rotate: closing round 3 found nothing to repair on fresh parasitics

Each repair and closing round's own timing is on the sign-off command's parasitics of its input. The antenna round
added 104 diodes in five repairs and left five violations; the first closing round sized up six drivers, one of
them a tap at 1.000 ns after the antenna round's routes, and repaired the five in five antenna repairs (13 diodes).
The third closing round found nothing to repair on fresh parasitics and no antenna violation, so the database that
the second closing round wrote is release 1.1's.

Sign-off of the ECO database
----------------------------

``signoff run signoff/rutile_mpa_rotate.toml --record`` at commit a9eb625 on the rotate variant::

  SIGNOFF PASS rutile_mpa_rotate: 30 passed; not applicable: rebuilt, levels, faults, record

with ``setup_slack_ns=0.078854`` and ``hold_slack_ns=0.068264`` among its figures. The frozen check counts 669 cells
added (the patch's 511 cells with its taps, scan buffers and the edit round's repair cells; the antenna diodes are not
counted), none removed, resized
or moved, and 1,151 nets rerouted, against goals of 1,015, 0 and 1,200. ``--record`` replaced the rotate
configuration's figures in ``runs/signoff.csv`` with this run's; the rows of release 1.0 are unchanged.

Project checks (``make rotate-signoff-checks``): floorplan check passed; trees within their limits at every corner
(core 3.369 ns and 0.672 ns at ss against 3.5 ns and 0.7 ns, cfg 0.388 ns behind core at the bridge against 0.7 ns,
``runs/r15_trees.txt``); pointer skew 1.482 ns and 0.902 ns at ss; shift-exception proof passed; scan shift over 11
chains in 1,016 cycles; four-state simulation, 1,124 core cycles with no control output unknown.

Worst setup path at ss
----------------------

Release 1.1 (run r15): +0.079 ns from ``u_window_store1.win_lane[0]``
to ``g_engine[0].u_bin_engine.g_lane[3].next_phase[8]``, the window select through its buffer tree into an engine's
phase addition, through release 1.0's cells only. Release 1.0's worst path at ss after its ECO stage is the same
path at +0.078 ns, as run r12's record gives; the null controller's weight update missed by 0.078 ns only on the
routed base before the ECO stage. (This section first named the null controller as release 1.0's worst path
after the ECO stage, which was wrong; run r16 read both sign-off reports, ``runs/r16_clean.rst``.) No cell of the
patch, the step counter among them, is on either release's worst path.

Layout
------

.. image:: rotate_cells_r15.jpg

The cells that the ECO added in run r15 (``make rotate-image``), red over release 1.0's grey: the patch in the
datapath column's north-east corner, the index muxes and legs at their registers, taps at the AXI column's
drivers, and antenna diodes.

.. image:: final_r15.jpg

The flow's final report picture of the rotate variant, run r15.

What failed or went unchecked
-----------------------------

- Release 1.0 was not rebuilt in this run; its stages came from the build of runs r12 to r14 through their content
  stamps. Run r16 rebuilds both releases from a clean checkout.
- The first start at commit c717887 stopped on GRT-0183 in the global router (above). The change that followed
  routes the wide-rule nets globally without their rule; the detailed router routes them at the rule's width in
  guides made for one width, and the sign-off command found no router violation, DRC or LVS error, but no other
  check of those nets' wires was made.
- The antenna round again did not converge within its five repairs (60, 14, 14, 3 and 13 diodes, five violations
  left); the first closing round repaired them. Why each detailed route makes new violations was not traced; the
  wide-rule nets, routed afresh in every detailed route, were not shown to be the cause.
- The slew margin for patch nets sizes drivers one step a round and chases nets that the next route moves: 20
  drivers were sized up over the repair and closing rounds, and the third closing round was the first to find none.
  A driver at its largest size is reported and left; none was left over the margin in this run.
- ``nets_rerouted`` is 1,151 against its goal of 1,200, since every round reroutes the wide-rule nets and their
  neighbours; the goal was derived from the patch in run r14 and was not changed.
- The full ``.ci/run`` from a clean clone was not run for the commits of this run.
