Run r24: release 1.3 from a clean checkout
==========================================

Run r24 is ``make signoff`` of release 1.3 in a fresh clone, with ``build/`` a link to an empty folder and the
locked limits beside the checkout, so that the lock check compares them. It started at commit aef2faf, the first
commit with release 1.0's pins, and was started again twice in the same build folder after a fault of the flow
stopped it. Each restart redid only what its change touched, by the content stamps:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - commit
     - stopped in
     - cause and change
   * - aef2faf
     - placement, after 2 min
     - ``[ERROR PPL-0076] Constraint with 2 pins on region 561.20um-581.20um on the RIGHT edge does not have
       available slots``: ORFS's pin step clears ``FOOTPRINT_TCL`` before it tests it, so it placed the pins
       again over those of the floorplan. Commit 4994a8a takes the database before that step as its result.
   * - 4994a8a
     - the ECO stage's functional round, after 54 min
     - ``[ERROR FLW-0986] slew violation on scan_out[8], which is not in the database``: the split of slow nets
       read only cell pins, and a scan output stood 1.2 mm of routed wire from its last repeater. Commit a71c58b
       buffers such a port halfway from its driver and keeps the port on its net.
   * - a71c58b
     - the ECO stage's second repair round, stopped by hand at 21:05
     - so that the results could be committed with nothing running. The first repair round had left the slew of
       the ``test_mode`` port's net over the limit (below), which the rounds leave as it is, so the second and
       third rounds would have routed again without closing it. Commit 6b61d86 buffers such an input port
       beside its pin, and was not run.

The stages of the last start redid only the ECO stage. Stage times from the results' dates, on the machine's
15 cores (the flow at 8 threads, detailed routing and the ECO at 14):

.. list-table::
   :header-rows: 1
   :widths: 52 24

   * - stage
     - time
   * - synthesis and floorplan (43,796 cells at synthesis)
     - 1 min 51 s
   * - placement (from the restart at 18:57)
     - 5 min 25 s
   * - clock trees
     - 2 min 27 s
   * - global routing, 21 extra rounds, no overflow (19.12% of the capacity)
     - 7 min 15 s
   * - detailed routing, antenna repair and fill (0 violations)
     - 31 min 04 s
   * - final report and GDS of the ``deskew`` variant
     - 2 min 29 s
   * - ECO stage: parasitics and shift round, functional round, first repair round (from the start at 20:01)
     - 59 min
   * - second repair round, stopped
     - 4 min

The placed database had +0.262 ns of setup at ss on placement estimates, and global route -0.027 ns of setup and
+0.081 ns of hold after its repair. On the sign-off command's parasitics, the routed base had -0.242 ns of setup
(TNS -0.668 ns) and 24 slew and capacitance misses. The ECO stage's lines::

   shift before: worst setup 13.687 ns, worst hold -0.234 ns, setup TNS 0.000 ns, hold TNS -0.234 ns
   shift: 7 cells added, 0 resized
   func before: worst setup -0.242 ns, worst hold 0.050 ns, setup TNS -0.668 ns, hold TNS 0.000 ns
   func: 51 leaf padding stages on the core tree
   split: port scan_out[8] gets eco_split_func_0 at 2495.8 289.0 um, halfway from its driver
   split: port test_mode is driven by a port or a macro, and is left as it is
   split: port scan_out[1] gets eco_split_func_1 at 2575.4 289.0 um, halfway from its driver
   func: 79 cells added, 190 resized
   func: 720 nets routed again
   func-repair before: worst setup 0.038 ns, worst hold 0.049 ns, setup TNS 0.000 ns, hold TNS 0.000 ns
   func-repair: 13 cells added, 18 resized
   func-repair: 86 nets routed again
   func-repair before: worst setup 0.072 ns, worst hold 0.050 ns, setup TNS 0.000 ns, hold TNS 0.000 ns

The functional round's detailed route took 12 passes (10,828 violations in the first, 0 in the last) and three
antenna repairs (41, 9 and 1 violations).

Routed layout of the ``deskew`` variant before the ECO stage (the flow's final report picture, scaled by
``flow/shrink_image.py``), and its congestion picture:

