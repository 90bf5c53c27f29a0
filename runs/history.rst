Rutile-MPA run history
======================

Release 1.0 of Rutile-MPA was taken from its first placement to sign-off in runs r1 to r12, with two trials of the
clock trees (c1 and c2) on the way. Release 1.1, the bin index rotation made as a functional ECO on release 1.0's
final database, was completed in runs r13 to r15. Run r16 rebuilt and signed off both releases from a clean
checkout. Release 1.2, a power recovery on release 1.1's final database, was built in runs r17 to r19. Run r20, a
``make signoff`` of all three releases from a clean checkout in two parts, rebuilt all three with their figures,
run r21 reran its routing and ECO stages at other thread counts, and run r22 ran it again at 14 routing threads
until it was stopped in release 1.2. Release 1.3, release 1.1's function with the lane deskew mended and laid out
afresh with release 1.0's pins, was built in runs r23 and r24 and signed off from a clean checkout in run r25. The stage, slack, overflow, DRC count and area of every run stand in the run
table in this folder. Each run that decided something has a record here whose title begins with the run's name, for
example *Run r12: release 1.0, signed off from a clean checkout*. Run r9 has no record of its own and is described
at the end of run r8's.


Release 1.0
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 18 76

   * - Run
     - Commit
     - What was run, and what it decided
   * - r1
     - c95b261
     - Synthesis, floorplan and detailed placement by ``make ci`` in a clean clone. 49,498 cells at synthesis and
       core_clk at -4.730 ns (slow corner, ideal clocks), every worst path in one multiply stage of
       ``weight_mult``, so the RTL had to split the product over two registers.
   * - r2
     - 195adeb
     - Placement after the multiplier fix: 43,057 cells and core_clk at +0.530 ns. The stock tree and global
       route without repair did not converge (1,236 overflows after five rounds, almost all in the 20 um gaps
       between the window SRAMs), so the gaps were widened to 60 um under soft keep-outs.
   * - c1
     - 670b3d7 with the tree scripts
     - Designed clock trees on run r1's placement: a trunk of ``clkinv_16`` with repeaters, marked dont_touch.
       The core tree came to 3.535 ns and 0.485 ns at ss, against 4.542 ns and 1.413 ns from the tree builder
       alone. Clock-pin slew was left open.
   * - c2
     - 37a0911 with the tree changes
     - Tree stage again on the placement of run r3: trunk gates fed from level 1, no root buffer behind a tap,
       split leaf nets and a leaf buffer for each SRAM clock pin. The core tree came to 3.453 ns and 0.591 ns at
       ss, with no clock pin over 150 ps at tt (placement estimates).
   * - r3
     - 5e743ec with the routed mends
     - First full pass to GDS and the whole sign-off run. The probe-cell swap and the supply ties of the trunk
       cells were mended on the routed database and joined the flow. Setup -1.186 ns at ss on the lane deskew
       control, shift hold -0.137 ns, 879 slew misses at ss, core tree skew 0.757 ns on the sign-off parasitics.
   * - r4
     - 0295bb0, clean checkout
     - ``make signoff`` rebuilt the design on its own in 97 minutes and ended SIGNOFF FAIL: setup -0.240 ns at ss
       on the same deskew path, shift hold -0.408 ns, 839 slew pins over at ss, core tree skew 0.857 ns.
   * - r5
     - f78b61b on run r4's build
     - The new ECO stage (one shift and one functional round). Hold was met in both modes, and setup at ss rose
       only to -0.167 ns, since the buffer that the round put on the deskew path gained 0.07 ns where its
       estimate had promised 0.38 ns.
   * - r6
     - 23286c1 on run r4's build
     - A second functional round on fresh parasitics, with a 0.3 ns setup margin. SIGNOFF OPEN: setup +0.031 ns
       at ss, slew and capacitance open, core tree skew 0.855 ns. Each round came out about 0.28 ns short of its
       own estimate.
   * - r7
     - 23286c1, clean checkout
     - ``make signoff`` in 126 minutes reproduced run r6, with byte-identical routed and final netlists.
   * - r8
     - 324c2df, trials in the main build
     - Placement, tree and global-route trials of commit 324c2df: a register of its own for the deskew hop to the
       window stores, SRAM pin buffers, repair margins of 20% and 10% with a met1 adjustment of 0.4 (no overflow),
       lane delay stages and leaf balancing. Placed setup +0.297 ns. No detailed route.
   * - r9
     - 324c2df, clean checkout
     - ``make signoff`` stopped in the electrical repair after the global route's antenna rounds on EST-0104
       (inconsistent parasitics state).
   * - r10
     - 6a37d22 (route) and 89f3bed (ECO) on run r9's build
     - The routed base passed DRC and LVS and closed capacitance, and failed setup at ss (-0.196 ns on the deskew
       control), shift hold, 26 slew pins (1.608 ns), clock pin slew (295 ps at tt) and shift port skew
       (1.319 ns). The cause was one gate feed inverter driving two gated columns. The ECO's leaf balancing added
       1,527 stages and stopped on GRT-0703. Commit a93bd99 gives each gated column its own feed and caps the
       balancing at 200 stages.
   * - r11
     - a93bd99 (trees) and bef9595 (ECO) on run r9's build
     - SIGNOFF OPEN on one net, ``net14362``, with 27 pins at 1.197 ns of slew at ss. Setup +0.080 ns at ss,
       core tree 3.270 ns and 0.571 ns, and the routed round came within 0.005 ns of its estimate. Commit
       bef9595 runs the setup repair without buffer removal, which had caused GRT-0703.
   * - r12
     - 2a1fe41, clean checkout
     - SIGNOFF PASS, 29 checks: release 1.0. Commit e2c6124 splits such long nets in the ECO stage. Setup
       +0.078 ns at ss and hold +0.068 ns at ff.

