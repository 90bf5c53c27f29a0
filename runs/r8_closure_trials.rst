Run r8: closure trials at placement, tree and global route
==========================================================

The changes of commit 324c2df were tried in the main build folder, eight threads pinned to eight cores, on the way
to that commit: synthesis, floorplan and placement with the deskew output register and the SRAM pin buffers, the
tree with the lane delay stages and leaf balancing, and global routing. One functional ECO round with the new leaf
balancing was also run on run r6's routed base database and its extracted parasitics. None of these reached
detailed routing, so no figure here is a sign-off figure.

Placement
---------

The outline stays as frozen (die 4569.64 x 1142.40 um); the synthesized netlist fills 45.91% of the core. The SRAM
pin script buffered 230 read-data pins and 361 input pins at the macro faces. The placed timing report (slow corner,
ideal clocks) no longer has the deskew among the worst paths::

  core_clk endpoints 13123  setup worst 0.297 ns  tns 0.000 ns  hold worst 0.166 ns
  Startpoint: u_null_ctrl.step_i[70]$_DFFE_PP_   Endpoint: u_null_ctrl.weight_i[15]$_SDFFE_PN0P_   0.297 slack

Electrical repair margins
-------------------------

.. list-table::
   :header-rows: 1

   * - repair margins (slew, capacitance)
     - placement repair
     - global route, first pass
   * - 0, 0 (run r6)
     - 89 slew and 297 capacitance misses, 70 cells resized, 993 buffers
     - no overflow after 24 of 30 extra rounds
   * - 50%, 20%
     - 4,073 and 292 misses, 3,622 resized, 1,948 buffers
     - 79 overflows after 30 rounds (met1 0.45)
   * - 20%, 10%
     - 481 resized, 1,248 buffers
     - 71 overflows after 30 rounds (met1 0.45)
   * - 20%, 10%, met1 adjustment 0.4, 60 rounds
     - as above
     - no overflow, 21.73% of the resources used

The overflows sat at the north-edge beam pins (x 3,400 to 3,500 um, y 900 to 1,125 um, 31 of 47 reported
regions of the 71-overflow run) and along the top of the east SRAMs (x 2,900 to 3,300 um, y 500 to 600 um). The same box at the beam pins
held 12,832 um2 of cells against 12,388 in run r6, with 25 hold buffers against 2, which the padded north-edge
leaves bring to the beam inputs. Sample from the congestion report::

  violation type: Horizontal congestion
    comment: capacity:13 usage:15 overflow:2
    bbox = (3491.4000, 1097.1000) - (3498.3000, 1104.0000) on Layer -

With no overflow, the repair after the first global route stopped::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'sram_input_buffer_9/A' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net net13353

The SRAM pin buffers were then made ordinary cells (commit 324c2df); that version was not tried here.

Tree
----

.. list-table::
   :header-rows: 1

   * - figure, slow corner, placement estimates
     - run r6's flow
     - this trial
   * - core trees balanced to a middle, latest pin
     - 3.719, 3.817 ns
     - 3.679, 3.709 ns
   * - core leaves, earliest to latest after leaf balancing
     - not done
     - 3.180 to 3.709 ns before, 3.325 to 3.709 ns after (24 stages)
   * - lane trees, middle (with the two delay stages at each pin)
     - 1.525 to 1.736 ns (without them)
     - 1.890 to 1.920 ns

On run r6's routed tree the extracted parasitics put the core arrivals 0.26 ns further apart than the estimates of
its tree stage did (0.855 against 0.591 ns), and the spread is inside single taps: the leaves of
``clock_core_tap_6_north_east`` ran from 3.011 to 3.525 ns at ss, early in the north and late by the SRAM tops.
The gated ``weight_mult`` trees stand latest (3.44 to 3.68 ns).

ECO trial on run r6's database
------------------------------

The functional round with leaf balancing on the extracted parasitics of run r6's base database (three threads)::

  func before: worst setup -0.240 ns, worst hold -0.023 ns
  core_clk leaves, pass 0: 2.815 to 3.714 ns ... pass 3: 3.100 to 3.714 ns
  func: 119 leaf padding stages on the core tree
  func after the edits (new nets estimated or without parasitics): worst setup 0.071 ns, worst hold 0.051 ns
  func: 272 cells added, 528 resized; 1925 nets routed again

A clkbuf_4 stage took only about 0.09 ns a pass, so the balancing now runs up to eight passes and puts two stages on
a leaf that is far out. The detailed route of the round was stopped at 90% (634 violations left) to free the
cores, so the routed result was not seen.

Not checked
-----------

Detailed routing, extraction and every sign-off check of commit 324c2df. Run r9 (``make signoff`` of that commit from
a clean checkout) routed globally with no overflow (21.52% of the resources), and the antenna repair inserted 2,447
diodes in its first round. Once the repair had finished, the next step, the new electrical repair in
``flow/antennas.tcl``, stopped:

  [INFO GRT-0015] Inserted 18 diodes.
  [ERROR EST-0104] inconsistent parasitics state

So the flow of 324c2df does not reach detailed routing. No layout picture was made, since no stage past global route finished.
