Run r7: make signoff from a clean checkout of 23286c1
======================================================

A fresh clone of commit 23286c1 (the flow with both functional ECO rounds) with an empty build folder ran
``make signoff`` at eight threads, pinned to seven cores beside other runs: synthesis to the base GDS, the eco
stage, the whole ``signoff run signoff/rutile_mpa.toml`` and the project's checks, in 126 minutes. The run decided
that the flow as committed rebuilds run r6 on its own.

Its routed base netlist and its final eco netlist are byte for byte those of runs r4 and r6 (``6_final.v``, equal
MD5), and every main figure of its sign-off report equals run r6's but the RTL simulation's run time: setup +0.031
ns and hold +0.053 ns at worst, shift port skew 1.123 ns, 52,725 placed cells, 597,292 um2 of cells, 117.9 mW.
The sign-off command ended SIGNOFF OPEN with 28 checks passed and electrical and record open on the pending rows
of that commit (record against run r3's figures, since renewed from run r6). The project's checks gave run r6's
results: the floorplan and chain check, pointer skew at all corners (1.542 ns worst bit, 0.994 ns bus skew at
ss), the shift-exception proof, the scan shift simulation (11 chains, 994 shift cycles) and the four-state run
passed, and the tree script failed on core_clk skew (0.855 ns against 0.7 ns).

The layout, congestion map, worst path and tree figures are run r6's (``r6_eco.rst``), which this run reproduced.