Run r6 (commit 23286c1) missed slew, capacitance and the core tree skew, and met setup only through a fitted ECO
margin. Commit 324c2df changed the RTL and the flow against those misses (run r8). Runs r10 and r11 closed
capacitance, the core tree, the gate feeds and the ECO's estimate gap, and left 27 slew misses on one long net
loaded with antenna diodes, which ``repair_design`` did not buffer. Commit e2c6124 splits such a net in the ECO
stage, and run r12 signed off.

Run r12 was a ``make signoff`` of commit 2a1fe41 from a clean checkout with an empty build folder. The sign-off
command passed 29 checks, DRC and LVS among them, with slack, clocks and electrical limits in both modes at all
three corners, and frozen, rebuilt, levels, faults and record did not apply. The pending list held no row, the
run's ``--record`` wrote the release 1.0 rows of the sign-off figures in this folder, and the project's checks on
the routed design (floorplan, tree and pointer-skew scripts, shift-exception proof, scan shift simulation,
four-state simulation) all passed. ``signoff run signoff/rutile_mpa.toml --release`` on the same checkout
afterwards also ended SIGNOFF PASS, with 30 checks passed and the record check among them. Run r13 signed the
release 1.0 database off again on run r12's build with the same figures, and run r16 did so from a clean checkout.


