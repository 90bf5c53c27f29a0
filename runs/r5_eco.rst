Run r5: one ECO round on run r4's routed database
==================================================

Commit f78b61b added the eco stage. ``make signoff`` ran in run r4's build folder, where every stage up to the
base GDS was unchanged (content stamps), so it ran only the eco stage, the whole sign-off command on the eco
variant and the project's checks (eight threads). The eco stage took 22 minutes: the sign-off command's extracted
parasitics of the base layout (2), the shift-mode session (5) and the functional session (12), each with its
incremental global route and detailed route, then the final report and GDS of the eco variant (3).

Before the stage ran, its script was tried on run r3's database (the same two sessions, timed against run r3's
sign-off parasitics, judged by ``signoff run --only parasitics,slack,clocks,electrical,antenna`` on the result).
Those trials decided three things that the committed script holds: the scan-input buffers are made on the
database, because ``insert_buffer -net`` handed the old net's routing to the new one and left it partly unrouted
(the parasitics check failed on four nets); a ``buf_8`` rather than a ``buf_2`` drives the wire to a chain's first
flop (289 fF at ss on the ``buf_2``); and the repairs run with the placement as the source of estimates, because
with the extracted parasitics alone ``repair_design`` could not buffer (248 slew misses left at ss, against 185).

The ECO sessions' own figures (``build/eco/*.txt``, extracted parasitics on unchanged nets):

.. list-table::
   :header-rows: 1

   * - session
     - before
     - after the edits
     - edits
   * - shift
     - hold -0.409 ns
     - hold +0.052 ns
     - 2 scan-input buffers, 41 hold buffers; 80 nets routed again
   * - func
     - setup -0.240 ns (TNS -5.89), hold +0.049 ns
     - setup +0.135 ns (estimate), hold +0.051 ns
     - 8 lane clock delay stages, 32 other cells added, 112 resized; 386 nets routed again

Results (sign-off)
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run r4
     - run r5
   * - setup, func, ss
     - -0.240 ns (39 endpoints)
     - -0.167 ns (38 endpoints, TNS -3.29 ns)
   * - hold, func, ss / tt / ff
     - +0.088 / +0.020 / -0.023 ns
     - +0.146 / +0.134 / +0.044 ns
   * - hold, shift, ss / tt / ff
     - -0.408 / -0.303 / -0.215 ns
     - +0.220 / +0.122 / +0.044 ns
   * - shift port skew, ss
     - 1.300 ns
     - 1.123 ns (limit 1.2)
   * - port buffers
     - scan_in[0], scan_in[5] without
     - pass
   * - slew over 1.0 ns, ss / tt / ff
     - 839 / 49 / 15 pins
     - 156 / 17 / 13 pins (2.59 ns worst, antenna diodes on one long net)
   * - capacitance over the limit, ss / tt / ff
     - 15 / 7 / 1 pins
     - 9 / 7 / 0 pins (SRAM dout pins, up to 32.5 fF against 27.56 fF)
   * - lane trees, ss, insertion and skew
     - 1.361 ns, 0.101 ns at worst
     - 1.827 ns, 0.103 ns at worst
   * - core_clk tree, ss
     - 3.368 ns, skew 0.857 ns
     - 3.367 ns, skew 0.853 ns
   * - cfg against core at the bridge, ss / ff
     - +0.394 / +0.178 ns
     - +0.385 / +0.174 ns
   * - placed cells, utilization
     - 52,616; 49.97%
     - 52,707; 50.00%
   * - power, workload run, tt; IR drop
     - 117.7 mW; 0.038%
     - 117.9 mW; 0.038%

The sign-off command ended SIGNOFF FAIL: 27 checks passed (clocks now among them), slack failed on setup at ss,
and electrical and record stood open on their pending rows. DRC, LVS, antennas, routing (no router violation),
equivalence and gate simulation of the final netlist passed. The project's checks: floorplan and chains, pointer
skew at all corners (unchanged: 1.542 ns worst bit, 0.994 ns bus skew at ss), shift-exception proof, scan shift
simulation and four-state run passed; the tree script failed on core_clk skew.

Misses and causes
-----------------

The setup miss is the same lane deskew path. The round put one buffer on the 436 fF net behind ``place10282``,
which gained 0.07 ns where the estimate had promised 0.38 ns::

  u_lane_deskew.aligned/CLK           3.378
  six long-wire stages                4.355 to 7.023
  place10282, rebuffer15779 (new)    10.900, 11.399
  place10023 .. place10021           12.563 to 13.705
  u_lane_deskew.smp_i[6]/D           15.217   slack -0.167

The nets that a round changes are judged on estimates from their pins, and the routed wires came out longer; the
next commit adds a second functional round on freshly extracted parasitics with a larger setup margin (run r6).
The slew misses left are on long nets whose antenna diodes load them, and on SRAM address and data inputs; the
capacitance misses are SRAM dout pins, which the resizer does not buffer.

Pictures
--------

Routed layout after the round and its congestion map (the flow's final report pictures for the eco variant,
scaled by ``flow/shrink_image.py``). The eight lane clock delay stages sit at the west edge beside the lane roots.

.. image:: final_r5.jpg

.. image:: congestion_r5.jpg

Not checked
-----------

As for run r4: density rules, IR drop with real feed points, and the SRAM paths beyond their typical-only views.
