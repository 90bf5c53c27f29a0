Rutile-MPA integration notes
============================

Rutile-MPA is hardened as one flat sky130hd block, ``rutile_mpa``, of 4,569.64 x 1,142.40 um. Four instances
sit in the processor ASIC, one for each amplifier bank, with the long edges facing the neighbouring blocks. Its
signals route on met1 to met4, and its supply pins are met5 straps across its whole length. The function is
given in the *Rutile-MPA specification* and the ports and registers in the *Rutile-MPA interface* document.
The timing that the lane sender must meet is given in the *Rutile-MPA lane timing* sheet.

Release 1.3 is the design to integrate. It has release 1.1's function with two faults of the lane deskew mended,
and is laid out afresh by the flow with release 1.0's pins, outline and macro places. It was signed off (SIGNOFF
PASS) in run r25, the ``make signoff`` of a clean checkout whose flow ran at commit 30838f2. The figures below come
from that run's routed, filled and ECO-repaired database and the parasitics that the sign-off command extracted
from it, unless they name an earlier release. Figures that rest on the SRAMs' typical-only views or on their
stated power are estimates and are marked as such.

Release 1.0 was signed off in run r12 (commit 2a1fe41). Release 1.1 adds bin index rotation in hardware as a
functional ECO on that database, keeping the ports, the pins and their order, and the outline, and was signed off
in run r15. Release 1.2 is a power recovery on release 1.1's database with the same function, ports, pins, outline
and clock trees. It is not signed off, since its power goal is missed (run r19). Releases 1.0 to 1.2 are built by
``make signoff`` at commit 6bb2545, and this tree builds release 1.3.


Pins
----

Every signal pin lies on the die edge. The positions are read from the database, in um from the lower left
corner of the die. The pins on the north and south edges are 0.14 x 0.48 um on met2, and those on the west
and east edges 0.80 x 0.30 um on met3.

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 10 30

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span (um)
   * - north
     - met2
     - ``beam_data[191:0]``, ``beam_valid``
     - 193
     - x = 3,489.79 to 3,666.43
   * - north
     - met2
     - ``core_clk``, ``core_rst_n``
     - 2
     - x = 2,289.19 and 2,314.03
   * - south
     - met2
     - ``dac_data[191:0]``, ``dac_valid``
     - 193
     - x = 3,489.79 to 3,666.43
   * - south
     - met2
     - ``scan_en``, ``test_mode``, ``scan_in[10:0]``, ``scan_out[10:0]``
     - 24
     - x = 3,089.59 to 3,110.75
   * - west
     - met3
     - ``lane0_data`` to ``lane3_data``, ``rx_clk0`` to ``rx_clk3``, ``rx_rst0_n`` to ``rx_rst3_n``
     - 136
     - y = 674.90 to 1,137.30, lane 0 at the top
   * - east
     - met3
     - AXI4-Lite, ``irq``
     - 115
     - y = 1.70 to 907.46
   * - east
     - met3
     - ``cfg_clk``, ``cfg_rst_n``
     - 2
     - y = 579.70 and 581.06
   * - across
     - met5
     - ``VDD``, ``VSS``
     - 41 each
     - straps from x = 10.12 to 4,559.52

Release 1.3 places its pins from release 1.0's pin placement (``flow/pins_release_1_0.tcl``), so every pin stands
where it stands in releases 1.0 to 1.2. The order of the lane pins is listed in the lane timing sheet. The beam and
DAC buses lie above and below the datapath column, and the bits within a bus are ordered by the placer, not by
index. Every input is timed as driven by a ``sky130_fd_sc_hd__buf_4``, and every output as loaded with 15 fF.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Period
     - Source
     - Mean arrival at the registers, ss / tt / ff (ns)
   * - ``core_clk``
     - 13.02 ns
     - payload generator
     - 3.120 / 1.793 / 1.206
   * - ``cfg_clk``
     - 26.04 ns
     - payload generator
     - 3.277 / 1.882 / 1.277
   * - ``rx_clk0`` to ``rx_clk3``
     - 52.08 ns
     - lane CDR
     - 1.715 to 1.819 / 0.986 to 1.045 / 0.669 to 0.704

The arrivals are the sign-off command's means over the port registers of each clock, counted from the clock pins. The beam, DAC and AXI budgets count from
the mean arrival of their clock at the block's registers, not from the clock pin, so the chip must add these
arrivals when it budgets those ports against the clock at the pin.