Release 1.1
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 18 76

   * - Run
     - Commit
     - What was run, and what it decided
   * - r13
     - e9070f8 on run r12's build
     - The first ``make rotate-eco``. The edit round routed with no violations, and its antenna rounds left 60
       shorts. The stage was stopped unfinished, so no ECO database exists from it. Release 1.0 was signed off
       again with run r12's figures, and the patched design's bench, coverage and mutants passed.
   * - r14
     - fee4275 and 87a9fa1 on run r12's build
     - The first completed ECO database. SIGNOFF OPEN with 29 checks passed: after the antenna round, one patch
       net stood at 1.04 ns of slew at ss with no repair after it. Setup +0.074 ns at ss and hold +0.064 ns.
       The release 1.1 hand-off views and lane timing sheet were built from it.
   * - r15
     - c717887 (stopped on GRT-0183) then a9eb625 on run r12's build
     - SIGNOFF PASS, 30 checks: release 1.1. Commit c717887 keeps patch nets within a slew margin on extracted
       parasitics and adds closing rounds after the antenna round, and commit a9eb625 routes the wide-rule nets
       globally without their rule. Setup +0.079 ns at ss, hold +0.068 ns at ff, 669 cells added and 1,151 nets
       rerouted. The hand-off views and the lane timing sheet were built from its database.
   * - r16
     - 25623f6, clean checkout
     - One ``make signoff`` rebuilt and signed off both releases (SIGNOFF PASS, 29 and 30 checks), ``--record``
       left the sign-off figures unchanged, so runs r12's and r15's figures were reproduced one for one, and the
       project's scripts passed on both databases. Its reading of the sign-off reports corrected the worst setup
       path given for release 1.0 after its ECO stage.

Release 1.0's RTL, constraints and flow scripts are unchanged by release 1.1, and ``make`` still rebuilds and
signs off the release 1.0 database. ``make rotate-src`` applies the patches under ``eco/`` to a copy of the
sources, ``make rotate-synth`` synthesizes it with release 1.0's script, and ``make rotate-eco`` runs the ECO on
the eco variant's database in three stamped stages. The sign-off configuration of release 1.1 has the same locked
limits, a ``[frozen]`` table and goals on the cells and nets that the ECO touches.

Run r16 was a ``make signoff`` of commit 25623f6 (release 1.1's commit a9eb625 with run r15's record, which
changes no input of the flow) from a clean clone with an empty build folder. Release 1.0 ended SIGNOFF PASS with
29 checks and release 1.1 with 30. In both, the lock check compared the locked limits and passed, and ``make
signoff`` ended with exit 0. ``make lane-timing RELEASE=1.1`` and ``make handoff RELEASE=1.1`` on run r16's
database passed too, every view was read back, and the sheet differs from the committed one only in the run that
it names.


Release 1.2
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 18 76

   * - Run
     - Commit
     - What was run, and what it decided
   * - r17
     - 5c00ab5 then a2a133d on run r16's build
     - The first release 1.2 database: 1,685 cells sized down at a setup floor of 0.5 ns at ss, seven hold delay
       cells and 224 antenna diodes. SIGNOFF FAIL with 28 checks passed: 120.02 mW against the goal of 114.5 mW,
       and 150.49 ps of register clock pin slew at tt on one core leaf against 150 ps. Setup +0.087 ns at ss and
       hold +0.072 ns at ff. The measurement bounds every lever outside the clock trees at about -2.7 mW.
   * - r18
     - 22e4d69 on the build of runs r16 and r17
     - Release 1.2 rebuilt with stricter resize checks, a floor round, hold rounds and the clock leaf step: 1,464
       cells sized down. SIGNOFF FAIL with 28 checks passed: 120.09 mW, and +0.028 ns of setup at ss on release
       1.1's worst path, which no resized cell lies on, against the goal of +0.070 ns. Clock pin slew 147.1 ps.
       The project's scripts passed except the resize check (11 cells below the floor).
   * - r19
     - 8f34405 on the build of runs r16 to r18
     - Release 1.2 with setup rounds after the closing rounds: on fresh parasitics they sized 31 cells back to
       release 1.1's size and 7 cells on the worst paths up in place, and the next round judged the result.
       Setup +0.117 ns at ss, hold +0.071 ns at ff, clock pin slew 146.5 ps, 1,440 cells resized, none moved.
       120.10 mW. The first release 1.2 database that meets every limit but power; the project's scripts all
       passed on it. The power goal stays open.
   * - r20
     - f560200, clean checkout
     - ``make signoff`` with release 1.1's synthesis beside release 1.0's flow and the side runs on cores of their
       own, in two parts in one build folder (stopped at 5 h 01 min as release 1.2's last ECO stage began, then
       run again). Releases 1.0 and 1.1 SIGNOFF PASS with run r16's figures, DEF, final netlists and GDS (but
       for its dates); release 1.2 SIGNOFF OPEN on its power goal alone, with run r19's figures, DEF, netlist
       and GDS (but for its dates); the project's scripts passed on all three. About 6 h 40 min of steps in all.
       The flow's final timing report was found to read no wire parasitics.
   * - r21
     - f560200 on copies of run r20's build
     - Release 1.0's detailed routing at 14 threads and the three releases' ECO stages at 2, 10 and 3 threads, beside
       one another: every database and line equal to run r20's at eight, stage by stage, as far as each ran.
       ``make`` then ran detailed routing and the ECO stages at 14 threads.
   * - r22
     - 01429de, clean checkout
     - ``make signoff`` with detailed routing and the ECO stages at 14 threads, unbroken for 5 h 33 min and then
       stopped in release 1.2's antenna round. Releases 1.0 and 1.1 SIGNOFF PASS with run r20's figures,
       databases and lines; release 1.2's stages up to the stop equal to run r20's. With run r20's times for the
       rest, about 6 h 44 min: the stages at eight threads ran up to 40% slower than in run r20.

