Run r19: release 1.2 with setup rounds against the goals
=========================================================

Run r19 is ``make power-eco`` of commit 8f34405 on the build folder of runs r16 to r18, whose release 1.0 and 1.1
stages and release 1.2 measurement the content stamps kept, then ``make power-signoff`` (the sign-off command with
``--record`` and ``make power-signoff-checks``), ``make power-image``, ``make handoff RELEASE=1.2`` and ``make
lane-timing RELEASE=1.2`` on the result. The ECO ran at eight threads pinned to eight cores. The shared procedures
of the power rounds moved to ``flow/power_lib.tcl``, so the edit and every later stage ran again; the edit, the
repair round and the floor round gave run r18's figures one for one (1,518 cells resized and 3,093 nets routed
by the edit, as below).

The sign-off command on run r19's database, at commit 617a4b7 (which changes only the notes of the power
configuration), ended **SIGNOFF FAIL** with 29 checks passed, and ``goals`` failed on two rows only: ``power_mw``
(120.10 mW against at most 114.5 mW, listed in ``signoff/pending`` and shown as open) and the pending row of
``setup_slack_ns``, under which nothing fails any more (+0.117 ns against at least +0.070 ns), so the command asked
for the row to go. It was removed (commit 7e8f65e), and the sign-off command was run again in full on the same
database, with ``--record`` and its own ``--out``: it ended **SIGNOFF OPEN**, 29 checks passed, with ``goals`` open
on the power row alone, and left ``runs/signoff.csv`` unchanged. Every other limit and goal is met: equivalence with
release 1.1's patched netlist, the frozen check (no cell of release 1.1 moved or removed), DRC, LVS, antennas,
electrical, clocks and hold in both modes. The project's scripts all pass on it, ``make check-resized`` among them,
and ``make check-resized-fault`` rejects its fault as it should. The hand-off views were built and read back, and
the lane timing sheet of release 1.2 was written from it.

Run r19's database is therefore the first of release 1.2 that meets every limit but power. Release 1.2 is not
signed off, since the power goal stays open, and release 1.1 remains the signed-off design.

What changed since run r18
--------------------------

Run r18's database missed the setup goal, +0.028 ns at ss against +0.070 ns, on release 1.1's worst path (the
window select ``u_window_store1.win_lane[0]`` into ``next_phase[8]`` of engine 0's lanes, +0.079 ns in release
1.1). Its cells were unchanged, and two of its nets (the outputs of ``_37456_`` and ``_37478_``) carried 0.7 fF
more each from the nets routed again beside them, 41 ps in all at the endpoint. No round judged setup against the
goal: release 1.1's repair mode judges it against zero and holds every cell of release 1.1. ``make
check-resized`` failed on 11 cells of one wire repeater chain at 0.442 ns, which the routes after the floor round
had taken below the floor.

Commits e9fbf65 and 8f34405 add setup rounds after the closing rounds (``flow/power_setup.tcl``). Each round reads
the sign-off command's parasitics of the database so far and passes it where setup at ss keeps +0.075 ns (the goal
and 5 ps for the sign-off reading), hold at ff keeps +0.060 ns, every sized-down cell keeps the floor of 0.5 ns,
and slew, capacitance and antennas pass. Otherwise it sizes every sized-down cell under 0.55 ns back to its size
in release 1.1, and sizes up cells on each path under +0.100 ns at ss, one cell a move: of the larger sizes that
raise the endpoint's slack without lowering the worst setup or hold slack or slowing the edges into the cell over
the margin, the narrowest that reaches +0.100 ns, or else the one that gains most. A cell changes size only where
its new size fits in the free sites beside it, since ``[frozen]`` placement holds every cell of release 1.1 in
its place, and the round stops if legalization moves one. The changed cells' nets are routed again, with release
1.1's antenna repair, and the next round judges the result on fresh parasitics (three rounds at most).
``scripts/resize_worst.tcl``, which makes the fault that ``make check-resized-fault`` must reject, now takes a size
above the cell's size in the final database too, since a setup round may size up the first cell of release 1.1's
worst path.

