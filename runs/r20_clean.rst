Run r20: make signoff of all three releases from a clean checkout, in two parts
===============================================================================

Run r20 is ``make signoff`` of commit f560200 in a fresh clone, with ``build/`` a link to an empty folder and the
locked limits beside the checkout, so that the lock check compares them. Commit f560200 changes only how ``make
signoff`` orders its steps (below); no input of a stage changed against run r19's commit 8f34405. The first part
was stopped at 20:36:27 UTC, 5 h 01 min after its start, just after release 1.2's measurement, edit and repair
stages had ended and as its last ECO stage began, so that the results could be committed while nothing ran. The
second part, ``make signoff`` again in the same checkout and build folder 28 min later (21:05:00 to 22:44:16 UTC),
redid no stage that the first part had stamped, ran release 1.2's last ECO stage and its sign-off, and ran the
sign-offs of releases 1.0 and 1.1 again, since those steps are not stamped.

So a clean checkout has now been built and signed off through all three releases: releases 1.0 and 1.1 end
**SIGNOFF PASS**, and release 1.2 ends **SIGNOFF OPEN** on its power goal alone, with run r19's figures, database
and GDS. It was not one uninterrupted run: the two parts add up to about 6 h 40 min of the target's own steps, over
its aim of about six hours (Time, below).

What ``make signoff`` now does
------------------------------

- Release 1.1's patched sources and synthesis run beside release 1.0's flow.
- The chain of flows and ECO stages (release 1.0's flow and ECO stage, release 1.1's ECO, release 1.2's
  measurement and ECO) runs at its eight threads on cores 0 to 7.
- Release 1.0's sign-off and checks run beside release 1.1's ECO, and release 1.1's beside release 1.2's ECO, on
  cores 8 to 14, with the sign-off command at seven jobs (``-j 7``).
- Release 1.2's sign-off comes last with every core, and its checks that read only the database (floorplan check,
  shift-exception proof, scan shift simulation, four-state simulation) run beside the sign-off command; the tree,
  pointer-skew and resize checks read its parasitics and follow it.
- Each step prints its start and end with the time, and its log is ``build/signoff/NAME.log``.

``make power-signoff-checks``, which runs both groups of release 1.2's checks one after another, was run with the
new target on run r19's database before this run: every check passed as in run r19 (1,433 cells sized down, worst
0.555 ns; the resize check rejected ``_35453_``; 11 chains in 1,016 shift cycles; 1,124 core cycles with no control
output unknown). A stub of the target, with each step replaced by an echo, printed the cores of each step and
returned the failing exit of a failing release 1.2 sign-off.

Timeline
--------

The target's own lines (UTC):

.. list-table::
   :header-rows: 1
   :widths: 50 20 20

   * - step
     - started
     - ended
   * - release 1.1's sources and synthesis (cores 8 to 14)
     - 15:35:33
     - 15:38:00
   * - release 1.0's flow to its ECO database (cores 0 to 7)
     - 15:35:33
     - 17:52:22
   * - release 1.0's sign-off command and project checks (cores 8 to 14)
     - 17:52:22
     - 18:24:56
   * - release 1.1's ECO stages to its GDS (cores 0 to 7)
     - 17:52:22
     - 20:06:22
   * - release 1.1's sign-off command and project checks (cores 8 to 14)
     - 20:06:22
     - 20:34:51
   * - release 1.2's measurement, edit and repair stages (cores 0 to 7)
     - 20:06:22
     - 20:36:26
   * - release 1.2's last ECO stage (floor, hold, clock leaf, antenna, closing and setup rounds, GDS)
     - 20:36:26
     - stopped at 20:36:27
   * - second part: release 1.1's synthesis, release 1.0's flow, release 1.1's ECO (stamped, nothing redone)
     - 21:05:00
     - 21:05:01
   * - second part: release 1.0's sign-off command and project checks (cores 8 to 14)
     - 21:05:01
     - 21:48:16
   * - second part: release 1.1's sign-off command and project checks (cores 8 to 14, beside release 1.0's)
     - 21:05:01
     - 21:47:47
   * - second part: release 1.2's last ECO stage (cores 0 to 7)
     - 21:05:01
     - 22:14:55
   * - second part: release 1.2's sign-off command (all cores) and project checks
     - 22:14:55
     - 22:44:16

