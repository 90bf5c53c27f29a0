Run r17: release 1.2, power recovery on release 1.1's database
===============================================================

Run r17 is ``make power-eco`` on the build folder of run r16, whose release 1.0 and 1.1 stages the content stamps
kept. The measurement, edit and repair stages ran at commit 5c00ab5 and the last stage (hold, antenna and closing
rounds, fill and GDS) at commit a2a133d, with ``make -o build/stamps/power_rounds.done``, since the commits between
changed only the measurement stage's configuration file (release 1.1's in place of release 1.2's, with the same
corners, power settings and parasitics) and added the hold rounds. The sign-off command with ``--record`` on
``signoff/rutile_mpa_power.toml``, ``make power-image``, ``make handoff RELEASE=1.2`` and ``make lane-timing
RELEASE=1.2`` followed on the result. The ECO ran at eight threads pinned to eight cores. Earlier starts of the edit
and of the last stage were stopped and are described below.

The sign-off command on run r17's database ends **SIGNOFF FAIL**, with 28 checks passed and two failed: ``goals``
on ``power_mw`` (120.02 mW against at most 114.5 mW) and ``clocks`` on the register clock pin slew at tt (150.49 ps
against 150 ps, at ``u_bin_pos.written[16]`` and one more pin of the same core leaf). Equivalence with release
1.1's patched netlist, the frozen check, DRC, LVS, antennas, electrical, and the setup and hold goals pass. Release
1.2 is therefore not signed off, and release 1.1 stays the signed-off design.

Measurement
-----------

``make power-measure`` runs the sign-off command's parasitics and power checks on release 1.1's final database
(120.592 mW, the figure of runs r15 and r16) and totals ``power/instances.tsv`` by cell class and by unit with
``scripts/power_breakdown.py``. The SRAMs' stated power (28.0 mW) is outside the instance table. A register or
SRAM takes the unit of its name, and every other cell the unit of the registers that it feeds.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - class
     - cells
     - internal, mW
     - switching, mW
     - total, mW
   * - SRAM macros (Liberty part)
     - 8
     - 28.753
     - 0.009
     - 28.871
   * - flops
     - 8,300
     - 20.421
     - 3.201
     - 23.622
   * - clock tree buffers and clock gates
     - 1,508
     - 10.035
     - 10.611
     - 20.646
   * - logic
     - 32,757
     - 4.966
     - 6.188
     - 11.154
   * - repair buffers (placement, wire and port buffers)
     - 6,801
     - 1.337
     - 6.084
     - 7.421
   * - hold delay cells, functional paths (port delay cells included)
     - 827
     - 0.369
     - 0.383
     - 0.752
   * - SRAM pin buffers
     - 647
     - 0.039
     - 0.064
     - 0.103
   * - hold delay cells, scan branches
     - 184
     - 0.018
     - 0.005
     - 0.023

The sign-off groups are clock 20.610 mW, sequential 23.622 mW, combinational 19.489 mW and macro 56.871 mW. By
unit the clock trees take 20.7 mW, the window SRAMs 18.9 mW, the weight multipliers 12.4 mW and the bin engine
8.7 mW. The 20 largest instances are the eight SRAMs and twelve core tree buffers (0.10 to 0.16 mW each, led by
``clock_core_trunk_3_5``). Outside the SRAMs and trees the largest are repair buffers on wide nets of the weight
multipliers and the window select (``place11085`` buf_12 at 44.5 uW, ``wire16418`` buf_16 at 42.5 uW,
``place13139`` buf_12 at 40.8 uW), most of it the switching of the nets that they drive.

Only the logic (11.2 mW), the repair buffers (7.4 mW), the hold delay cells (0.8 mW) and the size of the flops are
open to the ECO. The trees are frozen, the SRAMs' power does not move with the layout, and most of the flops'
power is the internal power of their clock pins. A 5% cut is 6.1 mW, 9.6% of the block's 63.7 mW outside the
SRAMs and a third of what the levers reach.

Levers
------

