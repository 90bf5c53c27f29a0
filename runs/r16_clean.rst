Run r16: both releases from a clean checkout
============================================

Run r16 is ``make signoff`` of commit 25623f6 (release 1.1's commit a9eb625 with run r15's record, which changes
no input of the flow) in a fresh clone, with ``build/`` a link to an empty folder and the locked limits beside the
checkout, so that the lock check compares them. The flow, the ECO stages and the sign-off command ran at eight
threads pinned to eight cores. One target built release 1.0 (synthesis to GDS and the ECO rounds), signed it off
with ``--record``, ran the project's checks on it, then built release 1.1's sources, synthesis and ECO database
and signed that off with ``--record`` and the project's checks. An earlier start of this record, on another
machine, was cut off when that machine was shut down; its logs were lost, and nothing from it is reported here.

Both configurations end **SIGNOFF PASS** (release 1.0 with 29 checks, release 1.1 with 30), the lock check passed in
both, ``--record`` left ``runs/signoff.csv`` unchanged in both (so the figures of runs r12 and r15 were reproduced
one for one), and the project's scripts passed on both databases. ``make lane-timing RELEASE=1.1`` and ``make
handoff RELEASE=1.1`` ran on the release 1.1 result from the same checkout, beside its sign-off; see below.

Timeline
--------

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - step
     - ended (UTC)
   * - start of ``make signoff``
     - 23:19
   * - synthesis, floorplan, placement (43,190 cells at synthesis)
     - 23:30
   * - clock trees; global route
     - 23:32; 23:41
   * - detailed route, fill, GDS of the base variant
     - 00:33
   * - ECO rounds (shift, functional, repeat on fresh parasitics), eco variant's GDS
     - 01:15
   * - release 1.0's sign-off command (DRC the last check, 1,503 s)
     - 01:40
   * - release 1.0's project checks
     - 01:45
   * - release 1.1's patched sources and synthesis; ECO edit round
     - 01:49; 02:00
   * - shift round and three repair rounds (the third found nothing to repair)
     - 02:29
   * - antenna round
     - 02:52
   * - three closing rounds (the third found nothing to repair), rotate variant's final report and GDS
     - 03:55
   * - release 1.1's sign-off command (DRC the last check, 1,602 s)
     - 04:22
   * - release 1.1's project checks
     - 04:27 (``make signoff`` exit 0)
   * - ``make lane-timing RELEASE=1.1`` and ``make handoff RELEASE=1.1``, on seven other cores beside the sign-off
       command once its parasitics were written
     - 04:09

Release 1.0
-----------

``signoff run signoff/rutile_mpa.toml --record``::

  SIGNOFF PASS rutile_mpa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  figures: bench_dac_vectors_per_kcycle=500.1 bench_update_latency_cycles=42.42 bench_deskew_hold_margin_cycles=3
  synth_cells=43190 die_area_um2=5.2204e+06 core_area_um2=5.0982e+06 cell_area_um2=6.1044e+05
  wire_length_um=3.2795e+06 power_mw=120.34 period_ns=13.02 setup_slack_ns=0.078428 hold_slack_ns=0.06825
  timed_endpoints=40024 exceptions=21 excepted_endpoints=5132 max_delays_ns=6

The lock check passed (2 of 2 items: the locked limits beside the checkout agree with ``signoff/``). ``--record``
wrote its 16 figures to ``runs/signoff.csv`` and the file was unchanged after it, so run r12's figures were
reproduced one for one. The project's checks on the eco variant's database, all passed:

- floorplan check: 50.26% of the core; 11 chains (cfg 376, core 937 or 936 in six, rx 554 in four);
- trees at ss: core 3.272 ns and 0.575 ns, lanes 1.700 to 1.784 ns and 0.078 to 0.109 ns, cfg 0.347 ns behind core
  at the bridge (0.179 ns at ff);
- pointer skew: worst bit 1.482 ns and skew 0.902 ns at ss, 0.752 and 0.487 at tt, 0.470 and 0.316 at ff;
- shift-exception proof: 172 flops, no failure;
- scan shift simulation: 11 chains in 1,001 shift cycles, no wrong bit;
- four-state simulation: no unknown on a control output after any of the resets.

All figures equal run r12's (``runs/r12_signoff.rst``, ``runs/r12_trees.txt``, ``runs/r12_pointer_skew.txt``).

Release 1.1
-----------

``signoff run signoff/rutile_mpa_rotate.toml --record``::

  SIGNOFF PASS rutile_mpa_rotate: 30 passed; not applicable: rebuilt, levels, faults, record

  figures: bench_dac_vectors_per_kcycle=500.1 bench_update_latency_cycles=42.42 bench_deskew_hold_margin_cycles=3
  bench_rotation_leakage_change_db=-1.41 bench_rotation_wanted_change_db=0.032 synth_cells=44098
  die_area_um2=5.2204e+06 core_area_um2=5.0982e+06 cell_area_um2=6.2015e+05 wire_length_um=3.3972e+06
  power_mw=120.59 period_ns=13.02 setup_slack_ns=0.078854 hold_slack_ns=0.068264 timed_endpoints=40376
  exceptions=21 excepted_endpoints=5147 max_delays_ns=6

