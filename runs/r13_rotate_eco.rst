Run r13: release 1.1, bin index rotation as an ECO on release 1.0's database
============================================================================

Run r13 is ``make rotate-eco`` of commit e9070f8 on the build folder of run r12, whose release 1.0 stages the
content stamps kept (their inputs are unchanged since commit 2a1fe41), at eight threads pinned to eight cores, with
the sign-off of release 1.0's configuration beside it. Release 1.0 was not rebuilt, and the run is not a clean
``make signoff`` from an empty build folder. The release 1.0 configuration signed off again on that build
(SIGNOFF PASS, 29 checks, the figures of run r12, ``runs/signoff.csv`` unchanged by ``--record``), and its project
checks passed again.

The ECO stage did not finish in the session, so release 1.1 is not signed off and release 1.0 stays the
signed-off design. The edit round's first detailed route converged to no violations, and its antenna rounds then
left 60 shorts (52 on met1, 8 on met2) after the router's 64 passes. The second antenna round was still routing when
the run was stopped for the session's landing, and no ECO database, GDS or sign-off of the rotate configuration
exists from this run. The patched design's function checks pass (``make rotate-function``: bench, coverage and
mutants).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.0, run r13 (as run r12)
     - release 1.1 edit round, run r13
   * - setup, func, ss
     - +0.078 ns (sign-off)
     - +0.078 ns (estimate, new nets estimated from placement)
   * - hold, func, ff
     - +0.068 ns (sign-off)
     - +0.025 ns (estimate)
   * - slew and capacitance misses
     - none (sign-off)
     - none (estimate)
   * - cells added by the ECO
     - -
     - 671 in the edit round (511 patch, 104 splice, 56 repair), 140 antenna diodes after it
   * - global route of the changed nets
     - -
     - 790 nets, 211,305 um, 80 routing cells over capacity (allowed)
   * - detailed route
     - no violations
     - 3,992 violations after the first pass, none after 40 passes; 60 shorts after the first antenna round
   * - bench, coverage, mutants (patched design)
     - -
     - pass; lines 99.9%, branches 99.7%, mutants 29 of 30 and 19 of 20


The patch
---------

``eco/rotate_rtl.patch`` adds ``bin_rotate`` (``ROTATE``, the eight ``BEAM_BIN`` words, the step, a registered beam
select per lane and the ``BEAM_BIN`` word of each lane's tracked beam), the index mux of slot 0 in the top level,
the commit condition out of ``null_ctrl``, the read-back and decode terms of the new words in ``cfg_regs`` and the
step in ``STATUS[10:8]`` in ``cfg_bridge``. ``make rotate-synth`` synthesizes the patched copy with release 1.0's
synthesis script (``files.synth`` of the rotate configuration) and ``bin_rotate`` alone with the same script, which
gives the ECO its cells: 511, 88 of them flip-flops (73 cfg, 15 core).

The ECO stage (``flow/rotate_eco.tcl``, routing in ``flow/rotate_route.tcl``) works at the nets of the eco
variant's ``6_final.odb``:

- the patch module's cells, with its flip-flops swapped for scan flip-flops and named as the whole-design
  synthesis names them (``u_bin_rotate.*``);
- beside each of the 36 ``BIN_INDEX[l][0]`` registers a ``mux2_4`` that takes over the register's net, so the route
  to the engines and the null controller stays, while the register keeps its 72 read-back and scan loads on a short
  net of its own;
- a leg in front of the data pin of ``axi_rdata[8:0]``, ``axi_rresp[1]``, ``axi_bresp[1]`` and the bridge's
  ``bridge_rdata[10:8]``, each an exact term of the patched RTL;
- a buffer at the driver of each patch input (45, the bridge's ``target`` register through a ``buf_1`` at the flop,
  since its path to the memory read data keeps 0.26 ns at ss), so that release 1.0's nets gain one load beside
  their drivers;
- the new registers on existing leaves of their own tree (73 cfg registers on 10 leaves of the AXI column, 15 core
  registers on 3 leaves, no clock gate), the scan enable from the nearest net of its tree, and the two groups
  stitched ahead of the nearest flop of chain 0 and of chain 5, which grow to 449 and 951 flip-flops.

The patch is placed in the band over the east macro stack and the AXI column's north end, x 3962 to 4554 um and
y 1031 to 1126 um, at the mean of its nets, then legalized with every release 1.0 cell locked. Release 1.0's cells
are dont_touch and its nets are held during the repairs, so only new cells are sized and buffered.

What did not work
-----------------

The first trials were made on a scratch build and are not run records of their own:

- Placed at the mean of its nets without a region, the patch filled the channel between the window and bin stacks,
  and the incremental global router did not settle in 20 minutes. Confined to the AXI column's strip between the
  east stack and the edge, it did not settle either: the nets to the consumers crossed the datapath column, the most
  congested part of the block.
- With the incremental router replaced by a global route of the nets without wires around the kept wires, the
  first form of the index (the mux inside the patch, a buffer at each of the 108 consumer pins, and taps of the 36
  ``BIN_INDEX`` nets) overflowed 1,862 routing cells, most of them over the north-east SRAM, and the detailed router
  still had 12,110 violations after two passes. Taking over the register's net with a mux beside the register
  brought the overflow to 74 and the detailed route converged.
- The first form of the step drove each lane's beam select through a decode of the step, 4.9 ns from the step
  register to the index on a core leaf 0.58 ns late, in front of the engines' phase path. The patch registers the
  beam selects with the step instead, so the select comes from flip-flops alone.
- The status decode on the ``target`` register's nets loaded the memory read path to ``bridge_rdata[2]`` (-0.081 ns
  estimated); it now takes them through a ``buf_1`` at the register.
