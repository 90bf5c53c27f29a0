Run r20: make signoff of all three releases from a clean checkout, stopped in release 1.2's ECO
===============================================================================================

Run r20 is ``make signoff`` of commit f560200 in a fresh clone, with ``build/`` a link to an empty folder and the
locked limits beside the checkout, so that the lock check compares them. Commit f560200 changes only how ``make
signoff`` orders its steps (below); no input of a stage changed against run r19's commit 8f34405. The run was
stopped at 20:36:27 UTC, 5 h 01 min after its start, just after release 1.2's measurement, edit and repair
stages had ended and as its last ECO stage began, so that the results could be committed while nothing ran. It
has not reached release 1.2's sign-off, and a clean ``make signoff`` of all three releases has therefore still
not ended.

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

No layout picture is committed with this record: both releases' DEF files equal run r16's, which reproduced
runs r12 and r15, so their pictures are ``runs/final_r12.jpg`` (release 1.0, run r12) and ``runs/final_r15.jpg``
(release 1.1, run r15).

Release 1.2
-----------

The measurement (4 min) and the edit and repair stages (26 min) ran; their lines (``build/power``: the
measurement table, the three planning passes, the excluded cells, the changes, the edit, shift and repair rounds)
are byte for byte run r19's. The run was stopped one second into the last ECO stage, which run r19 took 1 h 09
min, so its stamp is not made and that stage starts afresh when ``make signoff`` is run again in this build.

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

- The run was stopped in release 1.2's ECO; release 1.2 was not rebuilt from a clean checkout, and its sign-off
  and checks were not run here. Run r19's release 1.2 database was built on run r16's build, with the release 1.2
  stages only made after their scripts changed.
- The whole target is estimated at about 6 h 45 min from this run's stage times and run r19's release 1.2 stages,
  over the aim of about six hours; the flow chain alone (the three releases' flows and ECO stages one after the
  other at eight threads) takes about 6 h 10 min of it.
- The CI run, ``.ci/run`` from a clean clone of commit f560200 with an empty HOME on cores 8 to 14, passed in 819 s
  while this run's release 1.0 flow held cores 0 to 7.