.. image:: final_r24_base.jpg

.. image:: congestion_r24_base.jpg

Sign-off command on the first repair round's database
------------------------------------------------------

The ECO stage writes no GDS before its last round, so the sign-off command ran on the first repair round's
database (``-D variant=deskew_round``) with the checks that need no GDS, netlist simulation or bench:
``--only parasitics,slack,clocks,electrical,constrained,corners,placement,routing,antenna``. It ended SIGNOFF
FAIL with 7 checks passed::

   PASS  placement    4 of 4 items passed, 41 s
   PASS  antenna      1 of 1 items passed, 82 s
   PASS  parasitics   3 of 3 items passed, 176 s
   FAIL  electrical   17 of 19 items passed, 177 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst wire15475/A 1.528 ns (at most 1), test_mode 1.349 ns (at most 1)
           fail slew/shift/ss_100C_1v60: 2 pins over; worst wire15475/A 1.528 ns (at most 1), test_mode 1.349 ns (at most 1)
   PASS  corners      12 of 12 items passed, 177 s
   PASS  slack        36 of 36 items passed, 177 s
   FAIL  clocks       23 of 25 items passed, 329 s
           fail slew/func/tt_025C_1v80: 207.61 ps (at most 150), u_beam_in.vec_data[19]$_DFFE_PP_/CLK; 2 of 8300 pins over
           fail slew/shift/tt_025C_1v80: 207.61 ps (at most 150), u_beam_in.vec_data[19]$_DFFE_PP_/CLK; 2 of 8300 pins over

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - worst
     - path
   * - setup, func, ss / tt / ff
     - +0.072 / +3.420 / +4.283 ns
     - ``u_null_ctrl.step_i[10]`` to ``u_null_ctrl.weight_i[30]`` at ss
   * - hold, func, ss / tt / ff
     - +0.138 / +0.139 / +0.050 ns
     - ``u_weight_mult.column_i[41]`` to ``u_weight_mult.multiplier_i[41]`` at ff
   * - setup and hold, shift, ss
     - +13.650 ns, +0.330 ns
     -
   * - routing
     - 0 opens, 0 shorts, 0 rule violations in 51,057 nets
     -

``wire15475`` is the first buffer of the ``test_mode`` tree, and the port's net reaches it from the south edge
with the port's stated driver. The clock pin over the slew limit is on a leaf net of the core tree,
``clknet_4_15__leaf_clock_core_tap_5_north_east_clk``, read afterwards in OpenROAD at tt on the same parasitics.
Its ``buf_16`` stands in the datapath column at (3,506, 850) um, and its two registers stand on either side of the
upper bin memory, ``u_beam_in.vec_data[19]`` at y = 1,110 um and ``u_bin_pos.written[22]`` at y = 585 um, so
its 0.18 pF of wire runs round the memory. This is the kind of net that run r23 found: the tree builder's
clusters ignore the memories, and only the routes show it. No fix was tried.

What failed or went unchecked
-----------------------------

* Release 1.3 is not signed off. Its database fails the sign-off command's electrical and clock items above, and
  the bench, gate simulation, coverage, mutants, equivalence, structure, crossings, power, IR drop, DRC, LVS and
  the other checks were not run on any release 1.3 database. The function checks (lock, design, bench, coverage,
  mutants) passed on release 1.3's sources in the main build (29 of 30 and 19 of 20 mutants caught, the two
  survivors of release 1.1) and in CI.
* The project's scripts (floorplan check, tree and pointer-skew scripts, shift-exception proof, scan shift
  simulation, four-state simulation) ran only on the placed database, in CI (and the floorplan check in the flow).
  ``make lane-timing`` and ``make handoff`` were not run, so release 1.3 has no lane timing sheet and no hand-off
  views yet.
* The fix of commit 6b61d86 for the ``test_mode`` slew was tried on a copy of the routed base in a scratch
  session (one buffer beside the pin, the port's one load moved to it), not in the flow.
* The run did not end, so ``make signoff`` of release 1.3 has no time of its own. The stages that ran took about
  1 h 51 min to the first repair round's end, without the restarts.
