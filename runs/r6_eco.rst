Run r6: two functional ECO rounds on run r4's routed database
==============================================================

Commit 23286c1 adds a second functional round to the eco stage, on the parasitics that the sign-off command
extracts from the first round's routed result, and raises the setup margin of both functional rounds from 0.1 to
0.3 ns. ``make signoff`` ran in run r4's build folder, where every stage up to the base GDS was unchanged (content
stamps), so it ran the eco stage again from the base database, the whole sign-off command on the eco variant and
the project's checks (eight threads). The eco stage took 38 minutes (from its logs): base parasitics 2, shift session
4, first functional session 16, parasitics of its result 2, second functional session 12, final report and GDS 3.

The sessions' own figures (``build/eco/*.txt``; extracted parasitics on unchanged nets, estimates on changed ones):

.. list-table::
   :header-rows: 1

   * - session
     - before
     - after the edits
     - edits
   * - shift
     - hold -0.409 ns
     - hold +0.052 ns
     - 2 scan-input buffers, 41 hold buffers; 80 nets routed again
   * - func
     - setup -0.240 ns (TNS -5.89), hold +0.049 ns
     - setup +0.288 ns, hold +0.051 ns
     - 8 lane clock delay stages, 40 other cells added, 126 resized; 453 nets routed again
   * - func-repair
     - setup +0.009 ns, hold +0.044 ns
     - setup +0.301 ns, hold +0.053 ns
     - 6 cells added, 15 resized; 65 nets routed again

The first functional round again came out about 0.28 ns short of its estimate once routed (+0.009 against +0.288
ns), and so did the second (sign-off +0.031 against +0.301 ns).

Results (sign-off)
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run r5
     - run r6
   * - setup, func, ss / tt / ff
     - -0.167 ns (38 endpoints) / +3.486 / +4.301 ns
     - +0.031 / +3.488 / +4.301 ns
   * - setup, shift, ss
     - +13.845 ns
     - +13.845 ns
   * - hold, func, ss / tt / ff
     - +0.146 / +0.134 / +0.044 ns
     - +0.146 / +0.139 / +0.053 ns
   * - hold, shift, ss / tt / ff
     - +0.220 / +0.122 / +0.044 ns
     - +0.221 / +0.123 / +0.053 ns
   * - shift port skew, ss
     - 1.123 ns
     - 1.123 ns (limit 1.2)
   * - slew over 1.0 ns, ss / tt / ff
     - 156 / 17 / 13 pins
     - 130 / 17 / 13 pins (2.60 ns worst, antenna diodes on one long net)
   * - capacitance over the limit, ss / tt / ff
     - 9 / 7 / 0 pins
     - 9 / 7 / 0 pins (SRAM dout pins, up to 32.5 fF against 27.56 fF)
   * - core_clk tree, ss
     - 3.367 ns, skew 0.853 ns
     - 3.368 ns, skew 0.855 ns
   * - lane trees, ss, insertion and skew
     - 1.827 ns, 0.103 ns at worst
     - 1.827 ns, 0.104 ns at worst
   * - cfg against core at the bridge, ss / tt / ff
     - +0.385 / +0.255 / +0.174 ns
     - +0.385 / +0.255 / +0.175 ns
   * - Gray pointers, worst bit and bus skew, ss / tt / ff
     - 1.542 and 0.994 / 0.783 and 0.534 / 0.491 and 0.346 ns
     - the same (``r6_pointer_skew.txt``)
   * - placed cells, cell area, utilization
     - 52,707; 597,036 um2; 50.00%
     - 52,725; 597,292 um2; 50.00%
   * - power, workload run, tt; IR drop
     - 117.9 mW; 0.038%
     - 117.9 mW; 0.038%
   * - router violations, DRC, LVS, antennas
     - 0; pass; pass; pass
     - 0; pass; pass; pass

The sign-off command ended SIGNOFF OPEN: 28 checks passed, slack and clocks among them in both modes and all
three corners; electrical (slew and capacitance) and record stood open on their pending rows, record because the
figures moved from run r3's. A whole ``signoff run --record`` on the same database then ended SIGNOFF OPEN with
the same 28 checks passed and electrical open, and wrote its main figures to ``runs/signoff.csv`` (setup +0.031 ns,
hold +0.053 ns, power 117.9 mW). The project's checks: floorplan and chains, pointer skew at all corners, the
shift-exception proof (172 flops), the scan shift simulation of the routed netlist (11 chains, 994 shift cycles)
and the four-state run passed; the tree script failed on core_clk skew (0.855 ns against 0.7 ns).

Worst setup path
----------------

The lane deskew path now meets setup at ss by 0.031 ns::

  u_lane_deskew.aligned/CLK           3.377   (launch, tap 6 north-west)
  six long-wire stages                4.342 to 7.009
  place10282, rebuffer15779 (buf_16) 10.802, 11.284
  place10023 .. place10021 (buf_16)  12.398 to 13.523
  u_lane_deskew.smp_i[6]/D           15.019   required 15.050 (capture, tap 1 north)

With 0.03 ns left, the path has no margin for a layout change; it crosses the north band twice on long wires.

Misses and causes
-----------------

Slew: of the pins over 1.0 ns at ss, most are SRAM address and data inputs and antenna diodes on long nets; the
worst (2.60 ns) is a net that carries a row of antenna diodes. Capacitance: nine SRAM dout pins drive more than
the macros' 27.56 fF. The resizer buffers only the nets that it sees over the limit and does not buffer a
macro's output pin, and the nets that it changes are judged on estimates. The core tree skew is the designed
tree's: the gated branches of the multiplier arrive latest and the north-edge leaves earliest.

Pictures
--------

Routed layout and congestion map of the eco variant (the flow's final report pictures, scaled by
``flow/shrink_image.py``).

.. image:: final_r6.jpg

.. image:: congestion_r6.jpg

Not checked
-----------

Density rules (not asked), IR drop with real feed points (the grid is fed over all its met5 pins), and the SRAM
paths beyond their typical-only views, which sign-off marks as estimates.
