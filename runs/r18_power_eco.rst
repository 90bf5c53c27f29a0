Run r18: release 1.2 rebuilt with the resize checks and the clock leaf step
============================================================================

Run r18 is ``make power-eco`` of commit 22e4d69 on the build folder of runs r16 and r17, whose release 1.0 and 1.1
stages and release 1.2 measurement the content stamps kept, then ``make power-signoff`` (the sign-off command with
``--record`` and ``make power-signoff-checks``), ``make power-image``, ``make handoff RELEASE=1.2`` and ``make
lane-timing RELEASE=1.2`` on the result. The ECO ran at eight threads pinned to eight cores.

The sign-off command on run r18's database ends **SIGNOFF FAIL**, with 28 checks passed. ``goals`` fails on
``power_mw`` (120.09 mW against at most 114.5 mW, listed in ``signoff/pending``) and on ``setup_slack_ns`` (+0.028
ns against at least +0.070 ns). ``clocks`` failed only on the pending row that run r17 had left for the clock pin
slew, under which nothing fails now (147.1 ps against 150 ps), and that row is removed. Equivalence with release
1.1's patched netlist, the frozen check, DRC, LVS, antennas, electrical and hold pass. The project's scripts pass
on it except ``make check-resized``. With that row removed, ``signoff run --only clocks,goals`` (its own
``--out``) passed clocks, 25 of 25 items, and showed both goal rows of ``signoff/pending`` as open. That partial
run measured neither goal figure itself.

What changed since run r17
--------------------------

Run r17's database missed the clock pin slew limit by 0.49 ps, and 75 of its sized-down cells stood below the
setup floor of 0.5 ns on the sign-off parasitics. A second run, stopped at its floor round, showed that the
rerouted input nets of resized cells can slow paths that no resized cell lies on. Run r18 carries four changes:

- The edit keeps 0.1 ns above the floor, judges every resized cell again after the loop, and leaves a cell at its
  size where a driver of its inputs stands below the floor plus that margin (commits b780468 and 9c1fe23).
- A floor round after the repair rounds sizes back every cell below 0.55 ns on the routed database's own
  parasitics (commit 8271f3a).
- The hold rounds put a delay cell in front of every endpoint under +0.08 ns at ff, per mode.
- A clock leaf step routes every core leaf whose register clock pin slew at tt exceeds 147 ps at twice the
  spacing, ahead of the antenna round (commits 5fd2610 and f1055dd).

Edit and rounds
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - pass
     - cells sized down
     - nets routed again
     - nets that go far round
   * - plan 1
     - 1,577
     - 3,288
     - 66
   * - plan 2
     - 1,531
     - 3,125
     - 18
   * - plan 3
     - 1,519
     - 3,096
     - 1
   * - edit
     - 1,518
     - 3,093
     - none after the detailed route (331.5 mm of wire in release 1.1, 335.1 mm after)

Each pass's check after the loop sized one cell back. The later rounds gave:

.. code-block:: text

   repair before: worst setup 0.035 ns, worst hold 0.043 ns, ..., 0 slew and capacitance violations
   floor: 54 sized-down cells below 0.55 ns at ss            (48 of them buf_6 wire repeaters, 0.25 to 0.55 ns)
   hold: 7 delay cells, worst hold 0.080 ns at ff and worst setup 0.035 ns at ss after them (estimated)
   clock_pin_slew: clknet_4_0__leaf_clock_core_tap_5_north_east_clk at 148.2 ps, over the guard of 147.0 ps
   clock: clknet_4_0__leaf_clock_core_tap_5_north_east_clk routed again at twice the spacing
   antenna: antenna repair added 228 diodes and moved no cell   (then 21, 22 and 1)
   repair before: worst setup 0.028 ns, worst hold 0.071 ns, ..., 0 slew and capacitance violations
   power: closing round 1 found nothing to repair on fresh parasitics

The worst setup path is release 1.1's: ``u_window_store1.win_lane[0]`` to
``g_engine[0].u_bin_engine.g_lane[3].next_phase[8]``, +0.079 ns in release 1.1 and +0.028 ns here. No cell on it
was resized, and none of its nets has a resized load, since the edit now leaves such loads alone. Its stages up to
``_37451_`` are slightly faster than in release 1.1, and from ``_37456_`` on each is a few picoseconds slower, 41
ps in all at the endpoint's D pin (read at the repair round's input). That points to coupling from nets routed
again beside it. The repair and closing rounds judge setup against zero, so nothing repaired it.


Result
------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - release 1.1, run r15
     - release 1.2, run r17
     - release 1.2, run r18
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL: clocks, power goal
     - SIGNOFF FAIL: power and setup goals
   * - power at tt
     - 120.59 mW
     - 120.02 mW
     - 120.09 mW (-0.50 mW); combinational 19.00 mW, sequential 23.62 mW, clock 20.60 mW
   * - setup, func, ss / tt / ff
     - +0.079 / +3.180 / +4.109 ns
     - +0.087 / +2.794 / +3.921 ns
     - +0.028 / +2.960 / +4.022 ns
   * - hold, ff, both modes (worst path in run r18)
     - +0.068 ns
     - +0.072 ns
     - +0.071 ns, ``u_win3.dout1[7]`` to ``u_win3.dout1[6]``
   * - register clock pin slew, tt; shift port skew, ss
     - 148.1 ps; 1.130 ns
     - 150.49 ps; 1.117 ns
     - 147.1 ps; 1.122 ns
   * - frozen figures
     - 669 added, 1,151 nets
     - 7 added, 1,685 resized, 3,682 nets
     - 7 added, 0 removed, 1,464 resized, 0 moved, 3,363 nets rerouted; 272 antenna diodes not counted
   * - core tree, ss; lane trees; cfg against core
     - 3.369 ns, 0.672 ns
     - not run
     - 3.358 ns, 0.645 ns; 1.781 ns, 0.108 ns at worst; +0.354 ns at ss, +0.195 ns at ff
   * - pointer skew, scan shift, four-state, floorplan and shift-exception checks
     - pass
     - not run
     - pass (1.489 ns and 0.910 ns at ss; 11 chains in 1,016 shift cycles; 1,124 core cycles)
   * - ``make check-resized``
     - -
     - fail, 75 of 1,685 below 0.5 ns (by hand)
     - fail, 11 of 1,464 below 0.5 ns (0.44 ns, a chain of wire repeaters); ``make check-resized-fault`` rejects
       ``_35453_`` as it should

.. image:: power_cells_r18.jpg

The cells that run r18's edit resized (54 of them back at their size after the floor round), the seven hold delay
cells and the 272 antenna diodes, in red over release 1.1's cells (``make power-image``, 1,797 cells drawn).

.. image:: final_r18.jpg

The flow's final report picture of the power variant, run r18.


Not run or not checked
----------------------

- The power goal is missed, and so is the setup goal. No database of release 1.2 so far meets every limit but
  power: run r17's misses the clock pin slew by 0.49 ps and run r18's the setup goal by 42 ps.
- ``make check-resized`` fails on 11 cells of one wire repeater chain at 0.442 ns. The floor round lifted such
  chains on its own parasitics, and the routes after it (hold, clock leaf and antenna rounds) took this one back
  below the floor.
- The clock leaf was routed at twice the spacing only at the hold rounds' stage. Its slew was not judged again
  before the sign-off command.
- A clean ``make signoff`` of all three releases was not run, and CI was last run at commit f1055dd (870 s).