The frozen check found no change to ports, pins, pin order, outline or the placement of release 1.0's cells; the
goals read 669 cells added (at most 1,015), 0 removed (at most 0) and 1,151 nets rerouted (at most 1,200). The
lock check passed (0 of 1 locked files missing or changed). ``runs/signoff.csv`` was unchanged after ``--record``,
so run r15's figures were reproduced one for one.

The ECO script's own lines (``build/rotate/*.txt``, 84 lines over the edit, shift, three repair, antenna and three
closing rounds) equal the lines in run r15's record, ``runs/r15_rotate_eco.rst``, everywhere that record shows
them; the three lines that differ are sized drivers of the second repair round and the second closing round,
which that record cut to their count (1 and 2), and the counts agree. In particular the antenna round again added
60, 14, 14, 3 and 13 diodes and left five violations, which the first closing round repaired.

The project's checks on the rotate variant (``make rotate-signoff-checks``), all passed:

- floorplan check: 50.45% of the core; 11 chains, the cfg chain 449 flops and core chain 6 952;
- trees at ss: core 3.369 ns and 0.672 ns, cfg 0.388 ns behind core at the bridge (0.207 ns at ff), as in
  ``runs/r15_trees.txt``;
- pointer skew: 1.482 ns and 0.902 ns at ss, as in release 1.0;
- shift-exception proof: 172 flops, no failure;
- scan shift simulation: 11 chains in 1,016 shift cycles, no wrong bit;
- four-state simulation of the patched RTL: 1,124 core cycles, no control output unknown.

After the sign-off command had written its parasitics, ``make lane-timing RELEASE=1.1`` and ``make handoff
RELEASE=1.1`` ran from the same checkout. The lane timing sheet that it wrote differs from the committed
``doc/lane_timing_1_1.rst`` only in the sentence that names the run; the committed sheet, which names run r15,
was kept. Every hand-off view was read back and passed (GDS, LEF, both netlists, Liberty and SPEF at ss, tt and
ff, and the SDC of both modes).

Worst setup paths at ss
-----------------------

Read from the sign-off command's reports (``timing/func/ss_100C_1v60/setup.rpt`` of each configuration), the four
worst paths of the report's groups, slack in ns::

  release 1.0
  0.0784 u_window_store1.win_lane[0]         -> g_engine[0].u_bin_engine.g_lane[3].next_phase[8]
  0.0848 u_window_store1.win_lane[0]         -> g_engine[0].u_bin_engine.g_lane[1].next_phase[8]
  0.0899 u_null_ctrl.step_i[70]              -> u_null_ctrl.weight_i[43]
  0.0913 u_hybrid_net.stage1_i[0]            -> u_hybrid_net.out_data[133]
  release 1.1
  0.0789 u_window_store1.win_lane[0]         -> g_engine[0].u_bin_engine.g_lane[3].next_phase[8]
  0.0853 u_window_store1.win_lane[0]         -> g_engine[0].u_bin_engine.g_lane[1].next_phase[8]
  0.0857 u_null_ctrl.frame_count[1]          -> u_null_ctrl.weight_i[24]
  0.0858 u_null_ctrl.step_i[70]              -> u_null_ctrl.weight_i[43]

Both releases have the same worst path, the window select into an engine's phase addition, as run r12's record
gives for release 1.0. The null controller's weight update, which missed by 0.078 ns on the routed base before
release 1.0's ECO stage, has +0.090 ns in release 1.0 and +0.086 ns in release 1.1; the path from
``frame_count[1]`` has no cell of the patch on it. Run r15's record had named the null controller as release 1.0's
worst path after the ECO stage, and the README's table did too; both are corrected. Why the null controller's
paths lost 4 ps in release 1.1 was not traced.

What failed or went unchecked
-----------------------------

- ``make signoff`` does not run ``make handoff``, ``make lane-timing`` or ``make rotate-image``; the first two ran as
  separate targets beside it once its parasitics were written (above), and ``make rotate-image`` after it, at
  04:30. The picture of the added cells that ``make rotate-image`` drew (786 cells, as in run r15), scaled to 1,600 pixels by ``flow/shrink_image.py`` as run r15's
  was, is byte for byte the same file as ``runs/rotate_cells_r15.jpg``, so no picture of this run is committed
  beside it. The two databases were not compared file by file, since run r15's build folder was on another
  machine.
- The hand-off views were read back by tools, as ``make handoff`` does; they were not compared with run r15's.
- The CI run, ``.ci/run`` from a clean clone of commit 25623f6 with an empty HOME, passed in 1,146 s (its aim is
  20 minutes) on seven cores while this run held the other eight.
- What the record of run r15 left open stands: the antenna round does not converge within its five repairs, the
  slew margin of patch nets is chased one driver step a round, and the wide-rule nets' wires were checked by the
  sign-off command only (``runs/r15_rotate_eco.rst``).