Each lever was first judged on a copy of release 1.1's final database in an OpenROAD session at ss and ff with
the sign-off parasitics, and its power estimated at tt with the sign-off command's activity annotation and the
tt parasitics (the session reproduces the sign-off command's 92.590 mW of instance power to the microwatt).

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - lever
     - result
     - estimate
   * - every logic cell and buffer outside the trees at its smallest size, timing ignored (a bound)
     - 11,099 cells, flops included
     - -1.48 mW
   * - 1: sizing down, setup floor 0.5 ns at ss, hold 0.1 ns at ff, slews within 0.8 ns
     - 2,834 of the 3,000 largest cells tried, 1,876 sized down
     - -0.63 mW
   * - 2: hold delay cells at the shortest delay that keeps hold
     - 456 of 458 shortened; shift-mode hold at ff fell to +0.042 ns (goal +0.060)
     - -0.04 mW, rejected
   * - 3: removal of repair buffers at the same floor
     - 120 of the 300 largest removed
     - -0.24 mW internal; switching not judged
   * - scan-branch gating with ``scan_en``
     - the 184 hold cells on scan branches draw 0.023 mW
     - not tried

The buffer removal trial's switching estimate (-0.90 mW) is not usable, because a removed buffer's output net
loses its extracted wire in the estimate, and only its internal power (-0.24 mW) was counted. It was not built:
all levers together, at their bounds, reach about -2.7 mW (sizing -1.48 mW, every repair buffer's internal power
-1.34 mW, hold cells -0.04 mW), which leaves at least 117.9 mW against the goal of 114.5 mW. Only the clock trees
(10.0 mW of internal power in their buffers) hold enough, and the release keeps them.

Edit
----

The edit (``flow/power_eco.tcl``) takes the 3,000 cells of largest internal power that are neither flops, clock
tree cells, SRAM pin buffers, port buffers nor drivers of SRAM or clock pins. Each is tried at every smaller size
of its family that is no wider (``mux4_1`` is wider than ``mux4_2``), smallest first, and keeps the first size at
which its output keeps 0.5 ns of setup at ss, +0.1 ns of hold at ff and 0.8 ns of slew on its net. A sized-down
cell keeps its place, so nothing is legalized, and the nets of the resized cells are routed again with release
1.1's route script around every other wire.

Four earlier starts of the edit stage were stopped. In the first, legalization with the flow's padding rules moved
236 of 1,876 resized cells, so the edit no longer legalizes. The second stopped on its own check that a smaller
size is no wider. The third routed all 3,623 nets of 1,746 resized cells, and the fresh parasitics of that route
showed 88 slew and capacitance misses at ss, up to 28 ns, because the global router, which counts the kept wires
against whole tracks, took six two-pin nets of the crowded datapath area up to 5 mm round (``net10398``, 24.7 fF
in release 1.1 and 0.93 pF after). The fourth, the first with planning passes, stopped on a net name with bus
brackets in the length tables.

Each planning pass routes the resized cells' nets globally, and the cells of every net whose global route is more than twice as long as its wire in release 1.1 and 50 um longer are left at their size
in the next pass:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - pass
     - cells sized down
     - nets routed again
     - nets that go far round
   * - plan 1
     - 1,746
     - 3,623
     - 71
   * - plan 2
     - 1,699
     - 3,465
     - 18
   * - plan 3
     - 1,687
     - 3,439
     - 3
   * - edit
     - 1,685
     - 3,435
     - none of the 3,435 after the detailed route

The edit sizes 1,685 cells down (1,110 of them buffers, most of the rest and2, xnor2, o21ai, or2 and mux2), with
114 cells held back by the planning passes. On release 1.1's parasitics its power estimate at tt is -0.62 mW.
After the detailed route the rerouted nets are 355.2 mm long, against 351.0 mm in release 1.1.

Rounds
------

The rounds reuse release 1.1's repair mode, with every cell of release 1.1 held, so that only new cells are sized,
buffered or moved:

.. code-block:: text

   shift before: worst setup 12.590 ns, worst hold 0.074 ns, ..., 4 slew and capacitance violations
   shift: net12902, a net of release 1.0 over the slew or capacitance limit, is routed again at twice the width
   shift: net9804, a net of release 1.0 over the slew or capacitance limit, is routed again at twice the width
   repair before: worst setup 0.076 ns, worst hold 0.043 ns, ..., 0 slew and capacitance violations
   power: repair round 1 found nothing to repair on fresh parasitics
   hold: u_cfg_bridge.request_wdata[3]$_DFFE_PP_/SCD at 0.043 ns, delay cell power_hold_0 in front of it
   hold: 7 delay cells, worst hold 0.081 ns at ff and worst setup 0.076 ns at ss after them (estimated)
   antenna: antenna repair added 189 diodes and moved no cell   (then 32, 2 and 1)
   antenna: 0 antenna violations after routing
   repair before: worst setup 0.087 ns, worst hold 0.072 ns, ..., 0 slew and capacitance violations
   power: closing round 1 found nothing to repair on fresh parasitics

("release 1.0" in these lines is the repair mode's name for a held cell.) The nets over the slew limit were two
sized-down buffers' nets (``place9805``, ``place12903``), 1.03 ns at ss, which the wide rule took back under it.
The repair round judges hold against zero, and the hop ``u_cfg_regs.g_weight_set[4].value_q[8]`` to
``u_cfg_bridge.request_wdata[3]`` stood at +0.043 ns at ff, below the goal of +0.060 ns. Its launching flop's clock
came 51 ps earlier than in release 1.1, with no tree cell changed. The hold rounds (``flow/power_hold.tcl``, one
per mode on fresh parasitics) were added ahead of the antenna round: they put a ``dlygate4sd1_1`` in front of
every endpoint under +0.08 ns at ff, seven in functional mode (six scan inputs and
``u_weight_mult.multiplier_i[55]``) and none in shift mode.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.1, run r15
     - release 1.2, run r17
   * - sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF FAIL: clocks and goals (power), 28 checks passed
   * - power at tt, workload run
     - 120.59 mW
     - 120.02 mW (-0.58 mW, -0.48%); combinational 18.93 mW (-0.55), sequential 23.61 mW, clock 20.60 mW
   * - setup, func, ss (worst path)
     - +0.079 ns, ``u_window_store1.win_lane[0]`` to an engine's ``next_phase[8]``
     - +0.087 ns, ``u_null_ctrl.frame_count[1]`` to ``u_null_ctrl.weight_i[24]``; +2.794 ns at tt, +3.921 ns at
       ff
   * - hold, ff, func and shift (worst path)
     - +0.068 ns
     - +0.072 ns, ``u_window_store0.win_new_i[3]`` to ``u_window_store3.din0[19]``, in both modes
   * - register clock pin slew, tt (limit 150 ps)
     - 148.1 ps
     - 150.49 ps, 2 of 8,300 pins over, on ``clknet_4_0__leaf_clock_core_tap_5_north_east_clk``
   * - shift port skew, ss (limit 1.2 ns)
     - 1.130 ns
     - 1.117 ns
   * - frozen figures (goals)
     - 669 added, 0 removed, 0 resized, 1,151 nets rerouted
     - 7 added, 0 removed, 1,685 resized, 0 moved, 3,682 nets rerouted (100, 0, 1,700, 4,000); 224 antenna
       diodes not counted
   * - wire length, DRC, LVS, antennas, router violations
     - 3,397.2 mm; none
     - 3,399.3 mm; none
   * - IR drop
     - 0.038%
     - 0.038% (0.687 mV)

The clock leaf's net was not changed by the edit, but the rerouted nets beside it raised its coupling capacitance
from 41.1 to 44.1 fF (87.2 fF in all, from 85.1 fF), which took the slowest of its pins from 148.1 to 150.5 ps.
Commit 5fd2610 adds a step between the hold rounds and the antenna round that routes every core leaf whose
register clock pin slew at tt exceeds 147 ps again at twice the spacing (``flow/power_clock.tcl``, with
``scripts/clock_pin_slew.tcl``). On a copy of run r17's final database the step routed the leaf with no router
violation and left one antenna violation for the antenna round. The rerun of the last stage with the step was not
complete at the time of this record (below).

The picture marks the 1,685 resized cells, the seven hold delay cells and the 224 antenna diodes of run r17 in red
over release 1.1's cells (``make power-image``). The resized cells sit mostly in the weight multipliers' area, the
datapath column and along the row above the window SRAMs.

.. image:: power_cells_r17.jpg

.. image:: final_r17.jpg

The flow's final report picture of the power variant, run r17.

Not run or not checked
----------------------

- The power goal is missed. The measurement bounds every lever outside the clock trees at about -2.7 mW, and
  the edit gave -0.58 mW. Buffer removal was judged in a trial only, and scan-branch gating was not tried, since
  the hold cells on scan branches draw 0.023 mW.
- The clock pin slew limit at tt is missed by 0.49 ps on one core leaf (above). The step that routes such a
  leaf at twice the spacing was tried on a copy of the database only, and the skew and hold effects of the wider
  spacing on that leaf were not measured.
- After run r17's sign-off, ``make power-signoff`` went on to ``make power-signoff-checks``, whose own make
  rebuilt the measurement and edit stages from scratch (its inputs had changed since the edit, and the ``-o`` of
  the outer make did not reach it) and removed run r17's ECO databases before it was stopped. The project's
  scripts (floorplan check, tree and pointer-skew scripts, shift-exception proof, scan shift simulation,
  four-state simulation, ``make check-resized``) were therefore not run on run r17's database. The sign-off
  command's copy of that database was kept outside the build folder.
- ``scripts/check_resized.tcl`` was run on the sign-off command's copy of run r17's database and its ss
  parasitics, outside make. It fails: 75 of the 1,685 sized-down cells stand below the floor of 0.5 ns, at 0.137
  to 0.480 ns (49 of them buf_6 wire repeaters taken to buf_1, 12 to buf_2 and 8 to buf_4). The edit judged each
  cell when it was resized, and later resizes on the same path took slack from it. Commit b780468 judges every
  resized cell again after the loop, with 0.1 ns kept for the routes, and sizes back those below until none is.
  Commit 8271f3a adds a floor round after the repair rounds, which sizes back every cell that stands below
  0.55 ns on the routed database's own parasitics; on run r17's database it picked 129 cells.
  Its first run also counted 84 fill cells whose names the fill step had taken for other sizes, which the check
  now leaves out. ``make check-resized-fault`` has not run.
- ``make handoff RELEASE=1.2`` built every view of run r17's database and read each back, and ``make lane-timing
  RELEASE=1.2`` wrote ``doc/lane_timing_1_2.rst`` from it. Both came before the rebuild above removed the
  database.
- The edit's session with both corners loaded read ``worst_slack`` between -3.2 and -6.1 ns after the resizes,
  while a single-corner session read +0.086 ns on the same database. Its per-cell decisions were not cross-checked
  one by one.
- ``--record`` wrote release 1.2's rows into ``runs/signoff.csv`` of the build's checkout, and they were lost when
  that file was reset before the rerun, so ``runs/signoff.csv`` holds no release 1.2 rows. The figures above are
  read from the sign-off command's report of the run.
- A second run of the edit and repair stages (commit b780468, with every resized cell judged again) was stopped
  at its floor round: its repair round read +0.035 ns of setup at ss on release 1.1's worst path (the window
  select into an engine, +0.079 ns in release 1.1), which no resized cell lies on. The nets into resized cells are
  routed again, and those on that path had grown. Commit 9c1fe23 keeps a cell at its size where a driver of its
  inputs stands below the floor. Its run (run r18) read the same +0.035 ns in its repair round: the path's cells
  and its nets' pins are release 1.1's, and its stages from ``_37456_`` on are each a few picoseconds slower,
  which points to coupling from the 3,093 nets routed again beside it rather than to their loads. This was read
  from one path's report at ss and not traced further.
- A clean ``make signoff`` of all three releases was not run.