core_clk and cfg_clk must come from one generator, with cfg_clk at half the rate and every cfg_clk rising edge
on a core_clk rising edge. The block times the paths between the two domains as synchronous paths, with no
synchronizer. Its cfg tree is padded so that it reaches the ``cfg_bridge`` registers close to the core tree,
and the project's tree script measures the cfg tree there 0.147 ns (ss), 0.120 ns (tt) and 0.095 ns (ff)
later than the core tree. The block relies on that match and on the two clocks being edge-aligned at its pins.

The skew between the two clock pins that the block tolerates follows from the worst slack of the paths between
the domains. A cfg_clk edge that arrives late at its pin takes slack from the setup of cfg-to-core paths and from
the hold of core-to-cfg paths, and an early one from the other two. The slacks below are those of the functional
constraints on the sign-off parasitics, with their uncertainty and 5% derates, and without the driving cells on
the clock pins. They are written by ``make handoff``.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Corner
     - cfg to core setup (ns)
     - cfg to core hold (ns)
     - core to cfg setup (ns)
     - core to cfg hold (ns)
     - cfg_clk late by at most (ns)
     - cfg_clk early by at most (ns)
   * - ss
     - 2.168
     - 0.821
     - 6.659
     - 0.812
     - 0.812
     - 0.821
   * - tt
     - 7.270
     - 0.352
     - 9.374
     - 0.331
     - 0.331
     - 0.352
   * - ff
     - 9.316
     - 0.217
     - 10.482
     - 0.127
     - 0.127
     - 0.217

At its pins, cfg_clk must therefore arrive no more than 0.127 ns after and no more than 0.217 ns before
core_clk at the fast corner, which binds. The chip's two clock routes from the generator must be matched to
that, on the chip's own derates, at ss and ff. The limits count the same edges at the two pins. The hold
margin of 0.127 ns (0.1266 ns) is held by ``u_cfg_regs.load_pending``, the weight load request of the
configuration registers, which the core's load acknowledge clears.

The rx clocks are asynchronous to the core and to each other, and need no match. Each lane's data is timed
against its own clock pin, as the lane timing sheet gives it.


Resets
------

Each domain has its own active-low reset. A reset reaches only a reset synchronizer beside its pin, whose two flops
of the reset's own clock pass both assertion and release, so a reset acts two to three edges of that clock after
its pin falls, and only while the clock runs. The outputs (``irq``, ``dac_valid``, the AXI valids and readies) are
undefined until the clocks run with the reset held. Every reset must be held low for at least four rx periods,
208.32 ns (16 core cycles, 8 cfg cycles), with every clock running, because the core and lane resets also clear the
far side of each lane buffer through synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Port
     - Clock
     - Clears
   * - ``core_rst_n``
     - core_clk
     - the core state, both sides of every lane buffer, ``dac_valid``. AXI accesses to core registers and
       memories complete with SLVERR meanwhile.
   * - ``cfg_rst_n``
     - cfg_clk
     - the configuration registers, so the nulling loop stops. The AXI port gives no ready and no response
       meanwhile.
   * - ``rx_rst0_n`` to ``rx_rst3_n``
     - rx_clkN
     - that lane's write side, and through a synchronizer its read side. The lane realigns on its next marker.

The resets can be applied alone or together, in any order, so one source can drive all six at power-up. The
specification gives the full list of what each reset clears and keeps. A lane whose clock stops while the core
is in reset must be given its own reset once its clock runs again, before it is enabled. A lane whose clock does
not run during a core reset, at power-up too, must be disabled, and given its own reset with its clock running
before it is enabled. Until that reset, while it is enabled, it can set its slip and marker error bits and break
the alignment.


Scan
----

The block has full scan in 11 chains, each inside one clock domain, so no lockup latch is needed. In shift mode
the chip drives all six clock ports from one 25 MHz scan clock (40 ns), and holds ``scan_en`` and ``test_mode``
at 1. ``test_mode`` bypasses the reset synchronizers, so the resets act directly from their pins in this mode,
and ``scan_en`` opens every clock gate. Both must be 0 in functional mode. The chain lengths are those of release
1.3's database (run r25), as the floorplan check and the scan shift simulation read them; its chains are stitched
afresh by its own placement.

.. list-table::
   :header-rows: 1
   :widths: 20 30 20

   * - Chain k
     - Domain
     - Flip-flops
   * - 0
     - cfg_clk
     - 449
   * - 1 to 6
     - core_clk
     - 939 or 940
   * - 7 to 10
     - rx_clk0 to rx_clk3
     - 554 each

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The shift constraints give ``scan_in`` and ``scan_out``
10 ns each way against the mean arrival of the scan clock at the registers, and hold ``scan_en`` and
``test_mode`` static at 1. At the slow corner, shift setup has 13.474 ns of slack and the scan port registers stand within 1.076 ns
of each other. Shift hold has 0.357, 0.144 and 0.053 ns at ss, tt and ff (sign-off, run r25). Unloading a chain
takes as many shift cycles as it has flip-flops, 940 for the longest. The crossings between domains
become paths of the scan clock in this mode, and a capture through them must be treated as unknown by the
pattern generator.