Trials on run r18's database
----------------------------

Three trials ran the round outside make: the first on run r18's last closing database (``6_power_closing0.odb``)
with the sign-off parasitics of run r18, the second and third on the first one's result with its parasitics,
extracted by ``signoff run --only parasitics`` with an ``--out`` of their own.

- First version, with the score the smaller of the endpoint's slack and the worst slack, and the nets of cells
  sized up routed at twice the spacing: it sized 31 wire repeaters and buffers back (0.442 to 0.541 ns), sized
  ``_35453_`` (the first inverter after ``u_window_store1.win_lane[0]``) from inv_1 to inv_2 (estimated +0.073
  ns), and then took no further move, since the next path's gain was capped by the worst slack. Routed and
  extracted afresh, setup read +0.068 ns: the new routes took 5 ps of the estimate. Five antenna rounds added one
  diode each and ended clean.
- Second round on that result, with the endpoint's slack as the score: seven cells sized up to the size that
  gained most, often the largest (``_37449_`` from or3_1 to or3_4, estimated +0.331 ns on its path), legalized up
  to 15.6 um from their places. The 27 nets at twice the spacing
  took the global route through 60 extra rounds, and the detailed route started at 1,350 violations. The trial
  was stopped, and both the largest size and the spacing rule were dropped.
- Third version (commit 8f34405), on the same input as the second: seven cells sized up in place (five o21ai_0 to
  o21ai_1, one buf_4 to buf_6, one maj3_1 to maj3_2), estimated +0.117 ns. The 26 nets routed with no antenna
  violation, and on fresh parasitics the round judged the result: setup +0.117 ns at ss, hold +0.071 ns at ff, no
  sized-down cell below the floor, no slew, capacitance or antenna violation.

Run r19's rounds
----------------

The edit, the repair round, the floor, hold and clock leaf rounds and the antenna and closing rounds gave run r18's
lines one for one:

.. code-block:: text

   edit: 1518 cells resized, 0 moved, 3093 nets routed again
   repair before: worst setup 0.035 ns, worst hold 0.043 ns, ..., 0 slew and capacitance violations
   power: repair round 1 found nothing to repair on fresh parasitics
   floor: 54 sized-down cells below 0.55 ns at ss
   hold: 7 delay cells, worst hold 0.080 ns at ff and worst setup 0.035 ns at ss after them (estimated)
   clock: clknet_4_0__leaf_clock_core_tap_5_north_east_clk routed again at twice the spacing
   antenna: antenna repair added 228 diodes and moved no cell   (then 21, 22 and 1)
   repair before: worst setup 0.028 ns, worst hold 0.071 ns, ..., 0 slew and capacitance violations
   power: closing round 1 found nothing to repair on fresh parasitics

The setup rounds then gave:

.. code-block:: text

   setup: worst setup 0.028 ns at ss (goal 0.075), worst hold 0.071 ns at ff (goal 0.060), 11 sized-down cells
          below 0.50 ns, 0 slew and capacitance violations, 0 antenna violations
   setup: wire15201 at 0.541 ns, back to sky130_fd_sc_hd__buf_6              (31 such lines, 0.442 to 0.541 ns)
   setup: _37458_ from o21ai_0 to o21ai_1 for g_engine[0].u_bin_engine.g_lane[3].next_phase[8], 0.028 to 0.160 ns
   setup: _35499_ from o21ai_0 to o21ai_1 for u_hybrid_net.stage1_q[68], 0.073 to 0.169 ns
   setup: _61557_ from o21ai_0 to o21ai_1 for u_null_ctrl.weight_i[43], 0.081 to 0.210 ns
   setup: place9954 from buf_4 to buf_6 for u_null_ctrl.weight_i[24], 0.088 to 0.117 ns
   setup: _58958_ from o21ai_0 to o21ai_1 for u_lane_fifo0.head[22], 0.092 to 0.228 ns
   setup: _64762_ from o21ai_0 to o21ai_1 for u_null_ctrl.weight_q[71], 0.096 to 0.130 ns
   setup: _36514_ from maj3_1 to maj3_2 for u_hybrid_net.out_data[133], 0.097 to 0.345 ns
   setup: 7 cells sized up, 31 back at the floor; worst setup 0.117 ns at ss, worst hold 0.071 ns at ff
   setup: 66 nets routed again
   setup: 0 antenna violations after routing
   setup: worst setup 0.117 ns at ss (goal 0.075), worst hold 0.071 ns at ff (goal 0.060), 0 sized-down cells
          below 0.50 ns, 0 slew and capacitance violations, 0 antenna violations
   power: setup round 2 judged the database of round 1: setup, floor, hold, slew, capacitance and antennas pass

