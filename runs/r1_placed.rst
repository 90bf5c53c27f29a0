Run r1: first placement on the designed floorplan
=================================================

The full-size RTL with ``BIN_ENGINES`` = 1 was taken through synthesis, floorplan and detailed placement by
``make ci`` in a clean clone of commit c95b261 (eight threads, both corners loaded). Timing is the slow
corner with ideal clocks, 5% derates and the specification's uncertainty, after ORFS's placement repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis (SRAMs included)
     - 49,498
   * - cell area, macro area
     - 476,511 um2, 1,901,004 um2
   * - core, die
     - 4582.1 x 1128.8 um, 4602.3 x 1150.6 um
   * - starting utilization
     - 45.97%
   * - core_clk worst slack, total
     - -4.730 ns, -285.0 ns over 7,116 endpoints
   * - cfg_clk worst slack
     - +4.781 ns
   * - rx_clk0..3 worst slack
     - +0.589 to +1.094 ns
   * - placed checks (func and shift SDC, legality)
     - passed
   * - floorplan check, and its rotated-macro fault
     - passed, and rejected the rotated copy
   * - early sign-off on the globally placed database
     - PARTIAL: lock N/A in the clone, constrained, exceptions, sdc and placement passed

An earlier run on the same RTL with the platform's adder map gave 39,233 cells and -7.629 ns in
core_clk, on a ripple of full-adder carries through the multiplier array. With the adder map left out the
count rises by a quarter and the worst core slack improves to -4.730 ns.

Worst path
----------

Every one of the worst core paths lies in one multiply stage of ``weight_mult``, from an operand register
to a product register (operand_i[15] to product_i[50])::

  u_weight_mult.operand_i[15]$_DFF_P_/Q   1.107
  place22540/X (buf_2, fanout 14)          3.867
  _52346_/X (xnor3_1)                      5.279
  ...
  data arrival                            17.000
  required                                12.270
  slack                                   -4.730

The operand bit fans out through four placement buffers (2.8 ns before the first partial product) and the
15 x 10 complex product with its sum then takes about 13 ns in one stage. The fix is in the RTL: split the
product and its sum over two registers, which needs the multiplier-to-pin depth of 4 cycles to be revisited
in the latency budget, where 20 cycles are spare.

Not checked
-----------

Hold, clock trees, scan stitching, routing, congestion and IR drop were not run. The bench does not pass
yet, so the placed design carries no functional result.

.. image:: placed_r1.png