In release 1.0 chain 0 holds 376 flip-flops and chains 1 to 6 hold 936 or 937. Release 1.1 adds 73 flip-flops to
chain 0, which then has 449, and 15 to chain 5, which then has 951, so unloading the longest chain takes 951 shift
cycles in releases 1.1 and 1.2.


Power
-----

``VDD`` and ``VSS`` are 41 met5 straps each, 1.60 um wide, running east to west across the block at a pitch of
27.20 um (VDD centres from y = 38.08 um, VSS from y = 24.48 um). They feed met4 straps over the standard cells
and between the macros, and the supply pins of every SRAM. The chip grid must continue the straps at the same
pitch and offset at the west and east edges.

The sign-off command's static IR analysis feeds each rail over the whole length of its 41 met5 pins as ideal
sources. On that feed the drop from the pins to the cells is 0.687 mV (0.038%) on VSS and 0.675 mV on VDD, at
119.86 mW in the workload run at tt, of which 28.9 mW is the eight SRAMs' share in the sign-off command's power
table (their stated power), so the figure is an estimate. Met5 is the kit's top metal, so the chip can reach the
straps only at their ends. Fed from both ends, a strap carries about 1.6 mA (66.6 mA a rail at 119.86 mW and
1.80 V, spread over 41 straps) through 81 ohm (2,843 squares at 0.0285 ohm), and its middle drops by I R / 8 =
16.4 mV, about 1.0% of the 1.60 V slow-corner supply. This estimate is derived by hand and was not run through
the IR analysis.

The chip's power budget should carry 119.9 mW a block, release 1.3's figure. Releases 1.0 and 1.1 drew 120.3 and
120.6 mW in the same workload run, and release 1.2, a power recovery on release 1.1's database that is not signed
off, 120.10 mW.

The IR-drop limit of 3% per rail is shared between the levels, since their drops add. The block takes 1.5% per
rail, which covers its measured drop and the end-fed strap estimate with margin. The chip grid must bring each
rail to both ends of every strap within the other 1.5%.


SRAMs
-----

The eight SRAMs (``sky130_sram_2kbyte_1rw1r_32x512_8`` for the four windows, ``sky130_sram_1kbyte_1rw1r_32x256_8``
for the bin and log memories) have only a typical Liberty view. Every SRAM path is timed on that view at every
corner, with its cell delays derated by 10% early and late, so the setup and hold figures of SRAM paths are
estimates. The SRAMs' share of the power and the IR figures is their stated power and is an estimate too. The
port paths of the block start and end at registers beside the pins, so the timing models' port arcs do not pass
an SRAM. That was taken from the design and not checked on the models.


Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/`` from the final database, its GDS and the sign-off
parasitics, and then reads each back. The paths default to the project's own build and can be named on the
command line (``RELEASE_ODB``, ``RELEASE_GDS``, ``RELEASE_SPEF``). No view is committed. The views of run r25
were built and read back from its database, GDS and sign-off parasitics.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - View
     - Files
     - Made by
     - Read back by
   * - GDS
     - ``gds/rutile_mpa.gds``
     - copy of the flow's final GDS, whose pins are also drawn on the metal datatypes
     - KLayout: one top cell ``rutile_mpa``, the die's extent, a label for each of the 667 ports
   * - LEF abstract
     - ``lef/rutile_mpa.lef``
     - OpenROAD ``write_abstract_lef -bloat_occupied_layers``
     - OpenROAD with the kit's technology LEF: class BLOCK, the die's size, every port with its direction
       and a shape
   * - Liberty
     - ``lib/rutile_mpa_ss_100C_1v60.lib``, ``_tt_025C_1v80``, ``_ff_n40C_1v95``
     - OpenROAD ``write_timing_model``, one corner per session, functional constraints without
       ``set_driving_cell``, propagated clocks, the corner's sign-off parasitics
     - OpenSTA: one cell ``rutile_mpa`` with every signal port and its direction, and the supply pins
   * - Netlist
     - ``netlist/rutile_mpa.v``, ``netlist/rutile_mpa_pg.v``
     - OpenROAD ``write_verilog``, without supplies and with ``-include_pwr_gnd``
     - OpenSTA, linked with the kit's cells and SRAM views: every port and the 8 SRAMs
   * - SPEF
     - ``spef/rutile_mpa_ss_100C_1v60.spef``, ``_tt_025C_1v80``, ``_ff_n40C_1v95``
     - copies of the sign-off command's extraction
     - OpenSTA ``read_spef`` on the netlist: every driver that has a load is annotated
   * - SDC
     - ``sdc/rutile_mpa_func.sdc``, ``sdc/rutile_mpa_shift.sdc``
     - OpenSTA ``write_sdc`` from the project's constraints of each mode, read onto the final database with
       propagated clocks and the ss parasitics
     - OpenSTA ``read_sdc`` on the netlist and the ss SPEF

