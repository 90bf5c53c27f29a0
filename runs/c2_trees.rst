Run c2: core tree insertion and clock-pin slew
=============================================

The placed design of run r3 (commit 37a0911) was taken through the tree stage again (``do-4_1_cts``, four threads) after each
change to the clock scripts, and measured by ``make trees-table`` with placement parasitics. Clock-pin slew was
counted in a session of its own with the typical Liberty alone, placement parasitics and propagated clocks, over
the clock pins of registers, clock gates and SRAMs. The placement was not changed.

Cause
-----

The core insertion of 3.652 ns was set by padded trees. The padding counted a stage as 0.3 ns and went to within
0.2 ns of the latest tree, and after legalization the small gated trees of the bin engine and ``cfg_regs`` ended
0.1 ns past the latest unpadded tree. That tree was the gated ``weight_mult`` operand tree, at 3.55 ns, whose
path at the slow corner was::

  clock_core_trunk_2_6/Y          fanout 4   0.450 pF   0.458 ns
  clock_core_gates_6/Y            fanout 7   0.322 pF   0.477 ns
  u_gate_operand/GCLK (sdlclkp_1)            0.015 pF   0.491 ns
  clkbuf_0_u_weight_mult.gclk_operand        0.122 pF   0.362 ns
  clkbuf_1_0__f_..._gclk_operand  fanout 10  0.385 pF   0.613 ns
  clkbuf_leaf_9_..._gclk_operand  fanout 30  0.111 pF   0.467 ns

The gate inverters of the datapath columns hung on the level 2 trunk nets and drove up to 1 mm of wire each.
With the larger taps of those columns, the taps of the east half were 0.25 to 0.4 ns later than those of the
west half. Behind every tap the tree
builder put a root buffer of its own beside the tap, so that two buffers ran back to back.

The slew came from leaf nets of 30 registers spread over 150 um, which carried up to 0.19 pF, from SRAM clock
pins hung on those leaves, from gate inverters that drove gates up to 1 mm away, and from the lane capture gates
on the pin nets (0.27 ns).

Changes
-------

* The gates on the trunk are ``sdlclkp_4``, fed by gate inverters among the gates (two for more than four gates),
  which hang on a gate feed inverter driven from level 1 rather than on the level 2 nets.
* The tree builder's root buffer behind each tap is removed, and the tap drives the first level.
* Leaf nets with more than 0.18 ns of slew at the slow corner are split onto a copy of their leaf buffer, and
  registers that the tree builder left on a net of buffers move to the nearest leaf net.
* Each SRAM clock pin has a leaf buffer of its own, halfway between the nearest leaf buffer and the pin.
* Each lane capture gate has a ``buf_16`` of its own at the pin.
* Padding goes ahead of a tap, stops 0.1 ns short of the latest middle, and keeps every padded tree's latest pin
  0.1 ns short of the latest pin of its clock.

Trials that failed: clusters of 20 registers within 100 um cut the slew count to 97 but took the skew to
0.676 ns. Splitting first-level nets and gate inverter nets as well took the latest tree 0.8 ns later, because
the copies loaded the trunk and the gates. Gate inverters placed among their gates on the level 2 nets took the
insertion to 3.775 ns. Padding by the middle alone gave 3.516 ns.

Results
-------

::

  core_clk  slow       5592      3.453      3.5    0.591      0.7
  core_clk  typical    5592      2.007      3.5    0.325      0.7
  core_clk  fast       5592      1.396      3.5    0.217      0.7
  slow          3.195      3.226      0.031    0.700
  fast          1.298      1.351      0.053    0.700
  check_trees: every tree within its limits at every corner

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - core_clk insertion, skew (ss)
     - 3.652 ns, 0.377 ns
     - 3.453 ns, 0.591 ns
   * - core_clk insertion, skew (tt)
     - 2.123 ns, 0.214 ns
     - 2.007 ns, 0.325 ns
   * - core_clk insertion, skew (ff)
     - 1.498 ns, 0.159 ns
     - 1.396 ns, 0.217 ns
   * - rx_clk0..3 insertion, skew at worst (ss)
     - 1.329 ns, 0.209 ns
     - 1.347 ns, 0.097 ns
   * - cfg_clk minus core_clk at the cfg_bridge (ss, tt, ff)
     - -0.043, +0.018, +0.029 ns
     - +0.031, +0.057, +0.053 ns
   * - clock pins over 150 ps, over 130 ps, worst (tt)
     - 333, 1367, 294 ps
     - 0, 46, 146 ps
   * - hold and setup after repair (flow report, derated)
     - not run again
     - +0.07 ns, +0.16 ns
   * - hold buffers, padding stages
     - not run again
     - 332, 166

The tree stage took 109 s, of which the repair hook took 88 s (leaf splitting, padding and 10 s of timing repair).
Worst setup slack of all clocks after repair was +0.16 ns.

Not checked
-----------

Every figure is a placement estimate. The core insertion is 0.05 ns under its limit and the skew 0.11 ns
under its limit, against an aim of 3.3 ns for the insertion, so routing may take either over. The latest trees
are now the unpadded gated ``weight_mult`` trees (3.63 to 3.65 ns at their pins) and the widest free trees of
columns 5 and 6. Routing, extraction, hold in shift mode and a whole sign-off run were not made.
