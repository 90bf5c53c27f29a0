Run r17: release 1.2, power recovery on release 1.1's database
===============================================================

Run r17 is ``make power-eco`` of commit COMMIT_ECO on the build folder of run r16, whose release 1.0 and 1.1 stages
the content stamps kept, then ``make power-signoff`` (the sign-off command with ``--record`` on
``signoff/rutile_mpa_power.toml`` and ``make power-signoff-checks``), ``make power-image``, ``make handoff
RELEASE=1.2`` and ``make lane-timing RELEASE=1.2`` on the result. The ECO ran at eight threads pinned to eight
cores. Two earlier starts of the edit stage were stopped and are described below.

VERDICT_PARAGRAPH

Measurement
-----------

``make power-measure`` runs the sign-off command's parasitics and power checks on release 1.1's final database
(120.592 mW, the figure of runs r15 and r16) and totals ``power/instances.tsv`` by cell class and by unit with
``scripts/power_breakdown.py``. The SRAMs' stated power (28.0 mW) is outside the instance table. A register or
SRAM takes the unit of its name, and every other cell the unit of the registers that it feeds.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - class
     - cells
     - internal, mW
     - switching, mW
     - total, mW
   * - SRAM macros (Liberty part)
     - 8
     - 28.753
     - 0.009
     - 28.871
   * - flops
     - 8,300
     - 20.421
     - 3.201
     - 23.622
   * - clock tree buffers and clock gates
     - 1,508
     - 10.035
     - 10.611
     - 20.646
   * - logic
     - 32,757
     - 4.966
     - 6.188
     - 11.154
   * - repair buffers (placement, wire and port buffers)
     - 6,801
     - 1.337
     - 6.084
     - 7.421
   * - hold delay cells, functional paths (port delay cells included)
     - 827
     - 0.369
     - 0.383
     - 0.752
   * - SRAM pin buffers
     - 647
     - 0.039
     - 0.064
     - 0.103
   * - hold delay cells, scan branches
     - 184
     - 0.018
     - 0.005
     - 0.023

The sign-off groups are clock 20.610 mW, sequential 23.622 mW, combinational 19.489 mW and macro 56.871 mW. By
unit the clock trees take 20.7 mW, the window SRAMs 18.9 mW, the weight multipliers 12.4 mW and the bin engine
8.7 mW. The 20 largest instances are the eight SRAMs and twelve core tree buffers (0.10 to 0.16 mW each, led by
``clock_core_trunk_3_5``). Outside the SRAMs and trees the largest are repair buffers on wide nets of the weight
multipliers and the window select (``place11085`` buf_12 at 44.5 uW, ``wire16418`` buf_16 at 42.5 uW,
``place13139`` buf_12 at 40.8 uW), most of it the switching of the nets that they drive.

Only the logic (11.2 mW), the repair buffers (7.4 mW), the hold delay cells (0.8 mW) and the size of the flops are
open to the ECO. The trees are frozen, the SRAMs' power does not move with the layout, and most of the flops'
power is the internal power of their clock pins. A 5% cut is 6.1 mW, 9.6% of the block's 63.7 mW outside the
SRAMs and a third of what the levers reach.

Levers
------

Each lever was first judged on a copy of release 1.1's final database in an OpenROAD session at ss and ff with
the sign-off parasitics, and its power estimated at tt with the sign-off command's activity annotation and the
tt parasitics (the session reproduces the sign-off command's 92.590 mW of instance power to the microwatt).

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - lever
     - result
     - estimate
   * - every logic cell and buffer outside the trees at its smallest size, timing ignored (a bound)
     - 11,099 cells, flops included
     - -1.48 mW
   * - 1: sizing down, setup floor 0.5 ns at ss, hold 0.1 ns at ff, slews within 0.8 ns
     - 2,834 of the 3,000 largest cells tried, 1,876 sized down
     - -0.63 mW
   * - 2: hold delay cells at the shortest delay that keeps hold
     - 456 of 458 shortened; shift-mode hold at ff fell to +0.042 ns (goal +0.060)
     - -0.04 mW, rejected
   * - 3: removal of repair buffers at the same floor
     - 120 of the 300 largest removed
     - -0.24 mW internal; switching not judged
   * - scan-branch gating with ``scan_en``
     - the 184 hold cells on scan branches draw 0.023 mW
     - not tried

The buffer removal trial's switching estimate (-0.90 mW) is not usable, because a removed buffer's output net
loses its extracted wire in the estimate, and only its internal power (-0.24 mW) was counted. It was not built:
all levers together, at their bounds, reach about -2.7 mW (sizing -1.48 mW, every repair buffer's internal power
-1.34 mW, hold cells -0.04 mW), which leaves at least 117.9 mW against the goal of 114.5 mW. Only the clock trees
(10.0 mW of internal power in their buffers) hold enough, and the release keeps them.

EDIT_SECTION

ROUNDS_SECTION

RESULT_SECTION

Not run or not checked
----------------------

UNCHECKED_SECTION
