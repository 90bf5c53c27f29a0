Run r25: release 1.3 signed off from a clean checkout
=====================================================

Run r25 is ``make signoff`` of release 1.3 in a fresh clone, with ``build/`` a link to an empty folder and the
locked limits beside the checkout, so that the lock check compares them. Its flow and ECO stage ran at commit
30838f2, unbroken, from 21:47:34 to 00:23:05 UTC. CI (``.ci/run``, 7 cores) ran beside it on the same commit from
about 21:52 to 22:06 and passed in 823 s.

A first start at commit c6edc4f stopped at the clock tree stage, 11 min in, on ``[ERROR FLW-0950] 0 heavy leaf
nets and 5 buffer nets with registers left after 10 passes``. The clock repair took a 16-drive dummy load of the
tree builder (``clkload*``, which drives nothing) for a tree stage, so five heavy leaf nets were taken for nets
whose registers move to a stage and were never split or moved. With three fixed passes, as before commit c6edc4f,
such nets had been left as they were without a message. Commit 30838f2 counts no dummy load as a stage, and the
run was started again from an empty build folder.

Stage times from the results' dates, on the machine's 15 cores (the flow at 8 threads, detailed routing and the ECO
at 14; CI beside it up to global routing):

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - stage
     - time
   * - synthesis and floorplan (43,796 cells by Yosys's count, 43,788 by the sign-off command's)
     - 2 min 57 s
   * - placement
     - 8 min 06 s
   * - clock trees (116 heavy leaf nets split, 7 registers moved, 95 leaf padding stages)
     - 3 min 24 s
   * - global routing, 28 extra rounds, no overflow (19.24% of the capacity)
     - 11 min 06 s
   * - detailed routing, antenna repair and fill (0 violations)
     - 46 min 45 s
   * - final report and GDS of the ``deskew`` variant
     - 4 min 18 s
   * - ECO stage: parasitics and shift round
     - 6 min 40 s
   * - functional round
     - 44 min 56 s
   * - first repair round, with its parasitics
     - 20 min 27 s
   * - second round's parasitics (nothing to repair), final report and GDS of the ``deskew_eco`` variant
     - 6 min 52 s
   * - the sign-off command, with the project's database checks beside it, then the tree and pointer scripts
     - 33 min 10 s

The placed database had +0.262 ns of setup at ss on placement estimates, and global route +0.005 ns of setup and
+0.093 ns of hold after its repair (run r24: -0.027 and +0.081 ns). On the sign-off command's parasitics, the
routed base had -0.043 ns of setup (TNS -0.043 ns) and 55 slew and capacitance misses at the flow's margins. The
ECO stage's lines, without those after the edits on estimates::

   shift before: worst setup 13.553 ns, worst hold -0.242 ns, setup TNS 0.000 ns, hold TNS -0.242 ns
   shift: 1 scan inputs buffered at their pins
   shift: 2 cells added, 0 resized
   shift: 3 nets routed again
   func before: worst setup -0.043 ns, worst hold 0.053 ns, setup TNS -0.043 ns, hold TNS 0.000 ns
   func: 103 leaf padding stages on the core tree
   split: net14137 (1 loads, farthest 472 um from its driver) gets eco_split_func_0 at 2723.5 357.6 um for 1 of them
   split: net14065 (1 loads, farthest 473 um from its driver) gets eco_split_func_1 at 2712.7 356.3 um for 1 of them
   func: 120 cells added, 186 resized
   func: 715 nets routed again
   func: 0 antenna violations after routing
   func-repair before: worst setup 0.127 ns, worst hold 0.053 ns, setup TNS 0.000 ns, hold TNS 0.000 ns
   func-repair before: 12 slew and capacitance violations
   func-repair: 2 cells added, 17 resized
   func-repair: 57 nets routed again
   func-repair before: worst setup 0.126 ns, worst hold 0.053 ns, setup TNS 0.000 ns, hold TNS 0.000 ns
   func-repair before: 0 slew and capacitance violations
   eco: round 2 found nothing to repair on fresh parasitics

The functional round's detailed route took 25 passes (8,219 violations in the first, 0 in the last) and three
antenna repairs (27, 2 and 1 violations). ``test_mode`` was not over the slew limit in this layout, so the input
port buffer of commit 6b61d86 was not used; it has still run on no database.

Routed layout of release 1.3 (the ``deskew_eco`` variant, the flow's final report picture scaled by
``flow/shrink_image.py``), and the congestion picture of its base before the ECO stage:

.. image:: final_r25.jpg

.. image:: congestion_r25_base.jpg

Sign-off
--------

The sign-off command's first run ended SIGNOFF FAIL, 27 checks passed, on two items alone: ``pending/*`` of
electrical and of clocks, "nothing fails under the pending row rutile_mpa_deskew:electrical: remove the row"
(and the same for clocks). Those were run r24's rows for the ``test_mode`` slew and the clock pin slew. Commit
cc57b27 takes them out, and ``make signoff`` was run again in the same checkout at that commit. The flow's stamps
stood, so it ran only the sign-off target again on the same database; its parasitics equal the first run's but
for their date line. That second run, from 00:56:39 to 01:23:19 UTC, ended::

   SIGNOFF PASS rutile_mpa_deskew: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   sign-off command exit 0
   make signoff exit 0

