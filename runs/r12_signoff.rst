Run r12: release 1.0, signed off from a clean checkout
=====================================================

``make signoff`` of commit 2a1fe41, in a fresh clone with an empty build folder, eight threads (``NUM_CORES`` 8),
pinned to seven cores for its first five minutes and to eight after that. It ran synthesis, floorplan, placement,
trees, global and detailed routing, fill, the final report and GDS, the ECO stage, the whole sign-off command with
``--record`` (which wrote ``runs/signoff.csv``), and the project's checks on the routed design. It took about 2 h
31 min: placement 6 minutes, trees 3, global route 10, detailed route 54, the ECO stage 36 (with its two
extractions), the sign-off command 31 (DRC 19 of them). Layout picture and congestion map of the eco variant from
the flow's final report:

.. image:: final_r12.jpg

.. image:: congestion_r12.jpg

Change against run r11
----------------------

Run r11 ended SIGNOFF OPEN on one net: ``net14362``, a buf_12 driving a mux2_1 656 um away along the top of the
SRAM row, with 26 antenna diodes at the mux, 363 fF of wire and 1.197 ns of slew at ss. ``repair_design`` found it
over the limit on the extracted parasitics in every ECO round and left it unbuffered, since it judges a net that it
would buffer on placement estimates of its Steiner tree. Commit e2c6124 adds ``flow/split_nets.tcl`` to the
functional ECO rounds: after ``repair_design``, each net that the timer still reports over the slew limit gets a
buf_8 halfway from its driver to the centre of its far loads (those beyond half the distance to the farthest), and
the next round judges it on fresh parasitics. A trial round on run r11's database, extracted by the sign-off
command afterwards, passed the electrical check with setup +0.081 ns at ss. Commit 2a1fe41 then emptied
``signoff/pending``.

The stages before the ECO repeated run r11's exactly: synthesis to 43,190 cells, the same global route (4,275,288 um,
no overflow, 21.49% usage, met1 26.88%), 2,407 and 597 diodes in the antenna rounds, no router violations.

ECO stage
---------

The sessions' own figures (``build/eco/*.txt``; each on the parasitics that the sign-off command extracted from the
database before it)::

  shift before: worst setup 13.272 ns, worst hold -0.183 ns, setup TNS 0.000 ns, hold TNS -0.183 ns
  shift: 4 cells added, 0 resized
  func before: worst setup -0.078 ns, worst hold 0.064 ns, setup TNS -0.083 ns, hold TNS 0.000 ns
  func before: 61 slew and capacitance violations
  func: 2 leaf padding stages on the core tree
  split: net14362 (27 loads, farthest 656 um from its driver) gets eco_split_func_0 at 3263.5 592.1 um for 27 of them
  func after the edits (new nets estimated or without parasitics): worst setup 0.075 ns, worst hold 0.064 ns, ...
  func after the edits (new nets estimated or without parasitics): 0 slew and capacitance violations
  func: 20 cells added, 159 resized
  func: 530 nets routed again
  func-repair before: worst setup 0.078 ns, worst hold 0.068 ns, setup TNS 0.000 ns, hold TNS 0.000 ns
  func-repair before: 0 slew and capacitance violations
  eco: round 1 found nothing to repair on fresh parasitics

The functional round's estimate (+0.075 ns) and its routed result on fresh parasitics (+0.078 ns) agree within
0.003 ns, and the first repair round found nothing to repair, so the stage ended there.

Sign-off
--------

The sign-off command (1.6d) ends::

  SIGNOFF PASS rutile_mpa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run r11
     - run r12
   * - setup, func, ss / tt / ff
     - +0.080 / +3.180 / +4.113 ns
     - +0.078 / +3.180 / +4.113 ns
   * - worst setup path, ss
     - ``u_window_store1.win_lane[0]`` to ``g_engine[0].u_bin_engine.g_lane[3].next_phase[8]``
     - the same
   * - hold, func, ss / tt / ff
     - +0.116 / +0.130 / +0.068 ns
     - +0.116 / +0.130 / +0.068 ns
   * - hold, shift, ss / tt / ff
     - +0.345 / +0.130 / +0.068 ns
     - +0.344 / +0.130 / +0.068 ns
   * - scan_clk port skew, ss
     - 1.112 ns
     - 1.112 ns (limit 1.2 ns)
   * - slew over 1.0 ns, ss
     - 27 pins, one net (1.197 ns)
     - none (worst 0.822 ns, ``u_log_weight.u_macro/addr1[0]``)
   * - capacitance, fanout
     - met
     - met
   * - clock pin slew, tt
     - 147.7 ps
     - 147.7 ps (limit 150 ps)
   * - IR drop, fed over every met5 pin
     - 0.038%
     - 0.038%
   * - power, workload at tt
     - 120.3 mW
     - 120.3 mW
   * - DRC, LVS, antennas, router violations
     - none
     - none

The project's checks on the routed database all passed: the floorplan check, the tree script (``runs/r12_trees.txt``:
core tree 3.272 ns of insertion and 0.575 ns of skew at ss, cfg tree 0.347 ns behind the core tree at the bridge),
the pointer-skew script at ss, tt and ff (``runs/r12_pointer_skew.txt``: worst bit 1.482 ns, worst bus skew 0.902
ns at ss), the shift-exception proof (172 flops), the scan shift simulation of the final netlist (11 chains, 1,001
shift cycles) and the four-state simulation (1,124 core cycles).

Release bars
------------

In the same checkout, after ``make signoff`` and with ``runs/signoff.csv`` as its ``--record`` had written it,
``signoff run signoff/rutile_mpa.toml --release -j 8 --out build/signoff/release`` ran every check again with the
release bars (about 22 minutes) and ended::

  SIGNOFF PASS rutile_mpa: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check, which compares the run's main figures with ``runs/signoff.csv`` within 2%, passed 18 of 18 items.

The hand-off views (``make handoff``) and the lane timing sheet (``make lane-timing``) were built from this run's
database, GDS and sign-off parasitics, and every view read back.

What this run does not show
---------------------------

The routed base still misses setup at ss before the ECO stage (-0.078 ns, 2 endpoints, ``u_null_ctrl.step_q[70]``
to ``u_null_ctrl.weight_q[71]``), so setup rests on the functional ECO round, now timed on fresh parasitics with no
fitted margin. Read on run r11's base (the same database up to the ECO) with its ss parasitics, that path is local:
both registers hang on leaves of one tap (``clock_core_tap_6_north_east``), and of its 12.2 ns from clock to data,
1.16 ns is the scan flop's clock-to-output (sedfxbp_2) and 4.5 ns five maj3_1 carry stages of the
weight update's addition, in single-drive cells. The cause is logic depth, not distance; an RTL split of that
addition or stronger cells on the chain before routing were not tried. The setup margin at ss is 0.078 ns. SRAM paths are timed on the typical-only SRAM views and are
estimates. The split is a fix in the ECO stage for a net that the tree of ``repair_design`` misjudges; the antenna
round of the global-route hook still follows the last electrical repair there.