No cell moved in the setup round's legalization, and its route needed no antenna repair. The estimate of the
round (+0.117 ns) and the next round's reading on fresh parasitics (+0.117 ns) agree, and the sign-off command read
+0.117 ns too (``setup_slack_ns`` 0.116934).

Result
------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - release 1.1, run r15
     - release 1.2, run r18
     - release 1.2, run r19
   * - sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF FAIL: power and setup goals
     - SIGNOFF FAIL: the power goal and the stale setup row, 29 checks passed; after the row's removal, SIGNOFF
       OPEN on the power goal alone
   * - power at tt, workload run
     - 120.59 mW
     - 120.09 mW
     - 120.10 mW (-0.49 mW, -0.41%): combinational 19.01, sequential 23.62, clock 20.60, SRAMs 56.87 mW
   * - setup, func, ss / tt / ff
     - +0.079 / +3.180 / +4.109 ns
     - +0.028 / +2.960 / +4.022 ns
     - +0.117 / +3.023 / +4.046 ns
   * - worst setup path at ss
     - ``u_window_store1.win_lane[0]`` to ``g_engine[0].u_bin_engine.g_lane[3].next_phase[8]``, +0.079 ns
     - the same, +0.028 ns
     - ``u_null_ctrl.step_i[70]`` to ``u_null_ctrl.weight_i[24]``, +0.117 ns; release 1.1's worst path +0.180 ns
   * - hold, func, ss / tt / ff; shift, ff
     - +0.116 / +0.130 / +0.068 ns; +0.068 ns
     - +0.110 / +0.139 / +0.071 ns; +0.071 ns
     - +0.110 / +0.139 / +0.071 ns; +0.071 ns, ``u_win3.dout1[7]`` to the scan input of ``u_win3.dout1[6]``
   * - register clock pin slew, tt; shift port skew, ss
     - 148.1 ps; 1.130 ns
     - 147.1 ps; 1.122 ns
     - 146.5 ps; 1.121 ns
   * - frozen figures (goals 100 added, 0 removed, 1,700 resized, 4,000 nets)
     - 669 added, 1,151 nets
     - 7 added, 0 removed, 1,464 resized, 0 moved, 3,363 nets; 272 antenna diodes not counted
     - 7 added, 0 removed, 1,440 resized, 0 moved, 3,393 nets; 272 antenna diodes not counted
   * - core tree, ss; lane trees; cfg against core
     - 3.369 ns, 0.672 ns
     - 3.358 ns, 0.645 ns; 1.781 ns, 0.108 ns; +0.354 / +0.195 ns
     - 3.358 ns, 0.646 ns; 1.781 ns, 0.108 ns at worst; +0.361 ns at ss, +0.199 ns at ff
   * - pointer skew, scan shift, four-state, floorplan and shift-exception checks
     - pass
     - pass
     - pass (1.489 ns and 0.910 ns at ss; 11 chains in 1,016 shift cycles; 1,124 core cycles; 172 flops under
       shift-only hold exceptions)
   * - ``make check-resized``
     - -
     - fail, 11 of 1,464 below 0.5 ns
     - pass, 1,433 cells sized down, worst 0.555 ns through them; ``make check-resized-fault`` rejects ``_35453_``
   * - IR drop, DRC, LVS, antennas, router violations
     - 0.038%; none
     - 0.038%; none
     - 0.038% (0.687 mV on VSS); none