Any error or warning fails a read-back. The netlist without supplies leaves out the fill and tap cells, which
have no Liberty view. The netlist with supplies keeps every cell, as LVS needs, and its fill and tap cells are
read as black boxes, the only warnings allowed. It was not run through LVS here. The 3,661 drivers without parasitics in each SPEF drive nothing (unused
outputs of flops, tie cells and clock load cells, SRAM read data that is not used, and unread inputs).
``make handoff-fault`` shows the read-back failing on a slow model from which the ``rx_rst2_n`` pin was removed.

Some properties of the views matter at the top level:

* The timing models are written without driving cells, because ``write_timing_model`` would count the clock
  pin's driver into every arc. Their arcs include the block's own clock insertion. They were written with the
  constraints' 5% derates and clock uncertainties loaded, and how far the arcs carry these was not checked.
* ``write_timing_model`` gives ``VDD`` and ``VSS`` plain input pins without timing in place of supply pins.
* The project's constraints set their beam, DAC, AXI and scan budgets against the register nearest the mean
  clock arrival. In the written SDC that register is resolved once, at ss, to a fixed ``-reference_pin``, so
  the SDC view needs no other file. The sign-off command resolves it at each corner.
* The SDC views keep the port environment (``set_driving_cell``, ``set_load``).


Bin index schedule
------------------

With one bin engine each pair measures only four port and beam pairs, so the bin indices are rotated to reach all
seven leakage patterns (port XOR beam) that the hybrid network produces. At step u, lane l tracks beam
l XOR (((u + 2l) mod 7) + 1), so the four lanes always track four different patterns and each lane sees each of its
seven other beams once in seven steps.

Since release 1.1 the block rotates the indices itself. Software writes the bin of each beam's channel to
``BEAM_BIN[0]`` to ``BEAM_BIN[7]`` once, sets ``ROTATE.rotate`` and then sets ``CTRL.run``, and writes nothing
more for the rotation. The block advances the step at every update that it makes (the update-done bit) and uses
the new step from the next pair, so the first two pairs use step 0, as under the software schedule. ``STATUS[10:8]``
shows the step that the next pair will use. An abandoned pair, or an update that a weight load drops, does not
advance the step, and clearing ``run`` or ``rotate`` returns it to 0. ``ROTATE`` is a word of its own, so weight
loads and lane enables written to ``CTRL`` as before leave the rotation running. ``BIN_INDEX[l][0]`` is not used
while ``rotate`` is 1, and keeps its value for a return to ``rotate`` = 0.

With ``rotate`` at 0 the software schedule of release 1.0 still works. Software writes the four
``BIN_INDEX[l][0]`` for step 0 before it sets ``CTRL.run``, and for step u after update u (the update-done bit).
The block samples the indices at the next sample point, which leaves about 59 us for the four writes, and a late
write only delays the rotation by one pair.

In the reference model with the reset loop settings and 40 seeds, the leakage over all 56 port and beam pairs fell
by 4.00 dB on average over 21 updates and in every seed (by at least 1.11 dB), against a 1.60 dB mean fall and a
rise of up to 1.32 dB with fixed bins, while the wanted beams moved by at most 0.048 dB. After ten updates the mean
fall is 1.65 dB and two seeds still end up to 0.72 dB above their start, so the full benefit needs about 16 updates
or more. The block's rotation takes the same steps in the same pairs as a software rotation whose writes are all
in time, so the figures apply to both. The schedule and its figures are in the specification's bin index schedule
section.


Limitations
-----------

Releases 1.0, 1.1 and 1.3 are signed off, and none of the weaknesses below is a sign-off item for them. Release
1.2 is not signed off, and its miss is listed first under its heading. The weaknesses of releases 1.0 and 1.1 that
lie in the RTL or the flow hold for release 1.3 too unless *Release 1.3* says otherwise.

Function
~~~~~~~~

