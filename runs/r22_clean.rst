Run r22: make signoff from a clean checkout with routing and the ECO stages at 14 threads
=========================================================================================

Run r22 is ``make signoff`` of commit 01429de in a fresh clone, with ``build/`` a link to an empty folder and the
locked limits beside the checkout, so that the lock check compares them. Against run r20's commit f560200, commit
01429de changes the thread counts of ``make`` (detailed routing and the ECO stages at ``ROUTE_CORES`` = 14, the
rest of the flow at ``NUM_CORES`` = 8; the chain of flows and ECO stages on any core, what goes beside it at the
lowest priority on cores 8 to 14) and the documents; no input of a stage changed. It was started at 03:13:16 UTC
to find whether the target now ends within about six hours in one unbroken run.

It ran unbroken for 5 h 32 min 50 s and signed off releases 1.0 and 1.1 (**SIGNOFF PASS**, with run r20's figures,
databases and lines), and was then stopped at 08:46:06, 25 s into release 1.2's antenna round, so that its results
could be committed with nothing running. Release 1.2's stages up to there gave run r20's databases and lines one
for one. With run r20's times for the rest of release 1.2 (its antenna, closing and setup rounds, GDS and sign-off:
1 h 11 min), one unbroken run comes to about 6 h 44 min, over the aim of about six hours. Detailed routing at 14
threads took 6 min less than in run r20 and release 1.1's ECO 5 min less, while the stages that kept eight threads
ran up to 40% slower (below). Release 1.2 was not signed off in this run.

Timeline
--------

The target's own lines (UTC):

.. list-table::
   :header-rows: 1
   :widths: 50 20 20

   * - step
     - started
     - ended
   * - release 1.1's sources and synthesis (cores 8 to 14, lowest priority)
     - 03:13:16
     - 03:16:05
   * - release 1.0's flow to its ECO database (chain)
     - 03:13:16
     - 05:34:02
   * - release 1.0's sign-off command and project checks (cores 8 to 14, lowest priority)
     - 05:34:02
     - 06:19:38
   * - release 1.1's ECO stages to its GDS (chain)
     - 05:34:02
     - 07:43:24
   * - release 1.1's sign-off command and project checks (cores 8 to 14, lowest priority)
     - 07:43:24
     - 08:23:23
   * - release 1.2's measurement, edit and repair stages (chain)
     - 07:43:24
     - 08:21:14
   * - release 1.2's last ECO stage (floor, hold, clock leaf, antenna, closing and setup rounds, GDS)
     - 08:21:14
     - stopped at 08:46:06, in its antenna round

Stage times against run r20
---------------------------

Each stage's time is taken from its log lines or from the times of its databases, in run r20 (eight threads
throughout) and in run r22 (14 threads for detailed routing and the ECO stages):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - stage
     - run r20
     - run r22
     - threads in run r22
   * - release 1.1's sources and synthesis (beside the chain)
     - 2 min 27 s
     - 2 min 49 s
     - 8
   * - release 1.0's synthesis and floorplan
     - 2 min 44 s
     - 2 min 58 s
     - 8
   * - global placement
     - 5 min 29 s
     - 7 min 42 s
     - 8
   * - the rest of placement
     - 2 min 11 s
     - 2 min 32 s
     - 8
   * - clock trees
     - 3 min 35 s
     - 4 min 11 s
     - 8
   * - global routing
     - 11 min 10 s
     - 14 min 52 s
     - 8
   * - detailed routing
     - 62 min 46 s
     - 56 min 50 s
     - 14
   * - release 1.0's final stage, and its ECO stage's parasitics and shift round
     - 15 min 41 s
     - 17 min 21 s
     - 14
   * - release 1.0's functional round
     - 26 min 53 s
     - 27 min 00 s
     - 14
   * - release 1.0's repair round, fill, GDS and reports
     - 6 min 20 s
     - 7 min 20 s
     - 14
   * - release 1.0 in all, to its ECO database
     - 2 h 16 min 49 s
     - 2 h 20 min 46 s
     -
   * - release 1.1's edit stage
     - 13 min 22 s
     - 13 min 54 s
     - 14
   * - release 1.1's shift and repair rounds
     - 30 min 20 s
     - 34 min 15 s
     - 14
   * - release 1.1's antenna round
     - 34 min 30 s
     - 31 min 37 s
     - 14
   * - release 1.1's two closing rounds
     - 49 min 39 s
     - 42 min 28 s
     - 14
   * - release 1.1's fill, GDS and reports
     - 6 min 09 s
     - 7 min 08 s
     - 14
   * - release 1.1 in all
     - 2 h 14 min 00 s
     - 2 h 09 min 22 s
     -
   * - release 1.2's measurement (the sign-off command's parasitics and power)
     - 4 min 18 s
     - 4 min 34 s
     - -
   * - release 1.2's three planning passes
     - 9 min 30 s
     - 12 min 48 s
     - 14
   * - release 1.2's edit, shift and repair stages
     - 16 min 16 s
     - 20 min 28 s
     - 14
   * - release 1.2's last ECO stage (run r20: its second part)
     - 1 h 09 min 54 s
     - stopped after 24 min 26 s, with its floor, hold and clock leaf rounds done (run r20: 27 min 54 s)
     - 14

