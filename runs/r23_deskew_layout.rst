Run r23: release 1.3, the first layouts of the lane deskew mend
==============================================================

Release 1.3 is release 1.1's function with two faults of the lane deskew mended, both in ``rtl/lane_deskew.sv``
as ``eco/deskew/rtl.patch`` changes it:

* The alignment set no bound on the words that the latest lane held. When a change of the lane set rather than the
  latest lane's second word completed an alignment, every lane kept its backlog, and each read slot took a word 6
  to 7 words older than the update latency table allows. The lanes now align only while the latest lane holds
  exactly two words, and markers held with more behind them are dropped at the fill limit.
* A lane outside the active set reported the slip that its write side raised when its clock, stopped through a
  core reset, came back against a cleared read side. The slip of a lane outside the active set is now masked.

The runs ``held_markers`` and ``stopped_lane`` of ``eco/deskew/tb.patch`` were written from the specification's
and the interface's rules, and were run with Verilator outside the sign-off command on release 1.1's sources and
on the mended ones, seeds 1 to 20:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - run
     - release 1.1
     - release 1.3
   * - ``held_markers``
     - BENCH FAIL on every seed: 67.07 to 68.74 core cycles from the lane pins to the weights after the lane set
       changed on held markers (42.42 to 43.56 before)
     - BENCH PASS on every seed: 42.12 to 43.94 cycles, the lanes aligned on their next markers
   * - ``stopped_lane``, 128 trials a run
     - BENCH FAIL on every seed: slip of disabled lane 0 and ``irq`` after the core reset, in about 4% of the
       trials
     - BENCH PASS on every seed

With ``BIN_ENGINES`` = 3, in a one-off run on copies of the package and the top with the engine count changed (the
bench cannot override parameters, so this is not one of its runs), ``held_markers`` gave 71.07 to 72.42 cycles
on release 1.1 and 47.07 to 48.42 on release 1.3, where a normal alignment gives 50.42 to 51.56.

Release 1.3 is laid out afresh by the flow of release 1.0 on the patched sources, not as an ECO on release 1.1's
database, so that ``make signoff`` builds one release. This run took the flow in the main build folder from
synthesis (43,796 cells) to detailed routing three times, stopped each time, and judged the changes at global
route. Run r24 is the ``make signoff`` that followed.

Global routing
--------------

The first layout stopped in global routing with 29 overflows after the 60 extra rounds (``[ERROR GRT-0116] Global
routing finished with congestion``), 18 of them on met3, at the north-east corner of the upper bin memory and in
the channel between the two bin memories, where the datapath column meets the north band. The column also holds
release 1.1's rotation registers (``u_bin_rotate``, x = 3,788 to 3,919 um), which release 1.0's layout did not
have. With 120 rounds the router met in 79, its last overflow a gcell row that the memory's top edge blocks, but
the timing at global route was far off:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - global route, adjustments on met1 / met2
     - extra rounds
     - core setup at ss
     - hold at ff
     - hold cells
   * - 0.4 / 0.35, 120 rounds allowed
     - 79
     - -1.593 ns
     - -0.365 ns
     - 740
   * - 0.4 / 0.25, trial without repair
     - 36
     - -5.237 ns
     - -1.279 ns
     - 400
   * - 0.3 / 0.25, trial without repair
     - 40
     - -1.499 ns
     - -0.015 ns
     - 400
   * - 0.3 / 0.25, with the stage's repair
     - 40
     - -0.083 ns
     - +0.097 ns
     - not counted

The 400 hold cells are those of the tree stage. Reading the paths of the first row showed the cause. One net of
the tree behind the multiplier operands' clock gate, ``clknet_1_1__leaf_u_weight_mult.gclk_operand`` (pins from
y = 500 to 1,017 um), had 0.25 pF of wire on the placement estimate and 0.67 pF on its global routes, which went
round the upper bin memory through the crowded column. That put the operand registers' clock 0.66 ns after that
of the hybrid outputs at ff::

   -0.365   slack (VIOLATED)   u_hybrid_net.out_data[57] to u_weight_mult.operand_i[23], at ff
    0.654   1.990 ^ clkbuf_leaf_19_u_weight_mult.gclk_operand/X (sky130_fd_sc_hd__buf_16)

The stage's hold repair then put 340 delay cells on such paths, three of them (3.7 ns) on a hybrid adder path at
ss::

   -1.593   slack (VIOLATED)   u_hybrid_net.stage1_i[72] to u_hybrid_net.out_data[178]
    1.137   5.409 ^ hold18284/X (sky130_fd_sc_hd__dlygate4sd3_1)
    1.235   6.644 ^ hold17957/X (sky130_fd_sc_hd__dlygate4sd3_1)
    1.349  16.901 ^ hold18014/X (sky130_fd_sc_hd__dlygate4sd3_1)

At 0.3 on met1 and 0.25 on met2 the same net kept 0.23 pF, the router met in 40 rounds, hold needed two repairs,
and the stage's repair took 24 s in place of 25 min. ``flow/route_layers.tcl`` takes these values, and the router
keeps its 60 extra rounds. The trials ran on copies of the tree database with the stage's own repair left out
(``SKIP_INCREMENTAL_REPAIR``), at two threads, beside the flow's detailed routing.

Pins
----

The third layout routed cleanly in its first detailed route, but its pins were the pin placer's for release 1.3's
netlist: 96 of the 136 lane pins stood elsewhere than in release 1.1's lane timing sheet, so release 1.3 would
not fit release 1.1's chip routes. It was stopped. ``make pins-release-1.0`` takes release 1.0's sources through
the flow to its pin placement and writes ``flow/pins_release_1_0.tcl``. That file puts all 136 lane pins where
release 1.1's sheet has them, and the floorplan of release 1.3 now places its pins from it. The same regeneration
gives the AXI pins a span of y = 1.70 to 907.46 um, where the integration notes had 971.38 um since an earlier
run. Run r24 is the first layout with these pins.

What was not checked
--------------------

* None of the three layouts of this run reached the ECO stage or the sign-off command, and their detailed routes
  were not judged.
* The adjustments were judged at global route on this placement only. Their effect on release 1.0's layout, which
  keeps 0.4 and 0.35 at commit 6bb2545, was not tried.
* Why 0.25 on met2 alone made the timing at global route worse than 0.4 and 0.35 was not traced.