* Two mutants survive, and both are equivalent at the ports under the rules of the *Rutile-MPA interface* and the
  *Rutile-MPA specification*. One holds the synchronized reset at 1 in ``axi_arready`` of ``axi_slave``, so the
  read ready falls at the third cfg edge after ``cfg_rst_n`` falls rather than the second. The design's own ready
  falls at the third edge when its reset synchronizer takes three edges, the interface requires ready low only by
  the fourth, and a master that is reset with the port offers no transfer in that cycle. The other drops the reset
  of ``acc_valid`` in the bin engine. It differs only in the first cycle of a core reset, while ``bin_power`` is
  held in reset by the same signal, and it then changes only the capture register of one lane in ``bin_power``,
  which is written again before any later read, and what the data pins of the bin memories carry while no write is
  made. From the RTL, only a core reset of a single cycle inside the block would show it, and the minimum length
  at the port is 16 core cycles. Runs of this mutant from random register contents (``+verilator+rand+reset+2``,
  runs ``resets`` and ``workload``, seeds 1 to 3) passed as well, and the sign-off command's proof stopped at its
  frame limit. The third survivor of commit 324c2df, which kept lane 0's write side enabled while the lane was
  disabled, is caught since commit e253b6b by the ``lanefail`` run, which enables lane 0 just after its marker was
  taken at the pins.

* With one bin engine and ``rotate`` at 0, each pair tracks 4 of the 56 port and beam pairs, so leakage at every
  pair falls only if software rotates the bin indices as the specification's *Bin index schedule* gives. In the
  model the rotation lowers the leakage over all 56 pairs by 4.0 dB on average over 21 updates and in every one of
  40 seeds, but after ten updates two seeds still end up to 0.72 dB above their start. With fixed bins it rose by
  up to 1.4 dB over ten updates.

* The deskew hold limit was raised from 7 to 8 words after the bench found the lanes aligning with no core cycle
  to spare (late lane on the slower pointer crossing, the others on the faster one). The bench ``deskew_margin``
  gives 3 core cycles with 8 words in run r12 (0 with the former 7-word limit), against at least 1.

* A lane whose recovered clock stops during a core reset needs its own rx reset when the clock returns, as given
  under Resets.

Timing and layout
~~~~~~~~~~~~~~~~~

* In run r6 the lane deskew control met setup at ss by 0.031 ns only after two ECO rounds. Commit 324c2df gives
  the hop to the window stores a register of its own. In run r10 the deskew control was still spread along the
  north band (-0.196 ns from ``lane_active`` to ``frame_tick`` before the ECO), and in runs r11 and r12 it met
  setup while the null controller missed by 0.078 ns before the ECO. No routed base has met setup at ss without an
  ECO round, and no region keeps the deskew control beside the lane buffers. Release 1.0's setup margin at ss is
  0.078 ns (run r12).

* In run r6 each ECO round's routed result came out about 0.28 ns of setup short of its own estimate, since the
  nets that a round changes are judged on estimates from their pins. Commit 324c2df drops the fitted 0.3 ns margin
  and repeats the repairs on fresh parasitics instead. In run r12 the functional round's routed result came within
  0.003 ns of its estimate and the first repeat found nothing to repair.

* The tree step judges the clock on placement estimates, which give clock wires less resistance than the router's
  layers. They showed neither the 1.6 ns slew of run r10's shared gate feed nor the 0.30 ns at a leaf pin 430 um
  from its buffer. The ECO's leaf balancing reads the extracted parasitics, and it is capped at 200 stages since
  it added 1,527 in run r10.

* Release 1.1's core tree at ss is 3.369 ns with 0.672 ns of skew (runs r15 and r16), against 3.272 ns and 0.575
  ns in release 1.0 (run r12), within the 3.5 ns and 0.7 ns limits. The new registers load five cfg and two core
  leaves with up to 16 sinks each. Release 1.3's own tree is 3.226 ns with 0.553 ns of skew (run r25).

* The SRAM pin buffers are not dont_touch, so timing repair may resize or remove them.

* The last antenna round of the global-route hook follows the electrical repair, so the diodes that it adds (19 on
  one net in run r11) are repaired only by the functional ECO round.

* ``repair_design`` judges a net that it would buffer on placement estimates, so a routed net far longer than its
  Steiner tree stays over the slew limit. ``flow/split_nets.tcl`` then places a buffer halfway along the straight
  line from the driver to the far loads, not along the routed path. It has split one net (run r11's ``net14362``,
  in the trial round and in run r12) and has not been exercised on others.