- Antenna repair reroutes its nets without the allowance for congestion, and the detailed router then refused the
  guides (DRT-0352); antenna repair ahead of the first detailed route cost a neighbour its pin access (DRT-1231).
  The guides are now made again after each antenna round, and a pin without access has its net routed again.

The edit round without antenna rounds
-------------------------------------

After ``make rotate-eco`` was stopped, the edit round was run once more by hand with the same script and
``ROTATE_ANTENNA_ROUNDS=0`` into a scratch variant: the same edits, estimates and counts (671 cells added, 790 nets
routed again), a detailed route that converged to no violations after 40 passes, and 73 antenna violations left.
The sign-off command was then run on that database with ``--only`` and every check that needs no GDS. It ends::

  SIGNOFF FAIL rutile_mpa_rotate (not signed off): 2 passed; failed: placement, macros, grid, routing, corners, sdc,
  exceptions; open: equiv, structure, crossings, frozen, antenna, parasitics, slack, clocks, electrical, constrained,
  goals; not run: design, bench, coverage, mutants, gatesim, rtl, power, ir, drc, lvs, rebuilt, levels, faults, record

The checks listed as failed passed, and failed only because ``signoff/pending`` then held a row for them; those rows
are gone. The open ones, with the command's own lines:

- ``final.v:175412: ERROR: Cannot add cell `\eco_rotate_rd_valid' because a signal with the same name was already
  created``. The ECO names five splice gates as their output nets (``eco_rotate_wr_valid``, ``eco_rotate_rd_valid``,
  ``eco_rotate_read_keep``, ``eco_rotate_write_keep``, ``eco_rotate_status``), so the written netlist does not read,
  and equivalence, structure, crossings and the frozen check could not run. The same five nets have no parasitics.
- ``setup/func/ss_100C_1v60: -0.60834 ns, u_bin_rotate.tracked_beam[2]$_DFF_P_/Q to
  g_engine[0].u_bin_engine.g_lane[3].next_phase[8]$_DFF_P_/D; 8 of 20288 endpoints miss``, and hold -0.013 ns at ff
  on one release 1.0 scan hop (``axi_rdata[17]`` to ``g_weight_set[0].value_q[0]/SCD``).
- ``slew/func/ss_100C_1v60: 627 pins over; worst u_bin_rotate.beam_bin[68]$_SDFFE_PN0P_/D 4.595 ns``, behind
  ``eco_rotate_712`` with 132 fF, and 51 capacitance misses (``u_cfg_reset_sync.u_sync.q`` 274 fF). The repairs had
  met every limit on placement estimates of the new nets, which the routed nets do not follow.
- Clock pin slew 365 ps at tt on 125 new cfg register pins, and shift port skew 1.248 ns at ss (limit 1.2 ns).
- 73 nets over the antenna rule, and loops cut by the timer at five input taps, whose cause was not found.

A later run of the command with ``--only drc,lvs`` on the same database and its GDS passed both: the kit's DRC deck
finds nothing, and every pin and port is on its net.

These are release 1.1's best figures and stand in ``signoff/pending``. Commit 7acb373 names the splice gates' nets
apart from the gates (not run since). The next attempt judges the repairs of the new nets on the extracted parasitics of a first route (as
``flow/split_nets.tcl`` does for release 1.0), and takes the clock of the new cfg registers from more leaves.

Release 1.0 in this run
-----------------------

``signoff run signoff/rutile_mpa.toml --record`` on the build: SIGNOFF PASS, 29 passed (frozen, rebuilt, levels,
faults and record not applicable), setup +0.078 ns at ss, hold +0.068 ns at ff, DRC and LVS clean, and
``runs/signoff.csv`` unchanged. ``make signoff-checks``: floorplan check passed, core tree 3.272 ns and 0.575 ns at
ss, cfg 0.347 ns behind core at the bridge at ss and 0.179 ns at ff, pointer skew 1.482 ns and 0.902 ns at ss,
shift-exception proof, scan shift over 11 chains in 1,001 cycles and the four-state simulation passed.

What failed or went unchecked
-----------------------------

- The rotation ECO's routing: the antenna repair on the global routes places its diodes among kept wires, and the
  detailed router leaves shorts on met1 and met2 around them. The next step is antenna repair of the patch's nets
  before the first detailed route, with the diodes legalized under the same locks as the patch and their
  neighbours' nets routed again, or jumper insertion on the long patch nets, judged on the edit round's placed
  database (``6_rotate_edit_placed.odb``, which the round writes) rather than by a whole ECO run.
- The rotate configuration was judged only on the scratch edit round's database above. Equivalence, the frozen check
  and its goals, gate simulation, power and IR did not run on any ECO database, and neither did the
  project's tree, pointer-skew, scan shift and four-state scripts. They stand in ``signoff/pending``.
- The shift and repair rounds of ``make rotate-eco`` and the hand-off views and lane timing sheet of release 1.1
  were not run.
- Release 1.0 was not rebuilt from an empty build folder in this run (run r12 did that, and its stages' inputs are
  unchanged). Copying a build folder to another checkout path made the stamps of floorplan and placement differ,
  since they hash the results by absolute path, and the stamps were rewritten for the new path with the hashes
  unchanged before the run.