The stages that ran at eight threads in both runs took 9% to 40% longer in run r22 (global placement 7 min 42 s
against 5 min 29 s, global routing 14 min 52 s against 11 min 10 s, the trees 4 min 11 s against 3 min 35 s), with
nothing beside them but release 1.1's synthesis for their first three minutes, so the machine ran more slowly in
this session than in run r20's. Detailed routing at 14 threads took 56 min 50 s against 62 min 46 s at eight. In
the ECO stages the detailed router's search and repair iterations use many threads (release 1.0's functional round:
48 min of processor time in 5 min 52 s), but each routing call also reads the design, finds pin access again and
writes its result, and the last iterations work on a few tiles, so more threads shorten them little.

Results
-------

Release 1.0
~~~~~~~~~~~

``signoff run signoff/rutile_mpa.toml --record -j 7`` at the lowest priority ended **SIGNOFF PASS** with 29 checks
passed (DRC the last, 2,288 s), and ``runs/signoff.csv`` was unchanged after ``--record``, so run r20's figures
were reproduced one for one (setup +0.078 ns at ss, hold +0.068 ns at ff, 120.34 mW). The project's checks passed:
floorplan 50.26% of the core, trees (core 3.272 ns and 0.575 ns at ss), pointer skew (1.482 ns and 0.902 ns at ss),
shift-exception proof, scan shift simulation, four-state simulation.

Compared with run r20's build byte for byte: every database of the base variant from synthesis to the final one but
the globally routed one, its route guides, ``6_final.def``, ``6_final.v`` and scan chain list, and all of the eco
variant's databases, ``6_final.def``, ``6_final.v`` and ``6_final.sdc`` and its four lines (``build/eco``) are
equal; both GDS files are equal in every record but the library and structure dates (11,305,114 and 11,314,351
records). What differs: the synthesized netlist, its RTLIL and the flow's memory report hold the checkout path;
each SPEF holds its date; and the globally routed database ``5_1_grt.odb`` is 12 bytes longer than run r20's, while
the detailed router's result from it, ``5_2_route.odb``, is equal. What those 12 bytes are was not traced.

Release 1.1
~~~~~~~~~~~

``signoff run signoff/rutile_mpa_rotate.toml --record -j 7`` at the lowest priority, beside release 1.2's first
stages, ended **SIGNOFF PASS** with 30 checks passed (DRC the last, 2,048 s), and ``runs/signoff.csv`` was
unchanged after ``--record``, so run r20's figures were reproduced one for one. The project's checks passed:
floorplan 50.45% of the core, trees (core 3.369 ns and 0.672 ns at ss), pointer skew (1.482 ns and 0.902 ns at
ss), shift-exception proof, scan shift simulation (11 chains, 1,016 shift cycles), four-state simulation of the
patched RTL (1,124 core cycles, no control output unknown).

The rotate variant's 22 databases and results but its SPEF, which holds its date, are equal to run r20's byte for
byte (21 files, ``6_final.def``, ``6_final.v``, ``6_final.sdc`` and the scan chain list among them), and so are all
27 of its lines (``build/rotate``); its GDS is equal in every record but the dates (11,455,175 records). Release
1.1's patched synthesis and the patch module's netlist, JSON and Tcl differ from run r20's only in the checkout
path.

Release 1.2
~~~~~~~~~~~

The measurement, the three planning passes, the edit, shift and repair stages, and the floor, hold and clock leaf
rounds of the last ECO stage ran before the stop. Their nine databases (the edit, placed and routed, the repair
round, placed and routed, the database after the repair rounds, and the floor, functional and shift hold and clock
leaf rounds) and 24 of the 25 line files in ``build/power`` are equal to run r20's byte for byte; the 25th, the
antenna round's, was still empty at the stop. The antenna, closing and setup rounds, the GDS and the sign-off of
release 1.2 did not run, so release 1.2 was not signed off in this run; run r20's sign-off of the same database
ended SIGNOFF OPEN on the power goal alone.

No layout picture is committed with this record: the DEF files of releases 1.0 and 1.1 equal those of the runs
whose pictures are committed, ``runs/final_r12.jpg`` (release 1.0, run r12) and ``runs/final_r15.jpg`` (release
1.1, run r15), and release 1.2 did not reach its GDS.

What failed or went unchecked
-----------------------------

- The target did not run to its end: it was stopped in release 1.2's antenna round so that its results could be
  committed with nothing running, so release 1.2's last rounds, GDS and sign-off did not run in this run, and no
  unbroken ``make signoff`` of all three releases has ended yet.
- An unbroken run would take about 6 h 44 min on this session's machine (5 h 32 min 24 s measured to the end of
  release 1.2's clock leaf round, and 1 h 11 min 21 s for the rest in run r20), over the aim of about six hours. A
  run that long cannot end within a working window of six hours, so the target has to become faster before an
  unbroken run can be shown; what remains on the chain beside its routing (the final reports and GDS of the base
  variant and of releases 1.0 and 1.1, about 12 min in this run) would not close the gap, and no change that would
  was found.
- The machine ran the stages at unchanged thread counts 9% to 40% more slowly than in run r20's session, and why
  was not traced; what 14 threads gain on a machine as fast as run r20's was measured only on detailed routing, in
  run r21 (22%).
- The 12 bytes by which ``5_1_grt.odb`` differs from run r20's were not traced; the routed database made from it is
  equal.