* In run r14 the antenna round's routes took one patch net from 18.5 to 29.5 fF and over the slew limit, with no
  repair after it. Repair rounds now keep patch nets within the flow's slew margin (0.8 ns) on extracted
  parasitics by sizing their drivers up one step a round, and closing rounds follow the antenna round until fresh
  parasitics show nothing to repair (three in run r15). The margin is chased net by net: 20 drivers were sized up
  in run r15, and a driver already at its largest size is only reported. The antenna round itself did not converge
  in five repairs in run r15 (five violations left, repaired by the first closing round), and why each detailed
  route makes new antenna violations was not traced.

* Release 1.1's ECO adds 4 to 20 fF beside three long release 1.0 nets that stood within 0.05 ns of the slew
  limit, and routes them again at twice the width. The router left such nets open when it found their wide wires
  in place, so every detailed route of the ECO routes them afresh. Their cells are held, so no buffer was tried.
  The global router is run with their rule taken off, since with it on it stopped once on GRT-0183 (a heap
  underflow on one of them) after its extra iterations had taken the rule off another. The detailed router routes
  them at the rule's width inside guides made for one width.

Release 1.3
~~~~~~~~~~~

* Release 1.3's routed base misses setup at ss by 0.043 ns on the sign-off parasitics (run r25), and its ECO
  rounds bring it to +0.126 ns, as for release 1.0.

* The tree step's clock repair judges leaf nets on placement estimates. Run r24's routed layout had one leaf with
  a register on either side of the upper bin memory at 207.61 ps of clock pin slew at tt; the repair now runs
  until a pass finds nothing and no longer counts the tree builder's dummy loads as stages, and in run r25 no
  register clock pin stood more than 150 um from its leaf driver after the tree step and the worst pin was at
  130.15 ps. Which of the two faults had left run r24's leaf was not traced.

* The ECO rounds' port splits, halfway along the route for an output port and beside its pin for an input port
  (``flow/split_nets.tcl``), took no part in run r25, so neither has served a signed-off database. The input
  port's buffer was tried only in a scratch session, on run r24's database.

* Releases 1.0 to 1.2 carry both deskew faults that release 1.3 mends: an alignment that a change of the lane set
  completes on held markers gave 67.1 to 68.7 core cycles of update latency in the run ``held_markers`` (71.1 to
  72.4 with ``BIN_ENGINES`` = 3), against the limit of 64, and a disabled lane whose clock stopped through a core
  reset can set its slip bit and ``irq``. Their sign-off stands, since no bench run of theirs reaches either case.

* After the mend, a change of the lane set while the remaining lanes hold their markers costs a block of 512
  samples before they align, since those markers are dropped at the fill limit. The specification's update latency
  allows up to 3 more cycles when a change of the lane set completes an alignment while the latest lane holds
  exactly two words. That figure is derived from the RTL, and no bench run was seen to reach the case.

* The bench runs with one engine only, since it cannot override parameters. The mend was run with ``BIN_ENGINES``
  = 3 once, outside the bench (``held_markers``: 47.07 to 48.42 cycles, run r23's record).

* ``held_markers`` shows the fault only when its ``CTRL`` write lands 33 to 40 core cycles after the last held
  marker was launched, and it writes at 35 to 36.4, so about 3 cycles of margin stand on each side. It does not
  check that release 1.1's lanes really align on the held markers, so a change of the pointer crossing's depth
  could let it pass on a faulty design. ``stopped_lane`` hits the fault in about 4% of its 128 trials, so a seed
  other than the bench's could miss it (about 0.5% of seeds, estimated from seeds 1 to 20).

* Release 1.3 is a new layout, so the sign-off command has no ``[frozen]`` table to hold it to release 1.1. Its
  pins come from ``flow/pins_release_1_0.tcl``, which ``make pins-release-1.0`` regenerates, and its outline and
  macro places from the same floorplan scripts. Cell places, trees and wires are new, and its figures differ
  from release 1.1's accordingly.

* The global routing adjustments are 0.3 on met1 and 0.25 on met2 since run r23 (0.4 and 0.35 before), judged at
  global route on release 1.3's placement only.

* Release 1.2's power recovery was not applied to release 1.3, which draws 119.86 mW in the workload run (run
  r25).

Release 1.2
~~~~~~~~~~~

* Release 1.2 misses its power goal (120.10 mW against 114.5 mW in run r19). Every lever outside the clock trees
  reaches about -2.7 mW at its bound, and the trees are kept. Run r17's record gives the measurement by class and
  unit and each lever's gain.

