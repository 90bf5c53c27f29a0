Run r11: per-column gate feeds, routed
=======================================

``make signoff`` ran again in the build folder of runs r9 and r10 (eight threads on eight pinned cores). Commit
a93bd99 changed the tree scripts, so the tree step and everything after it ran again, and synthesis, floorplan and
placement were reused by their content stamps. The first ECO attempt stopped in its functional round. The ECO stage
then ran again with commit bef9595. The sign-off command was run once on the base variant (before any ECO round)
into a folder of its own, beside the ECO stage. Layout picture and congestion map from the flow's final report:

.. image:: final_r11.jpg

.. image:: congestion_r11.jpg

Tree and routing
----------------

Each gated column now has its own gate feed on the spine. The tree step split 103 leaf nets, against 75 in run r10
without the rule for clock pins more than 150 um from their driver. Tree, global route and detailed route took 2, 10 and 55
minutes. Global routing had no overflow (21.49% usage, met1 26.88%), and detailed routing ended with no violations.

Sign-off of the base variant
----------------------------

.. list-table::
   :header-rows: 1

   * - item
     - run r10 (base)
     - run r11 (base)
   * - setup, func, ss
     - -0.196 ns, 24 endpoints, deskew control across the north band
     - -0.078 ns, 2 endpoints, ``u_null_ctrl.step_q[70]`` to ``u_null_ctrl.weight_q[71]``
   * - hold, shift
     - -0.436 ns at ss
     - -0.183 ns at ss, 1 endpoint from ``scan_in[0]`` (the shift round fixes these)
   * - slew over 1.0 ns, ss
     - 26 pins, 1.608 ns at ``clock_core_gates_6_north/A``
     - 60 pins, 1.703 ns at the diodes of one net (``place13576``, 356.8 fF against 353.4 fF)
   * - clock pin slew, tt
     - 295 ps, 12 pins
     - 153.7 ps against 150 ps, 6 pins (``u_bin_pos.written[16]``)
   * - scan_clk port skew, ss
     - 1.319 ns
     - 1.113 ns, passes (limit 1.2 ns)
   * - core leaves on the sign-off parasitics, ss (ECO session)
     - 3.047 to 4.593 ns
     - 2.964 to 3.603 ns

Every other check of the sign-off command passed on the base variant, DRC and LVS included.

The gate feed was the cause of the late gated branches, and with one feed per column the core leaves span 0.64 ns
on the extracted parasitics before any ECO padding, the shift port skew passes, and the worst setup path is local to
the null controller. The slew misses moved to nets that the last antenna round loaded after the repair that follows
the first. The diodes that it adds to a net like ``place13576`` are judged by nobody until the functional ECO round.
The far-pin split brought the worst clock pin slew at tt from 295 to 154 ps, and six pins of the ``u_bin_pos`` leaf
are still over.

ECO stage
---------

The shift round added 4 hold buffers. The first functional round added 2 leaf stages, and ``repair_design`` found
213 slew misses, after which ``repair_timing -setup`` stopped at its first move::

  0* | ... | -0.010 | ... | u_lane_fifo0.head\[22\]$_SDFFE_PN0N_/D
  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Its first move set is buffer removal, which merges two routed nets, so that the kept wire misses the other net's
pins. Commit bef9595 runs the setup repair without buffer removal. The second attempt's functional round then
reached +0.075 ns of setup on its estimates with 19 cells added and 159 resized, and 528 nets were routed again.

The sessions' own figures (``build/eco/*.txt``, each session on the parasitics that the sign-off command extracted
from the database before it):

.. list-table::
   :header-rows: 1

   * - session
     - before
     - after the edits
     - edits
   * - shift
     - hold -0.183 ns
     - hold +0.064 ns
     - 4 cells added; 8 nets routed again
   * - func
     - setup -0.078 ns, hold +0.064 ns, 61 slew and capacitance misses
     - setup +0.075 ns, 27 misses
     - 2 leaf stages, 19 cells added, 159 resized; 528 nets routed again
   * - func-repair, round 1
     - setup +0.080 ns, hold +0.068 ns, 27 misses
     - unchanged
     - 2 cells added, 12 resized; 46 nets routed again
   * - func-repair, round 2
     - setup +0.080 ns, hold +0.068 ns, 27 misses
     - unchanged
     - 2 resized; 4 nets routed again
   * - func-repair, round 3
     - setup +0.080 ns, hold +0.068 ns, 27 misses
     - unchanged
     - none

The routed result of the functional round came out 0.005 ns better than its own estimate, so the repeat on fresh
parasitics did what the fitted 0.3 ns margin of run r6 had stood in for. The rounds stopped after the third, as the stage allows, since none was clean. The 27 misses that no round removes are
one net and its 26 antenna diodes (``net14362``, a buf_12 at x 2,942 um driving a mux2_1 630 um east along the top
of the SRAM row, 1.20 ns of slew at ss). ``repair_design`` does not buffer it on the extracted parasitics. A forced
split of such a net in the ECO stage is the next step, and it has not been written.

Sign-off of the ECO result
--------------------------

The whole sign-off run of ``make signoff`` (eco variant, ``--record``, which wrote ``runs/signoff.csv``) ends::

  SIGNOFF OPEN rutile_mpa (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record
  fail slew/func/ss_100C_1v60: 27 pins over; worst ANTENNA_272/DIODE 1.197 ns (at most 1)

.. list-table::
   :header-rows: 1

   * - figure
     - run r6
     - run r11
   * - setup, func, ss / tt / ff
     - +0.031 / +3.488 / +4.301 ns
     - +0.080 / +3.180 / +4.113 ns
   * - hold, func, ss / tt / ff
     - +0.146 / +0.139 / +0.053 ns
     - +0.116 / +0.130 / +0.068 ns
   * - hold, shift, ss / tt / ff
     - +0.221 / +0.123 / +0.053 ns
     - +0.345 / +0.130 / +0.068 ns
   * - scan_clk port skew, ss
     - 1.123 ns
     - 1.112 ns
   * - slew over 1.0 ns at ss
     - 130 pins
     - 27 pins, one net
   * - capacitance
     - 9 SRAM pins over
     - none
   * - clock pin slew
     - met
     - met
   * - DRC, LVS, antennas
     - clean
     - clean

The clock pin slew that the base missed at tt (153.7 ps) passes after the ECO. This run was not made from a clean
checkout, and the sign-off command read the pending file of commit bef9595.

The tree script (`make trees-final`, `runs/r11_trees.txt`) gave the core tree 3.270 ns of insertion and 0.571 ns of skew at ss, and the pointer-skew script passed at every corner (`runs/r11_pointer_skew.txt`). The core tree skew row is removed from `signoff/pending`.
