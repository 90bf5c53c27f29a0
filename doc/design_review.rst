Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Findings DR-1 to
DR-12 come from that review and SR-1 to SR-5 from a second review of the revised
plan. The release 1.1 change (bin index rotation in hardware, as a functional
ECO) was reviewed the same way against the requirements, the plan and the
released specification and interface, and gave DR-13 to DR-17. Every finding
was fixed in the plan, and the specification describes the fixed design. The
status column says which of the named runs have passed on the design as it
stands and which are planned or have not been run.

.. list-table::
   :header-rows: 1
   :widths: 6 9 31 27 20 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - serious
     - After a reset or an alignment, port 0 of a window memory returns
       x[n-512] from words never written. In simulation the X enters the
       recursion, and every weight and the DAC bus are X after the first update.
       In silicon the stale words add an offset about 37 times the true leakage
       difference, so the loop drives leakage up. A lane reset, a slip or a bin
       change leaves the same stale terms.
     - Fill rule. The accumulators restart and x[n-512] is taken as zero until
       512 samples are written after every restart. Settings change only at a
       plus dwell, where a new bin index restarts the fill.
     - Bench ``resets`` (lane reset in mid-run) and ``config`` (bin index change
       in mid-run), bin powers against the model. Netlist simulation from random
       memory contents.
     - bench and gate simulation pass (run r3)
   * - DR-2
     - serious
     - With a rounded twiddle inside the plain sliding DFT, a steady tone on its
       own bin gives x[n] - x[n-512] = 0, so the state only decays. The measured
       power fell to 0.17 of the true power after 100 updates, and the angle
       error leaves a residue of the same order.
     - Modulated sliding DFT with exact products and a 44-bit accumulator, power
       taken as abs(y)^2.
     - Model test against a direct 512-point DFT over at least 100 dwells. Bench
       ``workload``, a steady tone gives the same bin power in successive dwells.
     - model test and bench pass
   * - DR-3
     - serious
     - With one step or one dither sign for all 16 parts, a leakage term
       proportional to abs(e0 - e1)^2 never changes. It was 400 before and after
       ten updates.
     - Each part has its own LFSR sign s_i, is dithered by d s_i and is stepped
       by -s_i L.
     - Model test of the update rule. Bench ``acceptance``, leakage falls over
       ten updates.
     - model test and bench pass
   * - DR-4
     - serious
     - Deskew held a lane at its marker without limit. With skews 0, 2, 4 and 6
       words and a start 3 words after the marker of lane 0, lanes 2 and 3 hold
       for about 509 words and overflow their 16-word buffers. About 1.2% of
       random starts fail.
     - A held lane discards its marker after 7 words unless every active lane
       holds one, and hunts again.
     - Bench ``deskew``, start swept over every word offset inside the marker
       spread at skews 0 to 6. The lanes align with no slip.
     - bench passes
   * - DR-5
     - serious
     - A reset of one side of a lane buffer cleared one pointer only. With write
       pointer 22 and read pointer 13, a core reset leaves the core counting 22
       words in a 16-word buffer, full and empty stay 16 off and overwrites go
       unflagged. An AXI memory read during a core reset is taken and then hangs
       or returns reset data with OKAY.
     - Each side's reset is synchronized into the other, both pointers clear and
       writes resume after both release. Core accesses in core reset answer
       SLVERR. Every reset lasts at least four rx periods.
     - Bench ``resets``, each reset alone in mid-traffic at its minimum length
       with an access in the first cycle after it, and resets together from a
       random start and in each cycle of a transfer between clocks.
     - bench passes
   * - DR-6
     - serious
     - In func only the pointers were bounded, so the buffer words and lane
       enables fail the constrained check. In shift the single scan clock makes
       the pointer and word paths same-clock paths whose D hold check stays
       (``sdfxtp`` has no SCE condition), and a 3.0 ns core tree against a 1.0 ns
       rx tree misses hold by about 2 ns.
     - Buffer words and lane enables bounded at 6 ns, with the read multiplexer
       beside the storage and the enables crossing from a core copy at the west
       end. In shift only, ``set_false_path -hold`` on exactly those functional
       D paths, each with its reason.
     - Early sign-off run in CI in both modes (constrained, exceptions). Full
       sign-off run, hold in shift at both corners.
     - constrained and exceptions pass in both modes, and the exceptions are proved (run r3); shift hold passes at every corner after the ECO rounds, +0.068 ns at ff in the release run r12 (+0.053 ns in run r6)
   * - DR-7
     - moderate
     - A port-0 write and a port-1 read of the same SRAM word in one cycle are
       undefined in the macro, and a read-out sweep that meets the writer meets it
       on every word.
     - The wrapper compares the addresses and returns the new word. The interface
       states the outcome.
     - Bench ``memories``, AXI reads that meet the writer of every window, bin and
       log memory in the same cycle, with a macro model that returns a random word
       on port 1 in that case. Bench ``config``, window read-out sweep.
     - bench passes; ``memories`` fails with the forwarding removed from either
       wrapper
   * - DR-8
     - serious
     - The dithered weight overflowed. w = 511, d = 8 and s = +1 give 519, which
       wraps to -505 and inverts a path for a whole dwell.
     - Stored weights limited to plus or minus (511 - d), and the dithered sum
       saturated in the multiplier column.
     - Bench ``config`` and model case with weights driven to both rails.
     - model test and bench pass
   * - DR-9
     - moderate
     - The macro row did not fit its own coordinates once halos were counted
       (the windows need 2,812 um with 10 um halos), and the unit estimates
       summed to 41,100 cells rather than 38,000. At 25% less cell area the AXI
       column shrank to about 99 um.
     - Sites derived from the LEF sizes and halos. The AXI column takes the
       remainder, at least 100 um, and the datapath column narrows first.
       Estimates restated, and ``BIN_ENGINES`` set to 1 after the first synthesis
       (44,700 cells).
     - Floorplan check script in CI (sites, halos, orientation, pin sides).
       Placed utilization in the run record.
     - floorplan check passes
   * - DR-10
     - moderate
     - In R0, port 1's address pins lie on the east and south faces, not on the
       channel face, and each window gap must carry about 18 control and address
       nets besides its straps.
     - Pin sides taken from the LEF, no 90-degree rotation, orientations chosen
       so that like pins share gaps, gaps of at least 20 um counting straps, and
       address registers beside the address pins.
     - Congestion map and global-route overflow of the first full flow run, with
       the layout picture in its run record.
     - global route overflowed in 20 um gaps (run r2); no overflow with 60 um gaps (run r3)
   * - DR-11
     - moderate
     - The latency table started at the capture edge, so the latency figure
       would read 2 to 4 cycles low.
     - Counted from the launch edge of the last sample at the lane pins. Built
       from the measured unit depths, the budget is 44.5 of 64 cycles (with the deskew output register).
     - Bench ``acceptance``, ``FIGURE update_latency_cycles`` measured from the
       pins.
     - bench passes at 42.42 cycles
   * - DR-12
     - moderate
     - Matching the cfg tree to the core tree at ss with delay cells breaks at
       ff. The core tree scales by 2.13 and delay cells by 2.4 to 2.85, which
       leaves cfg-to-core hold at -0.17 ns.
     - The cfg root is padded with the same loaded clock buffers as the core
       trunk, the match is checked at ss and ff, and hold buffers are budgeted
       for the cfg-to-core paths.
     - Clock tree check at every corner. Sign-off hold at ff.
     - cfg within 0.39 ns of core at ss and 0.18 ns at ff; functional hold at ff -0.023 ns on the cfg-to-core paths before the ECO rounds (run r4); after them the worst functional hold at ff is +0.068 ns, and the tree script puts cfg 0.347 ns behind core at ss and 0.179 ns at ff (release run r12)
   * - SR-1
     - serious
     - Leakage is zero for any common level of g_p w_p, so the measured
       difference has nothing that holds that level. With 5 of the 8 I signs at
       +1 and L = 8, the raw I steps sum to -16 and lower the mean I weight by 2
       in one update. Such drifts are never undone, and over a long run the
       output can fade to zero.
     - Zero-mean step with the remainder carried between updates, so the sums of
       the I parts and of the Q parts stay within 7 of their value after a reset
       or load.
     - Bench ``acceptance``, weight sums and wanted-beam levels over ten
       updates. Model long run of 200 updates with the amplifier model, the
       wanted-beam level within 1 dB of its level before the first update.
     - bench and model long run pass
   * - SR-2
     - serious
     - Resets were asserted asynchronously. A cfg reset that falls a few ns before
       a core edge clears cfg registers inside the core cycle, so the timed
       cfg-to-core paths (settings, bridge request) change there and core flops
       can take a half-cleared value or go metastable, outside what static timing
       checks. A core reset does the same to the cfg side.
     - ``reset_sync`` synchronizes both assertion and release, and every
       flip-flop uses a synchronous reset.
     - Bench ``resets``, resets asserted at random times and in each cycle of a
       transfer between clocks. Clock-domain crossing check in sign-off.
       Four-state reset simulation.
     - bench, four-state simulation and crossing check pass (run r3)
   * - SR-3
     - moderate
     - A lane restart during a dwell restarts that lane's fill, so its power in
       the minus dwell covers fewer than 512 samples. D then carries a large false
       term, and every part steps by up to ``step_max`` in a direction set by the
       signs alone.
     - The update is abandoned, the weights are kept, nothing is logged, and the
       loop restarts at a plus dwell with new signs once the lanes are aligned.
     - Bench ``restart``, a lane reset in a plus dwell and a lane that runs dry
       in a minus dwell. Weights unchanged, no log entry, and the next update
       normal.
     - bench passes
   * - SR-4
     - moderate
     - A lane that discards its marker after 7 words still has those words
       queued. Reading one word per frame while hunting only matches the arrival
       rate, so the backlog stays, the next hold starts 8 words deep and the
       16-word buffer overflows before the lanes align.
     - While hunting, a lane reads and discards up to one word per core cycle, so
       a backlog drains at three words per frame.
     - Bench ``deskew``, repeated marker drops at skews 0 to 6 with random rx
       phases, with no slip while hunting.
     - bench passes
   * - SR-5
     - serious
     - A lane whose CDR loses lock never shows a marker, so the other lanes never
       align and nulling stops for the whole bank. Disabling the lane does not
       help, because lane enables waited for a plus dwell, which needs alignment.
     - Only active lanes take part in alignment, and while the lanes are not
       aligned a new lane enable field is applied at once.
     - Bench ``lanefail``, one lane's clock stopped and the lane then disabled.
       The other lanes align and updates continue. The lane then returns after
       its own reset.
     - bench passes
   * - DR-13
     - serious
     - A rotation step that advances at the sample point splits the
       controller's copy of the bin indices from the engines. The copy is loaded
       from the index in use at the sample point, and the engines take the index
       9 to 13 cycles later. At the second sample point the step becomes 1 while
       copy and index still agree, so no fill restart is tagged and the engines
       stay on step 0. At the third the restart is tagged and they take step 2.
       The pairs run steps 0, 0, 0, 2, 3 in place of 0, 0, 1, 2, 3, and every
       dropped update repeats the skip. Feeding the step plus one to the
       multiplexer instead puts the sample point's logic into the engines' phase
       path.
     - The step advances at the commit of an update, on the condition that
       increments ``UPDATES``, about 24 cycles after the sample point and after
       the last start sample. The select of the index multiplexer comes from
       registers only: the rotate bit and a registered beam select per lane,
       loaded with the step.
     - Bench ``rotation``, 19 pairs and 15 updates with the step and tracked
       beams of every pair checked against the model's schedule and ``STATUS``,
       the index that each engine took checked through the bin powers, a pair
       abandoned by a lane reset, and a weight load that drops update 11
       without advancing the step.
     - bench passes (runs r13 to r15)
   * - DR-14
     - moderate
     - With ``rotate`` in ``CTRL``, a weight load written as documented
       (``CTRL`` = 0x000000F3, which carries ``run`` and ``lane_enable``) clears
       the rotation, resets the step and falls back to ``BIN_INDEX``, which can
       hold bin 0 on every lane. No error bit shows it.
     - ``rotate`` has a word of its own, ``ROTATE`` at 0x001C.
     - Bench ``rotation``, ``CTRL`` = 0x000000F3 and a lane enable write in
       mid-rotation, after which the rotation continues.
     - bench passes (runs r13 to r15)
   * - DR-15
     - moderate
     - The claim that the block behaves as release 1.0 with ``rotate`` at 0
       fails at the map. 0x001C and 0x00A0 now answer OKAY and keep writes,
       where release 1.0 answered SLVERR and read 0.
     - Release 1.0 behaviour is claimed except at the new words and field. The
       bench checks of those addresses change in the bench patch.
     - The release 1.0 bench on the release 1.0 RTL, unchanged. The patched
       bench on the patched RTL, with the unmapped-address check changed for the
       new words and SLVERR still checked on every remaining unmapped word.
     - release 1.0 bench passes on the release 1.0 RTL (run r12); the patched
       bench passes on the patched RTL, ``rotation_access`` checking every
       unmapped word below 0x1000 and a sample above 0x4000 (runs r13 to
       r15)
   * - DR-16
     - moderate
     - Copying the whole fan-in cones of the changed registers into the ECO
       rebuilds the engines' phase multiplexers and adders, the OR of the window
       stream and the whole cfg read multiplexer. Hundreds of unchanged cells on
       paths that release 1.0 closed are replaced by unsized ones, long nets are
       left on small drivers and the ECO's goals are missed.
     - The ECO is made at the nets. A new multiplexer beside each
       ``BIN_INDEX[l][0]`` register takes over the register's net to the engines
       and the null controller, and the register keeps only its read-back and
       scan loads. The read-back legs and decode terms of the new words are
       added in front of the response registers, and every other cell is kept.
       Only the new cells are repaired, and the goals are derived from that
       patch.
     - Sign-off of the ECO database: the frozen check with the placement of
       unchanged cells kept, equivalence with the resynthesized patched netlist,
       and the goals on cells added, cells removed and nets rerouted.
     - pass: frozen check (ports, pins, pin order, outline, every release 1.0
       cell's place), equivalence with the patched netlist and the goals
       (669 cells added, none removed, 1,151 nets rerouted) on the ECO database (run r15)
   * - DR-17
     - moderate
     - One clock gate per cfg word would hang eight new gates for ``BEAM_BIN``
       on leaf nets and put 72 flip-flops a gate delay behind the rest of the
       cfg domain. Their write paths are then exposed to hold failures at ff,
       and so are the new scan hops in shift mode.
     - No new clock gates. The new registers are enable scan flip-flops on
       existing leaf nets of their domain, and the shift-mode hold round is run
       again.
     - Sign-off of the ECO database, hold in both modes at ff. Tree script on the
       ECO database.
     - pass: hold in both modes at every corner (+0.068 ns at ff), the clock
       checks, and the tree script's figures within their limits on the ECO
       database (run r15)

Later findings from verification and from the routed runs are kept here with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 6 9 31 27 20 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - V-1
     - moderate
     - The mutant run met the control-logic bar with no margin. Three survivors
       removed the same-word forwarding of an SRAM wrapper, which the bench could
       not see because the kit's simulation model returns a clean word when port
       1 reads the word that port 0 writes. A later survivor kept the write side
       of lane 0 enabled while the lane was disabled. The deskew discards those
       words, so the bench never saw them.
     - The bench's own macro model returns a random word, neither old nor new, in
       that case, and the ``memories`` run meets every memory's writer in the same
       cycle. The ``lanefail`` run enables lane 0 just after its marker was taken
       at the pins, so the lanes must meet at the next marker. The RTL is
       unchanged.
     - Mutant run of the sign-off command.
     - 29 of 30 and 19 of 20 in control (commit e253b6b). The forwarding and
       lane 0 survivors are caught. The two that remain are equivalent at the
       ports: the read ready falls at the third cfg edge of a cfg reset, which
       the interface allows, and the engine's lost reset changes only a cycle in
       which its reader is held in reset too.
   * - V-2
     - moderate
     - The hold limit of 7 words leaves one word for the pointer crossing, but a
       lane skew of 6 words plus up to one word of clock phase takes most of it.
       With lanes 0 to 2 just before a core edge and lane 3 six words behind, just
       after one, the lanes are 6.76 words apart at the pins and align on the last
       core edge that allows it. One core cycle later they miss the marker.
     - The hold limit is raised to 8 words (a fill of 9), so the lanes keep a
       word in hand against the phase and the slower crossing.
     - Bench ``deskew_margin`` at the case above (skews 0006, phases 19.23, 19.23,
       19.23 and 6.81 ns), which moves the latest lane one core cycle later per
       realignment until the marker is missed, ``FIGURE
       deskew_hold_margin_cycles``, at least 1 required.
     - failed at 0 core cycles with the 7-word limit; passes at 3 with the
       8-word limit
   * - P-1
     - moderate
     - Setup at ss met by 0.031 ns only after two ECO rounds (run r6). The path
       from ``u_lane_deskew.aligned`` to a sample register crossed the north band
       twice, because the sample registers fed all four window stores.
     - Output register on the deskew's sample stream, so the hop to the window
       stores has a core cycle of its own.
     - Placement trial of run r8 (worst path now inside the null controller,
       +0.297 ns); sign-off of the routed base of runs r10 and r11; ECO
       reports and sign-off of run r12.
     - run r12 (release): +0.078 ns at ss after one functional ECO round, whose
       routed result agreed with its estimate within 0.003 ns; the routed base
       before the ECO misses by 0.078 ns on 2 endpoints inside the null
       controller (as in run r11), and run r10 still had the deskew control
       across the north band (-0.196 ns). The deskew path is closed; setup of
       the routed base on its own is open
   * - P-2
     - moderate
     - Core tree skew 0.855 ns at ss against 0.7 ns (run r6), with the spread
       inside single taps on the routed tree.
     - Leaf balancing in the tree script and again on the extracted parasitics
       in the functional ECO round. One gate feed inverter for each gated
       column, since a feed shared by two columns drove about 2.5 mm of wire
       and left 1.6 ns of slew at its gates (run r10).
     - ``make trees-final`` of the run that closes the ECO stage.
     - 0.575 ns of skew and 3.272 ns of insertion at ss in run r12 (0.571 and
       3.270 ns in run r11, 3.047 to 4.593 ns of leaf spread in run r10);
       closed
   * - P-3
     - moderate
     - SRAM read-data pins drove up to 32.5 fF against 27.56 fF, and 130 pins
       were over 1.0 ns of slew at ss, most on long nets with antenna diodes
       (run r6).
     - Buffers at the SRAM pin faces, repair margins of 20% (slew) and 10%
       (capacitance), and electrical repair again after antenna repair. A net
       that stays over the slew limit on extracted parasitics after the ECO's
       electrical repair is split by a buffer halfway to its far loads.
     - Electrical item of the sign-off runs of runs r10, r11 and r12.
     - closed in run r12: no pin over at any corner (worst 0.822 ns at ss);
       capacitance closed since run r10. Run r11 had left 27 pins over on one
       net with 26 antenna diodes
   * - P-4
     - low
     - The lane clock delay stages that hold the shift port skew were added by
       the ECO stage.
     - Built by the tree script.
     - Clocks item of the sign-off runs of runs r10, r11 and r12.
     - 1.112 ns in runs r11 and r12 (1.319 ns in run r10, from the gate feed);
       closed
   * - P-5
     - low
     - Each ECO round's routed result came out about 0.28 ns of setup short of
       its estimate, and a fitted 0.3 ns margin covered it (runs r5, r6).
     - Repair rounds repeat on parasitics extracted afresh until one finds
       nothing to repair. The setup repair runs without buffer removal, which
       merged routed nets and stopped the router (GRT-0703, run r11).
     - ECO reports of runs r11 and r12.
     - run r12: the functional round's routed result came within 0.003 ns of
       its estimate, and the first repair round on fresh parasitics found
       nothing to repair; closed

The budget review found the following within budget: the bin engine stages at
the slow corner (about 10.6 ns of logic per stage), the SRAM read into its
register (about 5 ns to spare), the beam and DAC ports, the lane inputs (at least
1.64 ns of added input delay for hold at ss with a 3.0 ns tree, and 0.57 ns of
hold margin at ff), a core trunk of about 2.8 ns, the pointer bounds, the pins per
edge, and a met5 grid for the 3% drop. The review of release 1.1 found no fault
in the synchronous cfg-to-core paths of the new registers, in the setup of the
index multiplexer path with its select from registers, in the scan chain lengths,
in the space of the AXI column, or in the behaviour of the rotation step under
each reset alone.

The runs named above are those of the top-level testbench and of the flow.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``workload``
     - sustained traffic, ``FIGURE dac_vectors_per_kcycle`` and the activity for
       power
   * - ``acceptance``
     - lane skews of 0 to 6 words and random rx phases, alignment, no slip,
       leakage over ten updates, ``FIGURE update_latency_cycles``
   * - ``deskew``
     - start offsets, marker drops and lane failures
   * - ``resets``
     - each reset alone and together, at minimum length, in mid-traffic
   * - ``config``
     - register map and handshakes, window read-out meeting the writer, bin index
       changes, weight loads and rails, cadence, marker and slip errors
   * - ``restart``
     - lane restarts inside a pair, the update abandoned
   * - ``lanefail``
     - a stopped lane clock, the lane disabled and later restored, and a lane
       enabled just after its marker passed the pins
   * - ``memories``
     - AXI reads that meet the writer of every window, bin and log memory in the
       same cycle
   * - ``deskew_margin``
     - the latest lane at the worst clock phase, moved later one core cycle at a
       time until the lanes miss the marker, ``FIGURE deskew_hold_margin_cycles``
   * - ``rotation``
     - release 1.1 bench on the patched RTL: the step and tracked beams of 19
       pairs over 15 updates against the model, an abandoned pair, a dropped
       update, a weight load and a lane enable write in mid-rotation
   * - ``rotation_access``
     - the new and the remaining unmapped words, each reset alone in
       mid-rotation with an access in the first cycle after it, writes of
       ``ROTATE`` and ``BEAM_BIN`` against the sample point
   * - ``rotation_acceptance``
     - rotation with no writes after the start, skews of 0 to 6 words and random
       phases, 21 updates against the model's rotating schedule, leakage over
       all 56 pairs (``FIGURE rotation_leakage_change_db``)
   * - Early sign-off
     - ``signoff run --early`` in CI, in both modes
   * - Floorplan check
     - CI script on the placed design (utilization, keep-outs, pin sides, macro
       orientation, chains, routing layers)
   * - Clock tree check
     - insertion, skew and the cfg-to-core match at every corner
   * - ECO sign-off
     - ``signoff run`` of the release 1.1 configuration
       (``signoff/rutile_mpa_rotate.toml``) on the ECO database (run r15: SIGNOFF PASS), with
       its frozen check, equivalence, goals and the tree, pointer-skew, scan
       shift and four-state scripts on that database