* ``make signoff`` of releases 1.0 to 1.2, at commit 6bb2545, takes about 6 h 40 min on this machine, over its aim
  of about six hours. Run r20 ran it from a clean checkout of commit f560200 in two parts in one build folder (the
  first stopped as release 1.2's last ECO stage began, the second redoing nothing stamped); the time is the sum of
  the parts' steps. It signed off releases 1.0 and 1.1 (SIGNOFF PASS) and ended SIGNOFF OPEN on release 1.2's power
  goal alone, with the figures and databases of runs r16 and r19. The steps that can go beside the chain already do
  (release 1.1's synthesis, the sign-offs of releases 1.0 and 1.1, release 1.2's database checks); the chain of
  flows and ECO stages alone takes about 6 h 11 min at eight threads, since each release is an ECO on the one
  before. Run r22, from a clean checkout of commit 01429de with detailed routing and the ECO stages at 14 threads
  (Flow), ran unbroken for 5 h 33 min with SIGNOFF PASS on releases 1.0 and 1.1 and run r20's databases, and was
  stopped in release 1.2's antenna round; with run r20's times for the rest it comes to about 6 h 44 min, since the
  stages that kept eight threads ran up to 40% slower in its session and the 14 threads saved about 11 min. So no
  unbroken run of all three releases has ended, and one cannot end within a six-hour working window until the chain
  is faster; what remains on the chain beside routing (final reports and GDS, about 12 min) would not close the
  gap.

* Run r18 missed the setup goal (+0.028 ns at ss) on release 1.1's worst path, slowed by the rerouted nets beside
  it, and run r17 missed the register clock pin slew limit by 0.49 ps on one core leaf. The flow routes such a
  leaf at twice the spacing before the antenna round (146.5 ps in run r19), and the setup rounds after the closing
  rounds judge setup against the goal on fresh parasitics and size cells up in place (+0.117 ns in run r19). The
  leaf's slew is not judged again by the flow after the clock leaf step; the sign-off command judges it.

* The setup rounds judge setup and hold in the functional mode only, and shift mode is left to the sign-off
  command. At each move they size one cell on the worst path under +0.100 ns, and judge the other paths through it
  only by the worst setup and hold slacks of the session.

* The edit judges each resize in an OpenROAD session with the slow and fast corners loaded and release 1.1's
  parasitics. In that session ``worst_slack`` read between -3.2 and -6.1 ns after the resizes, while a session
  with the slow corner alone read +0.086 ns on the same database and every path group met. The pin slacks that
  decide each resize were not cross-checked one by one in a single-corner session. ``make check-resized`` judges
  every sized-down cell again on the sign-off parasitics.

* The repair, hold and closing rounds hold every cell of release 1.1, resized ones included, so that none of them
  moves, and the setup rounds change a cell's size only where the new size fits in its place. A sized-down cell whose rerouted net comes out over the slew limit cannot be sized back up, and the wide
  rule of release 1.1 is its only repair (two nets in run r17's shift round).

* The planning passes stop after three. In run r17 the third still excluded the cells of three nets, and the
  edit then routed a candidate set that no pass had judged at global route. After the detailed route none of the
  3,435 rerouted nets was more than twice its length in release 1.1 and 50 um longer, and their total length grew
  by 1.2%.

* After the edit, the cfg tree reached the launching flop of one scan hop (``u_cfg_regs.g_weight_set[4].value_q[8]``
  to ``u_cfg_bridge.request_wdata[3]``) 51 ps earlier at ff than in release 1.1, and the hop's hold fell from
  +0.078 to +0.043 ns. No tree cell was changed, and why the leaf's arrival moved was not traced. The hold rounds
  put delay cells in front of every endpoint under +0.08 ns (seven in run r17).

* Rerouting some 3,000 nets of resized cells adds coupling to the wires that stay. Besides the clock leaf above,
  run r18 read +0.028 ns of setup at ss on release 1.1's worst path (the window select into an engine, +0.079 ns
  in release 1.1), whose cells and pins were unchanged, with each of its later stages a few picoseconds slower.
  The edit judges its resizes on release 1.1's parasitics and does not foresee this, and the repair and closing
  rounds judge setup against zero; only the setup rounds judge it against the goal.

* Release 1.1's repair mode escapes the pin names that it takes from ``report_check_types`` a second time, so a net
  whose name holds bus brackets is never given the wide rule. This was found by reading the script. Release 1.1's
  scripts are kept as they are, and release 1.2's rounds use the same mode.

Flow
~~~~

* Detailed routing and the ECO stages' OpenROAD sessions run at ``ROUTE_CORES`` = 14 threads, and synthesis,
  placement, the trees and global routing at ``NUM_CORES`` = 8. In run r21, release 1.0's detailed routing at 14
  threads, release 1.0's ECO stage at 2, release 1.1's at 10 and release 1.2's at 3 wrote databases and lines equal
  byte for byte to run r20's at eight (GDS files but for their dates), stage by stage, as far as each trial ran
  (``runs/r21_threads.rst``). The count is therefore left out of the stage stamps. The stages kept at eight were
  not tried at another count. Routing at 14 threads on an otherwise idle machine took 22% less time than at eight,
  while the ECO trial at 10 threads beside two others was no faster than at eight, so ``make signoff`` runs what
  goes beside its chain at the lowest priority. In run r22, a whole ``make signoff`` at these counts, detailed
  routing took 56 min 50 s against 62 min 46 s in run r20 and release 1.1's ECO 2 h 09 min against 2 h 14 min, with
  the same databases, while the stages kept at eight ran up to 40% slower than in run r20 (``runs/r22_clean.rst``).

* Up to commit 6bb2545, ``make signoff`` ran release 1.0's sign-off beside release 1.1's ECO, and release 1.1's
  sign-off beside release 1.2's ECO (the chain on any core, what goes beside it on cores 8 to 14 at the lowest
  priority; until run r21 the chain on cores 0 to 7), as sub-makes that judge the same stage stamps. Before commit
  fd94558 they shared one temporary file per stamp: twelve concurrent evaluations of one stamp gave eleven failed
  moves of it, and an interleaving could have written a partial stamp and rerun a stage. Each evaluation now writes
  its own temporary file, and twelve concurrent evaluations left the stamp as it was. This was found by reading.
  Run r20 then ran ``make signoff`` with the sub-makes side by side for five hours, and no log of it shows a failed
  move.