Release 1.0's flow took 2 h 17 min against 1 h 56 min in run r16, on the same stages with the same results.
Detailed routing alone took 62 min against 48, global routing 11 min against 9, and the trees 2 min 45 s
against 2 min 03 s; nothing else ran on cores 0 to 7, and the CI run on cores 8 to 14 ended at 16:11. The machine
is a 15-core AMD EPYC guest. Whether run r16 had the same host was not checked, and why these stages ran up to
about a quarter slower was not traced; the ECO stages of release 1.1 ran within 5% of run r16's times.

Release 1.0
-----------

``signoff run signoff/rutile_mpa.toml --record -j 7`` ended **SIGNOFF PASS** with 29 checks passed (DRC the last,
1,667 s), and ``runs/signoff.csv`` was unchanged after ``--record``, so run r12's and run r16's figures were
reproduced one for one (setup +0.078 ns at ss, hold +0.068 ns at ff, 120.34 mW). The project's checks passed:
floorplan 50.26% of the core, trees (core 3.272 ns and 0.575 ns at ss), pointer skew (1.482 ns and 0.902 ns at
ss), shift-exception proof, scan shift simulation (11 chains, 1,001 shift cycles), four-state simulation.

Compared with run r16's build (byte for byte): the base and eco variants' ``6_final.def`` and the eco variant's
``6_final.v`` are equal; the eco variant's GDS is equal in every record but the library and structure dates; the
synthesized netlists of releases 1.0 and 1.1 differ only in the checkout path inside their source attributes.

Release 1.1
-----------

``signoff run signoff/rutile_mpa_rotate.toml --record -j 7`` ended **SIGNOFF PASS** with 30 checks passed (DRC
the last, 1,463 s), and ``runs/signoff.csv`` was unchanged after ``--record``, so run r15's and run r16's figures
were reproduced one for one (setup +0.079 ns at ss, hold +0.068 ns at ff, 120.59 mW; frozen and goals passed).
The project's checks passed: floorplan 50.45% of the core, trees (core 3.369 ns and 0.672 ns at ss, cfg 0.388 ns
behind core at the bridge), pointer skew (1.482 ns and 0.902 ns at ss), shift-exception proof, scan shift
simulation (11 chains, 1,016 shift cycles), four-state simulation of the patched RTL (1,124 core cycles, no
control output unknown).

The ECO stages' own lines (``build/rotate/*.txt``: edit, shift, three repair rounds, antenna, three closing
rounds) are byte for byte run r16's. The rotate variant's ``6_final.def``, ``6_final.v`` and scan chain list equal
run r16's, and its GDS is equal in every record but the dates. Release 1.1's ECO took 2 h 14 min against 2 h 08
min in run r16, and its sign-off and checks 28 min on seven cores beside release 1.2's first stages.

In the second part both sign-offs ran again on cores 8 to 14 at the same time, beside release 1.2's last ECO
stage, and took 43 min each: both ended **SIGNOFF PASS** again (29 and 30 checks; DRC the last, 2,284 s and
2,241 s), ``runs/signoff.csv`` was again unchanged after ``--record``, and the project's checks passed with the
same lines.

Release 1.2
-----------

