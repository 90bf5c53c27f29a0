Run r21: detailed routing and the ECO stages at other thread counts
===================================================================

Run r21 reran stages of run r20's build at thread counts other than the eight that ``make`` pinned, to find
whether ``make signoff`` may give its chain of routing and ECO stages more threads without changing a database.
Each trial ran in a copy of run r20's checkout (commit f560200) and build folder. In each copy the flow calls took
their thread count from a variable of their own while the stage stamps kept ``NUM_CORES=8``, and the stamps'
absolute paths were rewritten to the copy, so that only the stages under trial ran again. Their outputs were then
compared byte for byte with run r20's.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 40

   * - stage
     - threads
     - cores
     - what else ran
   * - release 1.0's detailed routing (the flow's ``do-5_2_route``, from run r20's globally routed database)
     - 14
     - 0 to 13
     - nothing
   * - release 1.0's ECO stage (``make eco``: shift, functional and repair rounds, final report, GDS)
     - 2
     - 13 and 14
     - the two trials below
   * - release 1.1's ECO (``make rotate-eco``: edit, shift, repair, antenna and closing rounds, GDS)
     - 10
     - 0 to 9
     - the trials above and below
   * - release 1.2's ECO (``make power-eco``: planning, edit, shift and repair, floor, hold, clock leaf, antenna,
       closing and setup rounds, GDS)
     - 3
     - 10 to 12
     - the trials above

Results
-------

Release 1.0's detailed routing at 14 threads wrote a ``5_2_route.odb`` equal byte for byte to run r20's (at
eight), and every line of its log that counts violations, wire length or vias equals run r20's. It took 49 min
against 62 min 30 s.

Release 1.0's ECO stage at two threads ran to its end (2 h 28 min against 45 min in run r20). Its shift,
functional and repair rounds' databases, its ``6_1_fill.odb``, ``6_final.odb``, ``6_final.def``, ``6_final.v`` and
``6_final.sdc``, and its lines (``build/eco``: shift, functional and repair rounds, rounds' summary) equal run
r20's byte for byte, and its GDS equals run r20's in every record but the library and structure dates
(11,314,351 records).

Release 1.1's ECO at ten threads ran to its end (2 h 35 min against 2 h 14 min in run r20). All 16 of its
databases (edit, shift, repair, antenna and closing rounds, placed and routed, ``6_1_fill.odb`` and
``6_final.odb``), its ``6_final.def``, ``6_final.v``, ``6_final.sdc`` and scan chain list, and all 27 of its lines
(``build/rotate``) equal run r20's byte for byte, and its GDS equals run r20's in every record but the dates
(11,455,175 records).

Release 1.2's ECO at three threads was stopped at 2 h 30 min, one repair into its antenna round, so that the
results could be committed with nothing running. Up to there its databases (the edit, placed and routed, the
repair round, the floor, functional and shift hold and clock leaf rounds: nine in all) and its lines
(``build/power``: the three planning passes, the excluded cells, the changes, the edit, shift and repair rounds,
the rounds' summary, the floor, hold and clock leaf rounds, 23 files) equal run r20's byte for byte, and the
antenna round's first line equals run r20's. Its planning, edit, shift and repair stages took 1 h 07 min against
26 min in run r20.

What this changes
-----------------

``make`` now runs the flow's detailed routing and every ECO stage's OpenROAD sessions (``make eco``, ``make
rotate-eco``, ``make power-eco``) at ``ROUTE_CORES`` = 14 threads. Synthesis, placement, the trees and global
routing keep ``NUM_CORES`` = 8, since no other count was tried on them. ``make signoff`` lets its chain use every
core, and runs what goes beside it (release 1.1's synthesis, the sign-offs of releases 1.0 and 1.1) at the lowest
priority on cores 8 to 14, so that it takes only what the chain leaves idle. The thread count is not part of the
stage stamps, so a build made at eight threads is not redone.

What failed or went unchecked
-----------------------------

- ``make signoff`` with these settings has not been run, so its time from a clean checkout is not measured. With
  the machine otherwise idle, routing at 14 threads took 22% less time than at eight; with the machine full, the
  ECO trial at 10 threads took as long as run r20's at eight or longer, stage by stage (release 1.1's edit stage
  14 min 07 s against 13 min 21 s, its antenna round 39 min 28 s against 34 min 29 s, its first closing round
  44 min 58 s against 39 min 56 s). What the chain gains beside the side runs is therefore not known.
- Thread counts other than eight were tried only on the stages above, and only at the counts given; 14 threads
  was tried on release 1.0's detailed routing alone, not on the ECO stages.
- Release 1.2's ECO trial was stopped in its antenna round; its antenna, closing and setup rounds and its GDS were
  not compared at another thread count.
- The trials' copies were made for the trials alone and are not kept: the thread variable and the rewritten stamps
  are not part of the repository, which takes the two counts from ``NUM_CORES`` and ``ROUTE_CORES``.