* The flow's own final report (``flow/report_stage.tcl`` at its final stage) times the routed design without wire
  parasitics: it extracts them with OpenRCX but does not write them out and read them back, so the timer finds
  55,182 drivers unannotated on release 1.2's database (3,699 once they are read back) and uses no wires. Its final figures (on core_clk in
  release 1.2: setup +1.171 ns, hold -0.178 ns) therefore say nothing about the layout. Its worst hold path, a
  scan hop from ``g_engine[0].u_bin_engine.twiddle_lane[1]`` into the scan input of
  ``g_engine[0].u_bin_engine.g_lane[1].step[0]``, has +0.127 ns at ff on the sign-off command's parasitics, and
  +0.166 ns on the script's own extraction once it is written and read back (one corner a session, in OpenROAD,
  on run r19's database). The script is an input of releases 1.0 and 1.1's stages, which stay as they are, so it
  was not changed, and the sign-off command's timing is the only timing that the releases claim. The note here
  before run r20 gave the shift mode's hold exceptions as the reason; that was wrong, since those cover only the
  crossings' functional D inputs, and the report's constraints hold ``scan_en`` at 0 rather than leaving it free.
  The placed and globally routed stages of the same script estimate their parasitics, which the timer does read.

* The tree and pointer-skew scripts' own extraction mode annotated too few nets on the routed database, so the
  routed figures use the sign-off command's parasitics instead.

* In run r14 one trial of the ECO was stopped on congestion reports that were run r13's, left in the build folder.
  The stages now clear their reports.

* The content stamps of floorplan and placement hash the flow's results by absolute path, so a build folder moved
  to another checkout path reruns those stages unless the stamps are rewritten.

* Since release 1.3, ``make ci`` holds release 1.3's function run alone, beside placement, since releases 1.0 to
  1.2 leave the build and CI. ``.ci/run`` from a clean clone of commit a71c58b, with an empty HOME, passed in 879 s
  on cores 8 to 14 at a lower priority, beside run r24's ECO stage on the other cores (function run 330 s,
  placement 773 s), and from commit 30838f2 in 823 s beside run r25's placement and routing (function run 310 s,
  placement 704 s).

* Up to commit 6bb2545 the CI run held both releases' function runs, which ``make ci`` runs side by side with
  placement, and the placed-design checks after it. ``.ci/run`` from a clean clone of commit 86d09dd, with an empty
  HOME, passed in 929 s on seven cores, 271 s within its 20-minute aim (1,146 s at commit 25623f6, with the jobs
  one after another), and from commit f1055dd in 870 s. Placement is 800 s of it. The global placement step alone
  took 359 s on those cores in that session, against 251 s in the 1,146 s run, so the machine's speed varies
  between sessions and the margin with it. At commit 309b378 it passed in 1,186 s, 14 s within the aim, with every
  job about 1.5 times as long as at commit f560200 (819 s), the function runs too, which that commit does not
  touch, while three threads of run r21's release 1.2 trial ran on other cores; run again with nothing else running
  it passed in 1,138 s, its jobs as slow (function runs 388 s and 577 s against 258 s and 368 s at f560200). The
  machine ran slower in that session; the cause was not traced, and the margin to the aim is then under a minute.