In the first part the measurement (4 min) and the edit and repair stages (26 min) ran; their lines
(``build/power``: the measurement table, the three planning passes, the excluded cells, the changes, the edit,
shift and repair rounds) are byte for byte run r19's. The first part was stopped one second into the last ECO
stage. In the second part that stage ran from its start in 1 h 10 min (run r19: 1 h 09 min), and its lines (floor,
hold, clock leaf, antenna, closing and setup rounds, and the rounds' summary) are byte for byte run r19's, as are
the power variant's ``6_final.def``, ``6_final.v``, ``6_final.sdc`` and scan chain list. Its GDS is equal to run
r19's in every record but the library and structure dates (11,492,469 records each).

``signoff run signoff/rutile_mpa_power.toml --record`` on every core ended **SIGNOFF OPEN** (not signed off) in 29
min: 29 checks passed and the goals are open on ``power_mw`` alone, 120.1 mW against at most 114.5 mW, which
``signoff/pending`` lists. Setup is +0.117 ns at ss and hold +0.071 ns at ff against the goals of +0.070 and +0.060
ns, and ``runs/signoff.csv`` was unchanged after ``--record``, so run r19's figures were reproduced one for one.
The project's checks passed: floorplan 50.39% of the core, shift-exception proof (172 flops), scan shift simulation
(11 chains, 1,016 shift cycles), four-state simulation (1,124 core cycles, no control output unknown), trees (core
3.358 ns and 0.646 ns at ss; the three corners' tables equal run r19's), pointer skew (1.489 ns and 0.910 ns at ss)
and the resize check (1,433 cells sized down, worst 0.555 ns at ss, with its list equal to run r19's; its fault run
rejected ``_35453_`` as it should).

No layout picture is committed with this record: all three releases' DEF files equal those of the runs whose
pictures are committed, ``runs/final_r12.jpg`` (release 1.0, run r12), ``runs/final_r15.jpg`` (release 1.1, run
r15) and ``runs/final_r19.jpg`` (release 1.2, run r19).

Time
----

The target's own steps took 5 h 00 min 53 s in the first part up to the start of release 1.2's last ECO stage,
and 1 h 09 min 54 s for that stage and 29 min 21 s for release 1.2's sign-off in the second part: about
6 h 40 min in all for one run without a break, against the aim of about six hours. The sign-offs of releases 1.0
and 1.1 go beside the chain and add nothing to it. The chain of flows and ECO stages took 6 h 11 min of it at its
eight pinned threads: release 1.0's flow and ECO stage 2 h 17 min, release 1.1's ECO 2 h 14 min, release 1.2's
1 h 40 min. Each release is an ECO on the one before, so the chain cannot run side by side, and most of its time
is detailed routing, which the ECO rounds of releases 1.0 and 1.1 repeat on their frozen scripts. Their thread
count is pinned because the figures of releases 1.0 and 1.1 are reproduced at it; a run at another count was not
tried.

The flow's final report
-----------------------

The flow's own final report (``flow/report_stage.tcl`` at its final stage) reads -0.178 ns of hold and +1.171 ns
of setup on core_clk on release 1.2's database. The report's worst hold path was traced on run r19's database in
OpenROAD sessions with one corner each and the same constraints (the flow's ``6_final.sdc``, which holds
``scan_en`` and ``test_mode`` at 0):

- with the script's extraction as the script runs it, -0.178 ns at ff from
  ``g_engine[0].u_bin_engine.twiddle_lane[1]`` into the scan input of ``g_engine[0].u_bin_engine.g_lane[1].step[0]``,
  and ``report_parasitic_annotation`` reads 55,182 unannotated drivers: OpenRCX's result stays in the database
  until it is written and read back, and the script does neither;
- with that extraction written and read back, 3,699 drivers are unannotated and the path has +0.166 ns;
- with the sign-off command's ff parasitics, the path has +0.127 ns, and the worst hold of the session is a port
  path at +0.025 ns (``beam_data[163]`` into ``u_beam_in.vec_data[163]``). That port path was not compared
  with the sign-off command's own reports, whose hold figure is +0.071 ns at ff.

So the report's final figures rest on no wire parasitics, and say nothing about the layout. The script is an input
of releases 1.0 and 1.1's stages, which stay as they are, so it was not changed. Run r19's record and the
integration notes had given the shift mode's hold exceptions as the reason, which was wrong, since those cover
only the crossings' functional D inputs; both are corrected. The placed and globally routed stages of the script
estimate their parasitics, which the timer reads.

Hand-off timing views
---------------------

``make handoff`` writes each Liberty view in an OpenROAD session that reads that corner alone, so a fast view
cannot take the slow corner's delays. On release 1.2's views from run r19 the first clock-to-output arc of the
DAC outputs, ``dac_data[0]`` rising from core_clk at the tables' smallest load, reads 1.494 ns at ff,
2.282 ns at tt and 4.096 ns at ss.

What failed or went unchecked
-----------------------------

- The target was not run to its end without a break: it ran in two parts in one build folder, the second
  redoing nothing that the first had stamped. The time of one unbroken run is the sum of the parts' steps.
- The whole target takes about 6 h 40 min, over the aim of about six hours; the flow chain alone takes about
  6 h 11 min of it (Time).
- Release 1.2 ends SIGNOFF OPEN: its power goal is missed (120.1 mW against 114.5 mW) and listed in
  ``signoff/pending``. Release 1.1 stays the signed-off design.
- The CI run, ``.ci/run`` from a clean clone of commit f560200 with an empty HOME on cores 8 to 14, passed in 819 s
  while this run's release 1.0 flow held cores 0 to 7.
