Run r4: make signoff from a clean checkout of 0295bb0
======================================================

A fresh clone of commit 0295bb0 with an empty build folder ran ``make signoff`` (eight threads, pinned to eight
cores): synthesis, floorplan, placement with the scan chains, the designed trees, global and detailed routing with
the two mends of run r3 now inside the flow (``flow/eco_dont_use.tcl`` after routing, ``flow/connect_supplies.tcl``
after the tree), fill, GDS, the whole ``signoff run signoff/rutile_mpa.toml`` and the project's checks. It took
97 minutes to the end of the checks (minutes from the flow's logs: synthesis 2, placement 7, tree 2, global route
8, detailed route 47, the probe-cell script 2, final report and GDS 4, the sign-off command 23, the project's
checks 4). The run decided that the flow rebuilds the design on its own,
and showed the misses that the ECO round of run r5 then took up.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells, placed cells (fill aside)
     - 42,951; 52,616
   * - die, core, utilization
     - 4569.64 x 1142.40 um (5.22 mm2); 4549.40 x 1120.64 um; 49.97%
   * - global route overflow, usage
     - 0; 21.80% of the resources
   * - detailed route violations, DRC, LVS, antennas
     - 0; pass; pass; pass
   * - setup, func, ss / tt / ff
     - -0.240 ns (39 endpoints, TNS -5.89 ns) / +3.486 / +4.300 ns
   * - hold, func, ss / tt / ff
     - +0.088 / +0.020 / -0.023 ns (4 endpoints)
   * - hold, shift, ss / tt / ff
     - -0.408 / -0.303 / -0.215 ns (scan_in[0] to the first flop of the cfg chain)
   * - shift port skew, ss
     - 1.300 ns against 1.2 ns
   * - slew over 1.0 ns at ss; capacitance over its limit at ss
     - 839 pins (3.52 ns worst, at antenna diodes on a long net); 15 pins (583 fF on a buffer's output, and SRAM
       dout pins up to 32.7 fF against 27.56 fF)
   * - port buffers
     - scan_in[0] and scan_in[5] meet a flop with no buffer between
   * - core_clk tree, ss (sign-off parasitics)
     - insertion 3.368 ns, skew 0.857 ns
   * - lane trees, ss, worst
     - insertion 1.361 ns, skew 0.101 ns
   * - cfg against core at the bridge, ss / ff
     - +0.394 / +0.178 ns
   * - Gray pointers, worst bit and bus skew, ss / tt / ff
     - 1.542 and 0.994 / 0.783 and 0.534 / 0.491 and 0.346 ns
   * - power, workload run, tt; static IR drop
     - 117.7 mW; 0.038% (fed over the met5 block pins)

The sign-off command ended SIGNOFF FAIL: 26 checks passed; slack, electrical and record failed, and clocks stood
open on its pending row. record failed because the figures moved from run r3's (setup -0.240 against -1.186 ns,
shift hold -0.408 against -0.137 ns). The project's checks: the floorplan and chain check, the pointer-skew script
at all three corners, the shift-exception proof, the scan shift simulation of the routed netlist (11 chains, 994
shift cycles) and the four-state run passed; the tree script failed on core_clk skew.

Misses and causes
-----------------

The rebuilt layout is not run r3's: with the probe-cell and supply mends inside the flow, placement and routing
came out differently, and the slow-corner setup miss on the lane deskew control fell from -1.186 to -0.240 ns. Its
path (``u_lane_deskew.aligned`` to ``u_lane_deskew.smp_i[6]``) still crosses the north band twice on long-wire
buffers::

  u_lane_deskew.aligned/CLK           3.380   (launch clock, tap 6 north-west)
  wire15651 .. wire15648, place13168 .. place13166   six long-wire stages, 4.363 to 6.991
  place10284 .. place10282 (436 fF)   9.946 to 10.991
  place10023 .. place10021            12.627 to 13.773
  u_lane_deskew.smp_i[6]/D           15.288   required 15.049 (capture clock 15.710, tap 1 north)
  slack                              -0.240

The shift-mode hold miss grew from -0.137 to -0.408 ns on the same scan_in[0] path, which the flow never
hold-repairs, and a functional hold miss of -0.023 ns appeared at ff on the cfg bridge's load_ack to the cfg
registers (four endpoints). The slew and capacitance misses sit on long nets whose antenna diodes were added after
the global-route repair, and on the SRAM read-data pins. Two scan inputs reach their first flop with no buffer,
which the sign-off command's port-buffer item fails; that item was not on the pending list.

Pictures
--------

Routed layout (the flow's final report picture, scaled by ``flow/shrink_image.py``): the lane capture and deskew
logic in the north-west, the long deskew wires along the north band, window SRAMs in the south-west, the datapath
and AXI columns to the east.

.. image:: final_r4.jpg

Routing congestion at the end of detailed routing (the flow's picture, scaled the same way): the datapath column
between the east SRAMs and the band along the top of the west SRAMs are the busiest; global routing ended with no
overflow.

.. image:: congestion_r4.jpg

Not checked
-----------

Density rules (not asked), and IR drop with real feed points (the grid is fed over all its met5 pins). Every
figure that passes through an SRAM rests on its typical-only Liberty and is an estimate.
