Run c1: designed clock trees on the placement of run r1
=======================================================

The placed design of run r1, placed again from global placement with the lane capture strips, was taken through ``make cts``
(four threads, both corners loaded) and measured by ``make check-trees`` on the tree database with
placement parasitics. Setup in the core domain still misses by about 3 ns in the ``weight_mult`` multiply
stage, which the RTL must fix, so the trees are judged by insertion, skew, the cfg-to-core match and hold.

Cause
-----

A trial of the tree builder alone, from the clock pins, on the same placed database, gave a core tree of
4.54 ns and 1.41 ns of skew at the slow corner. It clocked the SRAMs on a tree of their own and reached the
``cfg_bridge`` 1.89 ns later from the core pin than from the cfg pin.

A first trunk of ``clkbuf_16`` took 0.5 to 0.8 ns a stage, because at the slow corner each buffer drove up to
0.5 pF of trunk wire with slews of 0.4 to 0.8 ns, and the core tree came to 5.0 ns. The trunk was then built of
``clkinv_16``, which take about half the delay of ``clkbuf_16`` at these loads, with repeaters that keep every
trunk net near 1.2 mm of wire. The flow clones clock inverters next to their loads before the tree is built and
broke up the first inverter trunk, so trunk cells are marked dont_touch. Local trees of more than about 320
registers needed a fourth level, so such taps are split in two. The local trees still differ by up to 1 ns
between a tap of 23 registers and one of 330, and between gated and free branches, which the padding at the
roots of the early trees takes out.

Results
-------

Slow corner, placement parasitics, latencies from the first cells on each clock pin's net without derates::

  core_clk  slow       5282      3.535      3.5    0.485      0.7
  FAIL core_clk insertion 3.5351 ns at the slow corner is over 3.5 ns
  rx_clk0   slow        554      1.315      3.0    0.224      0.5
  slow          3.307      3.275     -0.031    0.700
  fast          1.353      1.373      0.019    0.700
  check_trees: 1 failures

The same trees on the placement without the lane strips, with the placement optimizer on, gave 3.464 ns and
0.468 ns. The strips moved cells by up to 230 um, and the optimizer had to be turned off because it moves fenced
cells out of their regions, which left the latest local trees 70 ps later.

.. list-table::
   :header-rows: 1

   * - figure
     - tree builder alone
     - designed trees
   * - core_clk insertion, skew (ss)
     - 4.542 ns, 1.413 ns
     - 3.535 ns, 0.485 ns
   * - core_clk insertion, skew (ff)
     - 1.761 ns, 0.561 ns
     - 1.440 ns, 0.180 ns
   * - rx_clk0..3 insertion, skew at worst (ss)
     - 1.473 ns, 0.111 ns
     - 1.315 ns, 0.224 ns
   * - cfg_clk minus core_clk at the cfg_bridge (ss, ff)
     - -1.890 ns, -0.794 ns
     - -0.031 ns, +0.019 ns
   * - hold after repair (ss, ff)
     - not run
     - +0.472 ns, +0.071 ns
   * - lane input hold (ss, ff)
     - not run
     - +0.484 ns, +1.048 ns
   * - core_clk setup (ss)
     - not run
     - -3.150 ns
   * - trunk cells, taps and lane roots, padding stages
     - none
     - 18 ``clkinv_16``, 22 ``buf_16``, 158 ``clkbuf_16``

The tree stage took 4 min 18 s, of which timing repair took 192 s and inserted 236 hold buffers. The hold
figures are from a session of their own with placement parasitics, one corner loaded.

Not checked
-----------

Routing, extraction and a whole sign-off run were not made, so every figure above is a placement estimate.
Clock-pin slew at the typical corner is over 150 ps on 429 clock pins, from leaf clusters of up to 30
registers, and the SRAM clock pins see up to 0.43 ns at the slow corner. Smaller clusters cut that to 149 pins but took the core
insertion to 3.51 ns, so the leaf slew is open. Hold in shift mode was not timed.