Its figures, which ``--record`` wrote to ``runs/signoff.csv``, equal the first run's but for the time of its RTL simulation:

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - figure
     - worst
     - path or place
   * - setup, func, ss / tt / ff
     - +0.126 / +3.249 / +4.150 ns
     - ``u_weight_mult.product_q[108]`` to ``u_dac_out.group_a[48]`` at ss
   * - hold, func, ss / tt / ff; shift, ff
     - +0.159 / +0.144 / +0.053 ns; +0.053 ns
     - ``u_weight_mult.column_q[14]`` to ``u_weight_mult.multiplier_q[14]`` at ff
   * - shift setup and hold at ss
     - +13.474 ns, +0.357 ns
     -
   * - slew at ss
     - 0.707 ns (limit 1 ns), 0 pins over
     - ``u_win1.u_macro/addr0[0]``
   * - register clock pin slew at tt
     - 130.15 ps (limit 150 ps), 0 of 8,300 pins over
     - ``u_win2.dout1[11]``
   * - port skew, core_clk at ss; scan_clk at ss
     - 0.173 ns (limit 0.5); 1.076 ns (limit 1.2)
     -
   * - power, workload at tt; static IR drop
     - 119.86 mW; 0.687 mV (0.038%) on VSS, 0.675 mV on VDD (estimates)
     -
   * - routing; antennas; DRC; LVS
     - 0 opens and 0 violations in 51,068 nets; none; pass; pass
     -

The project's scripts ran on the same database and parasitics in both runs of the sign-off target (the database
checks beside the sign-off command, the tree and pointer scripts after it). The figures below are the first run's:

* floorplan check, shift-exception proof, scan shift simulation of the final netlist, four-state simulation
  (1,124 core cycles, no control output unknown): pass.
* ``make trees-final`` (one session a corner):

  ::

     tree      corner    sinks  insertion    limit     skew    limit
     core_clk  slow       5651      3.226      3.5    0.553      0.7
     core_clk  typical    5651      1.829      3.5    0.280      0.7
     core_clk  fast       5651      1.215      3.5    0.164      0.7
     cfg_clk   slow        449      3.224        -    0.233        -
     rx_clk0   slow        554      1.735      3.0    0.133      0.5
     rx_clk1   slow        554      1.768      3.0    0.083      0.5
     rx_clk2   slow        554      1.702      3.0    0.106      0.5
     rx_clk3   slow        554      1.779      3.0    0.130      0.5
     corner         core        cfg   cfg-core    limit
     slow          3.006      3.152      0.147    0.700
     typical       1.714      1.834      0.120    0.700
     fast          1.145      1.240      0.095    0.700
     check_trees: every tree within its limits at every corner

  (the rows of cfg_clk and the lanes at tt and ff are left out here; all are within their limits)
* ``make pointer-skew-final``: every Gray pointer bit within 6 ns and every bus within 1.5 ns at every corner;
  worst bit 1.509 ns and worst bus skew 0.956 ns at ss.

``make lane-timing RELEASE_RUN="run r25 (commit 30838f2)"`` then wrote ``doc/lane_timing_1_3.rst``, one OpenROAD
session a corner, on the second sign-off run's parasitics, which equal the first's but for their date line. Its
pin table is line for line that of release 1.1's sheet. ``make handoff`` built every view and read each back
("handoff: every view read back"): 667 port labels in the GDS, 53,535 instances in the netlist without supplies and
412,084 with them, both with the 8 SRAMs, and in each SPEF 3,661 drivers without parasitics, all of which drive
nothing. The slacks of the hops between cfg_clk and core_clk that it writes are in the integration notes, Clocks.

What failed or went unchecked
-----------------------------

* The first start stopped at the clock tree stage on the fault above, and the first sign-off run failed only on
  the two stale pending rows. No check of the design failed in this run.
* The input port buffer of commit 6b61d86 and the output port split of commit a71c58b took no part in this
  layout, so neither has served a database that was signed off.
* The netlist with supplies of the hand-off views was not run through LVS; the sign-off command's LVS ran on the
  GDS against its own netlist.
* The integration notes had given 56.9 mW as the SRAMs' stated power within release 1.0's 120.3 mW. The sign-off
  command's power table of run r25 gives 28.9 mW for the eight SRAMs, near the 28 mW that the specification's
  limits state for them. Release 1.0's table was not read again, so where 56.9 mW came from was not traced; the
  notes now give release 1.3's figure.
* ``make signoff`` took 2 h 35 min 31 s to the end of the ECO stage and 33 min 10 s for the first sign-off
  target, about 3 h 09 min in all, with CI beside it for its first 20 min; the second sign-off target took
  26 min 40 s, with the lane timing and hand-off targets beside it.
