Acceptance bench run
====================

The acceptance result of the testbench is the ``acceptance`` run at seeds 1 and 2, as
the sign-off command runs it from the bench list of the design description:

.. code-block:: sh

   signoff run signoff/rutile_mpa.toml --only lock,design,bench --out build/signoff/bench

Each run draws the lane skews with one lane at 0 words, one at 6 words and two at
random from 0 to 6, and draws every recovered-clock phase at random within one lane
word, at least 0.3 ns from every core clock edge. The run starts the loop with the
reset settings, lets the lanes align from reset and waits for eleven updates. The
lines below are those that the runs printed in the sign-off run of run r12, the release
``make signoff`` of commit 2a1fe41 (RTL of 324c2df, with the 8-word deskew hold limit). The
same lines were printed by the earlier runs of commit 2631253 (RTL of efe71b6) and of run r11.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Seed 1
     - Seed 2
   * - Lane skews (words)
     - 6 6 1 0
     - 0 6 6 0
   * - rx phases (ns)
     - 15.46 1.06 7.25 24.05
     - 12.26 47.87 24.16 33.83
   * - Alignment
     - frame 512, 28.4 cycles after the marker launch on the latest lane
     - frame 512, 28.8 cycles after the marker launch on the latest lane
   * - Leakage, pair 0
     - 71.0 dB
     - 69.3 dB
   * - Leakage, pair 10
     - 65.7 dB
     - 64.7 dB
   * - Leakage change over ten updates
     - -5.28 dB
     - -4.57 dB
   * - ``FIGURE update_latency_cycles``
     - 42.42
     - 42.82
   * - DAC vectors checked
     - 26,786
     - 26,785
   * - Result
     - BENCH PASS
     - BENCH PASS

The leakage of a pair is the mean of the measured plus and minus bin powers summed
over the four tracked bins. It fell in both runs, though not at every update (seed 1
rose from 68.8 dB to 69.1 dB over pairs 4 to 6).

Each run checks that the loop starts at an alignment frame, that ``STATUS`` shows
the lanes aligned and the loop running after the eleventh update, and that
``ERRORS`` shows no slip, marker error or loss of alignment. Leakage must fall by
at least 1 dB from pair 0 to pair 10, each wanted beam must stay within 1 dB, and
the sums of the I and Q weight parts must stay within 7 of their reset values.
Every DAC vector is compared with the bench's model of the transmit path and the
weights, and the bin powers, the update log and the stored weights of every update
are read over AXI and compared with the model.

Not checked here: the gate-level netlist (the sign-off gate simulation runs the same
list), recovered clocks whose frequency differs from four core periods or that
drift in phase, rx edges closer than 0.3 ns to a core edge, and more than two draws
of skews and phases. The worst phase at a skew of 6 words is the subject of the
``deskew_margin`` run.
