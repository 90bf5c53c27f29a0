Run r2: placement after the multiplier fix
==========================================

Commit 195adeb, taken through synthesis, floorplan and detailed placement by ``make place`` (eight threads, both
corners). The working tree also carried the run-time SRAM LEF copies with antenna gate areas and the conb_1
padding before detailed placement, neither of which changes the placed timing. After placement, the clock tree
of the stock flow and global routing (without repair) were run on the result to judge routability.

Cause and fix
-------------

In run r1 the worst core paths lay in one multiply stage of ``weight_mult``. The stage now reduces the radix-4 Booth
rows of each complex product to two registered rows, and the next stage adds them, rounds and saturates, so the
multiplier-to-pin depth stays at four edges. ``null_ctrl`` registers each signed bin power ahead of its difference
accumulator. With the long stage gone, synthesis also built the other adders (``hybrid_net``, ``bin_power``,
``bin_engine``) as fast adders, and those paths closed without an RTL change of their own.

.. list-table::
   :header-rows: 1

   * - figure
     - r1
     - r2
   * - cells after synthesis
     - 49,498
     - 43,057
   * - core, at 46% starting utilization
     - 4582.1 x 1128.8 um
     - 4549.4 x 1120.6 um
   * - core_clk worst slack, placed, slow corner
     - -4.730 ns
     - +0.530 ns
   * - cfg_clk, rx_clk0..3 worst slack
     - +4.781, +0.589 ns
     - +4.802, +2.214 ns
   * - worst hold, fast corner, ideal clocks
     - not timed
     - +0.116 ns

The worst core path now runs from ``u_null_ctrl.step_i`` to ``u_null_ctrl.weight_i`` (the saturating update), and
the tightest bounded paths are the lane buffer words into ``head`` (1.29 ns inside the 6 ns bound).

Global routing
--------------

The stock tree and global routing without repair were run on this placement to judge the floorplan before the
designed trees exist. Global routing did not converge: after 30 rounds of overflow removal it dropped the clock
trees' non-default rules and started again, and the run was stopped. The overflow report after five rounds
showed 1,236 overflowed track crossings, 1,038 of them in cells of zero capacity, almost all vertical and almost
all inside the 20 um gaps between the window SRAMs::

  ('Vertical', x 2000-2250, y 400-600)   215
  ('Vertical', x 2000-2250, y 200-400)   203
  ('Vertical', x 1250-1500, y 400-600)   199

The nets there are the port-1 read data, clocks and address bits of the windows. In their orientations (MX and
R180) port 1's read data and two of its address bits face south, while the wrapper's read register sits north
beside the port-0 logic, so about 35 nets of each window climb the gaps. The next run widens the gaps to 60 um and
puts soft keep-outs over the gaps and the stack channels, so that the placer leaves them to the router.

Not checked
-----------

Clock trees were the stock flow's, and scan chains were not stitched. No detailed routing was run.

.. image:: placed_r2.png
