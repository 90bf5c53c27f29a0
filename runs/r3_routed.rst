Run r3: first full pass to GDS and the whole sign-off run
=========================================================

Commit 5e743ec was built by ``make route`` and ``make final`` from its placed database (eight threads, both corners
in the flow): eleven scan chains stitched after global placement, the designed clock trees, global routing with no
overflow, detailed routing to zero violations, fill cells and the GDS with drawing shapes under the block pins. Two
mends were then made on the routed database by script, and are part of the flow from the next commit on. The
whole ``signoff run signoff/rutile_mpa.toml`` was made on the result, in both modes and all three corners, followed
by the project's own checks (``make signoff-checks``).

Mends on the routed database
----------------------------

``flow/scan_enable_tree.tcl`` buffers the scan_en and test_mode nets before global routing, but it ran before the
flow had set its dont-use list, so the resizer took six ``probec_p_8`` probe cells. Their supply pins reach no
rail, and the flow's final IR step stopped (PSM-0069). ``flow/eco_dont_use.tcl`` swapped them for ``buf_8`` of the
same footprint and routed their twelve nets again (detailed route to zero violations, no antenna violation). The
script now sets the dont-use list first.

The clock trunk cells are marked dont_touch, and ``global_connect`` skips such cells, so 47 of them had no supply
net (sign-off ``grid`` failed on 188 pins, and ``ir`` could not run). ``flow/connect_supplies.tcl`` ties them,
was run on 6_final.odb, and now runs at the end of the tree stage. The GDS is unchanged by it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells, placed cells (fill aside)
     - 42,951; 52,596
   * - die, core, utilization
     - 4569.64 x 1142.40 um (5.22 mm2); 4549.40 x 1120.64 um; 49.97%
   * - global route overflow
     - 0 (21.9% of the resources used)
   * - detailed route violations, DRC, LVS, antennas
     - 0; pass; pass; pass
   * - setup, func, ss / tt / ff
     - -1.186 ns (43 endpoints) / +3.471 / +4.284 ns
   * - hold, func, ss / tt / ff
     - +0.221 / +0.088 / +0.033 ns
   * - hold, shift, ss / tt / ff
     - -0.137 / -0.121 / -0.109 ns (one endpoint)
   * - core_clk tree, ss (sign-off parasitics)
     - insertion 3.414 ns, skew 0.757 ns
   * - lane trees, ss, worst
     - insertion 1.357 ns, skew 0.105 ns
   * - cfg against core at the bridge, ss / ff
     - +0.279 / +0.132 ns
   * - Gray pointers, worst bit and bus skew, ss / tt / ff
     - 1.542 and 0.993 / 0.782 and 0.532 / 0.490 and 0.345 ns (``r3_pointer_skew.txt``)
   * - power, workload run, tt
     - 117.8 mW (56.9 mW of it the SRAMs' stated power)
   * - static IR drop, fed over the met5 block pins
     - 0.038% (0.69 mV)
   * - clock-pin slew at tt, worst
     - 132.9 ps

Sign-off, after the mends: lock, design, size, structure, bench, equiv, rtl, crossings, coverage, mutants,
gatesim, grid, placement, parasitics, corners, antenna, macros, power, ir, routing, constrained, exceptions, sdc,
lvs, drc and goals pass. slack, clocks and electrical fail, with the items below. The project's checks: the
floorplan and chain check, the shift-exception proof, the scan shift simulation of 6_final.v (11 chains, 994 shift
cycles), the four-state run and the pointer-skew script pass; the tree script fails on core_clk skew.

Misses and causes
-----------------

The worst setup path runs from ``u_lane_deskew.aligned`` through ten buffers of long wire to the deskew's sample
registers, launched 0.48 ns later than it is captured. The deskew control sits in the north-west corner while its
readers lie across the north band. The flow's own extraction gave +1.85 ns on the same database, and the
sign-off rules (sky130A's calibre rules) -1.19 ns::

  u_lane_deskew.aligned$_SDFFE_PN0P_/Q    4.527   (launch clock 3.546)
  place13165/X (buf_4, after five long-wire buffers)
  u_lane_deskew.smp_i[6]$_SDFF_PP0_/D     slack -1.186

The shift-mode hold miss is the path from scan_in[0] to the first flop of the cfg chain. The flow times only the
functional mode, where that path is bounded but not hold-repaired. The shift-mode port skew (1.318 ns against
1.2 ns) comes from the lane-domain flops at the scan ports on the short lane trees. The slew misses at ss are 879
pins, most on the SRAM read-data nets and on one long net behind a resizer buffer (2.34 ns), and the capacitance
misses are SRAM dout pins at up to 31.8 fF against the macros' 27.56 fF.

The core tree measured 3.45 ns and 0.59 ns skew on placement estimates (run c2) and 3.41 ns and 0.76 ns on the
sign-off parasitics: the routed clock wires spread the taps by 0.17 ns more than estimated.

Not checked
-----------

Density rules (not asked), and IR drop with real feed points (the grid is fed over all its met5 pins). Every
figure that passes through an SRAM rests on its typical-only Liberty and is an estimate.

.. image:: final_r3.png