The sign-off command's lines of the second full run, condensed to a few lines with the notes left out:

.. code-block:: text

   PASS  lock 2 of 2, design 14 of 14, size 2 of 2, structure 7 of 7, bench 20 of 20, crossings 6 of 6
   PASS  equiv 6 of 6, grid 7 of 7, placement 4 of 4, antenna 1 of 1, coverage 7 of 7, parasitics 3 of 3
   PASS  electrical 19 of 19, corners 12 of 12, slack 36 of 36, frozen 7 of 7, macros 11 of 11, routing 6 of 6
   PASS  power 8 of 8, gatesim 24 of 24, exceptions 3 of 3, constrained 19 of 19, clocks 25 of 25, sdc 27 of 27
   PASS  ir 2 of 2, rtl 6 of 6, mutants 2 of 2, lvs 11 of 11, drc 3 of 3 (1,425 s)
   N/A   rebuilt, levels, faults, record (18 figures written to runs/signoff.csv, not compared)
   OPEN  goals        9 of 10 items passed
           fail power_mw: 120.1 (at most 114.5) [open: 120.10 mW in run r19 against 114.5 mW: ...]
   SIGNOFF OPEN rutile_mpa_power (not signed off): 29 passed; open: goals

Power by lever, from the sign-off figures: the edit's sizing gave -0.50 mW (run r18), and the setup rounds added
+0.01 mW (31 cells back at their size and 7 sized up), for -0.49 mW in all. The measurement by class and unit and
the bounds of the other levers are in run r17's record; run r19 adds no lever.

.. image:: power_cells_r19.jpg

The cells of run r19 that differ from release 1.1 in size (1,440) or are new (7 hold delay cells and 272 antenna
diodes), in red over release 1.1's cells (``make power-image``, 1,719 cells drawn). Since this run the picture is
drawn from the final database's masters, so the cells that the floor and setup rounds sized back no longer show
and the seven cells sized up do.

.. image:: final_r19.jpg

The flow's final report picture of the power variant, run r19.

Not run or not checked
----------------------

- The power goal is missed (120.10 mW against 114.5 mW), and stays listed in ``signoff/pending``. No new power
  lever was tried in this run.
- The sign-off run of run r19 itself ended SIGNOFF FAIL on the stale pending row as well as the open power goal;
  the full run again after the row's removal ended SIGNOFF OPEN, with the power goal the one open item.
- A clean ``make signoff`` of all three releases was not run. From run r16's timeline (5 h 08 min for releases 1.0
  and 1.1 in sequence) and this run's stages (2 h 00 min from the edit to the power variant's GDS, 31 min for its
  sign-off and checks), the target as it now stands, with release 1.1's sign-off beside release 1.2's ECO, is
  estimated at about 7 h 20 min on this machine, over the aim of about six hours. The estimate was not run.
- The setup rounds judge setup in the functional mode only; shift mode's setup and hold were judged by the
  sign-off command alone. The round's hold guard reads the worst hold at ff in the functional mode.
- The setup round takes the first endpoint under +0.100 ns at each move and sizes one cell of its worst path. It
  does not judge the other paths through a cell that it sizes up beyond the worst setup and hold slacks.
- The flow's own final report (``flow/report_stage.tcl``) reads -0.178 ns of hold on core_clk, on scan hops into
  the scan inputs of engine lane registers such as ``g_engine[0].u_bin_engine.g_lane[1].step[0]``. Releases 1.0
  and 1.1 read the same there. This record first gave the shift mode's hold exceptions as the reason. That was
  wrong: run r20 traced it to the report's final stage, whose timer reads no wire parasitics (see run r20's
  record), and the path has +0.127 ns at ff on this run's sign-off parasitics.
- CI was run at commit 617a4b7 (821 s, passed). The later commits add the picture step
  (``flow/power_unchanged.tcl``, outside CI), the run's figures and the documents.