Release 1.2 changes no function. ``make power-measure`` takes the sign-off command's power of release 1.1's final
database by instance, and ``make power-eco`` sizes cells down on it in four stamped stages, with a sign-off
configuration of its own that keeps the logic, the clock trees and every release 1.1 cell's place.


Release 1.3
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 18 76

   * - Run
     - Commit
     - What was run, and what it decided
   * - r23
     - c070bf8 to 985f570 in the main build
     - Three layouts of release 1.3 to detailed routing, each stopped. With 0.4 and 0.35 on met1 and met2 the
       router left 29 overflows after 60 rounds and met only after 79, and its detours round the upper bin memory
       took a clock net of the multiplier operands from 0.25 to 0.67 pF, so the stage's hold repair put 340
       delay cells on setup paths (-1.593 ns at global route). At 0.3 and 0.25 it met in 40 rounds with -0.083 ns,
       but the pin placer had moved 96 of the 136 lane pins, so the pins are now release 1.0's.
   * - r24
     - a71c58b, clean checkout (started at aef2faf and 4994a8a)
     - ``make signoff`` of release 1.3 with release 1.0's pins, restarted twice on faults of the flow (the pin
       step placed the pins again; the slow-net split read no ports), and stopped in the ECO stage's second repair
       round. The first repair round met setup (+0.072 ns at ss) and hold (+0.050 ns at ff) on the sign-off
       parasitics, and the sign-off command on it failed the ``test_mode`` slew (1.349 ns at ss) and one clock
       leaf's pin slew (207.61 ps at tt). Release 1.3 is not signed off in this run.
   * - r25
     - 30838f2, clean checkout (sign-off again at cc57b27)
     - ``make signoff`` of release 1.3 after the clock repair's heavy-leaf passes were mended (they had counted
       the tree builder's dummy loads as tree stages and stopped after three passes). The flow and ECO stage took
       2 h 36 min: routed base -0.043 ns at ss, +0.126 ns and +0.053 ns after the functional round and one repair.
       The sign-off command failed only on run r24's two stale pending rows; with them taken out it ended SIGNOFF
       PASS, 29 checks. The project's scripts passed, and the lane timing sheet and hand-off views were made from
       its database. Release 1.3 is signed off.

Release 1.3 is built from release 1.0's sources with the patches of releases 1.1 and 1.3 applied to a copy, by the
flow of release 1.0 with the global routing adjustments and pins of run r23, and has a sign-off configuration of
its own without a ``[frozen]`` table. Releases 1.0 to 1.2 are built at commit 6bb2545.
