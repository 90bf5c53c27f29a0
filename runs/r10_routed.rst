Run r10: the closure flow routed, and its first ECO round
==========================================================

``make signoff`` ran in the build folder of run r9 (eight threads on eight pinned cores). Synthesis, floorplan,
placement and the trees of commit 324c2df were reused from run r9 by their content stamps, since their inputs were
unchanged. Global routing onwards ran with commit 6a37d22, whose global-route hook runs a placement estimate before
the repair after antennas, and the ECO stage ran again with commit 89f3bed after the first attempt stopped in its
placement check. The sign-off command was run once on the base variant (before any ECO round), into a folder of its
own. Layout picture and congestion map from the flow's final report:

.. image:: final_r10.jpg

.. image:: congestion_r10.jpg

Global and detailed routing
---------------------------

Global routing had no overflow (21.52% usage, met1 26.98%). The repair after antennas found what the diodes had
done to the nets::

  [INFO GRT-0015] Inserted 2447 diodes.   (first of five rounds: 674, 130, 38, 18 more)
  [INFO RSZ-0034] Found 74 slew violations.
  [INFO RSZ-0036] Found 1 capacitance violations.
  [INFO RSZ-0038] Inserted 24 buffers in 27 nets.
  [INFO GRT-0012] Found 0 antenna violations.

Detailed routing ended with no violations after 58 minutes. The flow's own final report (slow and fast corners in
one session, its own extraction) gave core setup +0.979 ns and hold -0.056 ns.

Sign-off of the base variant
----------------------------

The sign-off command passed DRC, LVS, antennas, routing, IR drop, equivalence, gate simulation, crossings, power and
the macros, and failed four items:

.. list-table::
   :header-rows: 1

   * - item
     - run r6 (after two ECO rounds)
     - run r10 (base, before any ECO round)
   * - setup, func, ss
     - +0.031 ns
     - -0.196 ns, 24 endpoints (``u_lane_deskew.lane_active[2]`` to ``u_lane_deskew.frame_tick``)
   * - hold, shift
     - met
     - -0.436 ns at ss, 2 endpoints from ``scan_in[5]`` (the shift round fixes these)
   * - slew over 1.0 ns at ss
     - 130 pins, 2.60 ns worst
     - 26 pins, 1.608 ns worst (``clock_core_gates_6_north/A``)
   * - capacitance
     - 9 SRAM read-data pins, 32.5 fF worst
     - none
   * - clock pin slew at tt
     - met
     - 295 ps against 150 ps, 12 pins (``u_bin_pos.written[19]``)
   * - scan_clk port skew at ss
     - 1.123 ns
     - 1.319 ns against 1.2 ns (``u_hybrid_net.stage0_q[60]`` at 4.316 ns, mean 2.997 ns)

The SRAM pin buffers and the repair after antennas closed the capacitance class and took the signal slew misses from
130 to 22 pins, the worst now 1.23 ns on ``scan_out[2]``. The pending capacitance row is removed. The record item
also failed, since ``runs/signoff.csv`` does not yet hold the deskew margin figure (it is written by a recorded
sign-off run).

Cause: the gate feed
--------------------

Every remaining clock figure leads to one net. The gate feed inverter of the eastern half, ``clock_core_gate_feed_6``
on the spine at x 3,416 um, drove the gate inverters of columns 4 and 6, the farthest 1,000 um west and 700 um south
of it. At ss its loads saw 1.6 ns of slew, and the gated trees behind them arrived latest::

  clock_core_gates_6_north/A   slew 1.577 ns   (ss, sign-off parasitics)
  clock_core_gates_6_north/Y   2.777 ns        clock_core_gates_4_north/Y   1.912 ns
  [INFO FLW-0951] core_clk leaves, pass 0: 3.047 to 4.593 ns

The placement estimates had not shown it (latest pin 3.823 ns in the tree step), because they give clock wires less
resistance than the router's layers. The shift port skew comes from the same gates, since the hybrid network's port
registers hang on ``clock_core_gates_6_north``. The 295 ps clock pin slew is a register 430 um from its leaf
buffer, on a net that the estimates put under the 0.18 ns split threshold. The setup miss runs from
``lane_active[2]`` (tap 6 north-east) across three long buffered wires to ``frame_tick`` (tap 4 north-east), with the
capture clock 0.18 ns earlier than the launch.

First ECO round
---------------

The shift round added 5 hold buffers (hold +0.056 ns on its estimate). The functional round's leaf balancing then
chased the 4.593 ns gated branch and added 1,527 stages, after which ``repair_timing`` stopped with ``[ERROR GRT-0703]
No segment was found in the routing that connects to the pin position``. No ECO variant was written, so this run has
no full sign-off result, and the tree and pointer-skew scripts were not run on it.

Fix (commit a93bd99)
--------------------

- Each gated column gets a gate feed inverter of its own on the spine above it, driven from level 1, so that no feed
  net spans two columns.
- A leaf net with a clock pin more than 150 um from its driver is split like a net with too much estimated slew.
- The ECO's leaf balancing adds at most 200 stages.

The setup miss of 0.196 ns is left to the ECO round. The deskew control is still spread along the north band
(``lane_active`` at tap 6, ``frame_tick`` at tap 4). A region for it beside the lane fifos was not tried in this
run.
