Rutile-MPA specification
========================

Rutile-MPA is the digital input network and isolation-nulling controller of one
bank of an 8-port multiport amplifier. It maps eight beams from the channelizer
onto the eight amplifier paths through a fixed hybrid network and one complex
weight per path, and passes the result to the DAC interface. Four monitor lanes
return the coupled output ports of the amplifier bank. The block measures how
much of each beam leaks into the other beams' ports and steps the sixteen weight
parts to null that leakage. Four instances sit in the processor ASIC of the
payload, one per amplifier bank.

The block is hardened as one flat block in sky130hd (cells from
``sky130_fd_sc_hd``, SRAMs from ``sky130_sram_macros``). The top module and its
sign-off level are both named ``rutile_mpa``. Its ports, registers and memory
map are specified in the *Rutile-MPA interface* document.

This document describes release 1.1, which adds bin index rotation in hardware
to release 1.0 as a functional ECO on the release 1.0 database (see *Bin index
schedule* and *RTL freeze*). With ``ROTATE.rotate`` at 0 the block behaves as
release 1.0, except at the new ``ROTATE`` and ``BEAM_BIN`` words and the
rotation step in ``STATUS[10:8]``.

Two data flows meet only at the weight registers. The transmit path runs from
the beam bus on the north edge to the DAC bus on the south edge. The monitor
path runs from the lanes at the west end, through the window memories and the
bin engines, to the controller. The AXI4-Lite port at the east end configures
both and reads their state.


Rates
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - ``core_clk``
     - 76.8 MHz, 13.02 ns
   * - Path sample rate
     - 38.4 MS/s, one eight-path vector every two core cycles
   * - Lane word rate
     - 19.2 MS/s per lane, one word every four core cycles (one frame)
   * - Bin engine input
     - one lane sample per core cycle, lanes 0 to 3 in turn
   * - Dwell
     - ``settle`` samples, then 512 integrated samples, at each dither polarity

A frame is the four core cycles in which the engines take one sample of each
lane. Sample counts in this document are counted in frames.


Units
-----

Every unit is one module in its own file. ``BIN_ENGINES`` (1 to 3) sets how many
bins each lane tracks at once and is the main size parameter of the block. It is
1 in this design, so every lane tracks one bin. The value was chosen after the
first synthesis, which gave the cell counts below with a generic sky130 mapping
and without the SRAMs. One engine comes nearest the planned 38,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 30 30

   * - ``BIN_ENGINES``
     - Cells
   * - 1
     - 44,700
   * - 2
     - 52,400
   * - 3
     - 60,200

Every figure below that depends on the engine count is given for one engine.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Module
     - Clock
     - Function
   * - ``beam_in``
     - core
     - Beam input register at the north pins, cadence check
   * - ``hybrid_net``
     - core
     - Fixed 8-point network, three registered stages
   * - ``weight_mult``
     - core
     - Weight transport, dithered weights, four time-shared complex multipliers
   * - ``dac_out``
     - core
     - Collects the two halves of a vector, DAC register at the south pins
   * - ``lane_capture``
     - rx_clkN
     - Lane input register at the west pins, write side of the elastic buffer
   * - ``lane_fifo``
     - rx_clkN, core
     - 16-word elastic buffer, Gray pointers and their synchronizers, slip detection
   * - ``lane_deskew``
     - core
     - Marker alignment of the active lanes and the interleaved sample stream
   * - ``window_store``
     - core
     - Window memory access of one lane and its fill counter
   * - ``bin_engine``
     - core
     - Modulated sliding DFT for one bin of every lane
   * - ``twiddle_rom``
     - core
     - Quarter-wave table of the twiddle factors
   * - ``bin_power``
     - core
     - Bin power at the end of each dwell, one shared squarer
   * - ``null_ctrl``
     - core
     - Dwell sequence, dither, leakage difference and weight update
   * - ``dither_lfsr``
     - core
     - 16-bit Galois LFSR for the dither signs, instantiated inside ``null_ctrl``
       as ``u_lfsr``
   * - ``bin_rotate``
     - cfg, core
     - ``ROTATE`` and ``BEAM_BIN`` registers, rotation step and the bin of the
       beam that each lane tracks (release 1.1), instantiated as ``u_bin_rotate``
   * - ``update_log``
     - core
     - Writes each update's weights and steps to the log memories
   * - ``axi_slave``, ``cfg_regs``
     - cfg
     - AXI4-Lite slave, configuration registers, interrupt
   * - ``cfg_bridge``
     - cfg, core
     - Core register and memory access from the cfg side, sticky error bits
   * - ``sram_512x32``, ``sram_256x32``
     - core
     - SRAM wrappers with read registers and same-word forwarding
   * - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - any
     - Cell wrappers for the clock gate, the two-flop synchronizer and the reset synchronizer


Formats
-------

All samples and weights are two's complement.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Item
     - Layout
     - Range
   * - ``beam_data[191:0]``
     - beam b in bits 24b+23..24b, I in the upper 12 bits, Q in the lower 12
     - 12-bit I and Q
   * - ``dac_data[191:0]``
     - path p in bits 24p+23..24p, packed as the beam bus
     - 12-bit I and Q
   * - ``laneN_data[31:0]``
     - bit 31 frame marker, bit 30 reserved, bits 29:15 I, bits 14:0 Q
     - 15-bit I and Q
   * - Network output
     - one complex value per path
     - 15-bit I and Q
   * - Weight part
     - I and Q of each path, parts i = 2p (I) and 2p+1 (Q)
     - 10-bit, unity at 256
   * - Twiddle factor
     - cosine and sine parts
     - 18-bit, full scale 131071
   * - Bin accumulator
     - one complex value per lane and engine
     - 44-bit I and Q
   * - Bin power
     - unsigned
     - 32-bit, saturated

Bit 30 of a lane word is ignored. The marker is set on the first sample of every
block of 512 samples, at the same sample on every lane.


Transmit path
-------------

Hybrid network
~~~~~~~~~~~~~~

The network applies three stages of 2x2 90-degree hybrids to the beam vector x.
Stage s (s = 0, 1, 2) pairs element a with element b = a + (4 >> s), for every a
whose bit 2-s is 0, and forms

.. math::

   y_a = x_a + j x_b, \qquad y_b = j x_a + x_b

with j (I + jQ) = -Q + jI. Each stage is one register stage and adds one bit, so
the parts grow from 12 to 13, 14 and 15 bits and the network is exact. The
resulting 8x8 matrix H has entries that are powers of j, and H\ :sup:`H` H = 8I.

Weights and multipliers
~~~~~~~~~~~~~~~~~~~~~~~

Four complex multipliers are shared between the eight paths. Multiplier m
serves path m in the first cycle of a vector (group A) and path m+4 in the
second (group B). The weights are taken into the multipliers' weight register
once per vector, at group A, so a vector never mixes old and new weights.

The stored weights reach the multiplier column through two transport registers.
The first copies the stored weights, signs and dither step, and the second holds
the effective weights. The weight register loads at the edge at which a vector
enters the last register of the hybrid network, so a change of the stored
weights at edge U reaches the weight register at edge U+3 or U+4, depending on
the phase of the vector cadence. The vector first computed with the new weights
is on ``dac_data`` 4 edges after the weight register loads.

The effective weight of part i is

.. math::

   e_i = \mathrm{sat}_{10}(w_i + \delta_i)

where w_i is the stored weight and delta_i is +d when the part's dither sign
s_i is +1 in a plus dwell or -1 in a minus dwell, -d in the other two cases, and
0 while the loop is stopped. sat\ :sub:`10` limits to -512..511.

For a path value a and an effective weight e, each multiplier forms

.. math::

   re = a_I e_I - a_Q e_Q, \qquad im = a_I e_Q + a_Q e_I

and each part of the output is sat\ :sub:`12`\ ((v + 2\ :sup:`10`) >>> 11),
rounded half up and saturated to -2048..2047. With unity weights (256) the DAC
value of a path is its network output divided by 8. A path can therefore
saturate only when the eight beams add in phase close to full scale.

Beam input
~~~~~~~~~~

The beam bus carries one vector every two core cycles, and gaps are allowed. A
vector that breaks this cadence is dropped, and a missing beam vector gives no
DAC vector. The cadence rule and the fixed latency from the beam pins to the DAC
pins are given in the *Rutile-MPA interface* document.


Monitor path
------------

Lanes and the elastic buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane delivers one 32-bit word per ``rx_clkN`` period. The word is captured
by an input register at the west pins on every rising edge of its own clock, and
each enabled lane writes one 31-bit word (marker, I, Q) into its elastic buffer
per rx cycle.

The buffer holds 16 words in flip-flops. Its write and read pointers are 5-bit
Gray counters, each synchronized into the other domain by two flops, and the
read multiplexer sits beside the storage and feeds a core-domain register. A
write into a full buffer drops the word and raises a slip for that lane. A read
slot that finds the buffer empty is an underflow and is also reported as a slip.

The depth follows from the deskew rules below. A held lane keeps its marker and
up to 8 words behind it (9 entries), and once aligned the latest lane keeps about
2 words in hand while the earliest, up to 6 words ahead, keeps about 8. The
pointer synchronizers add less than one word. Sixteen words leave about 7 words
against overflow in both cases. When every active lane holds its marker but one
of them never reaches the alignment fill, the others hold at most 12 entries
before they drop their markers, which leaves 4 words.

Deskew
~~~~~~

``lane_deskew`` brings the active lanes to one sample index. The set of active
lanes is loaded from the lane enable field of ``CTRL`` in every cycle in which
the lanes are not aligned, and in the cycle after the first frame of each plus
dwell starts. If the field differs from the active set at that point, alignment
is dropped and redone with the new set. Words of a lane outside the active set are
not written, any words left in its buffer are read and discarded, and it never
blocks alignment or sets its slip bit. With no lane enabled the lanes never
align.

While the lanes are not aligned, each active lane is in one of two states.

* Hunting: every non-marker word at the head of the buffer is read and discarded,
  at up to one word per core cycle. Because words arrive at one per four cycles,
  a backlog left by a dropped marker drains at three words per frame.
* Holding: the lane keeps its marker at the head. When 8 words stand behind the
  marker (a fill of 9) and not every active lane holds one, the marker is
  discarded and the lane hunts again. A marker is also discarded at a fill of 12,
  even when every lane holds one, so that a lane whose clock stops just after its
  marker cannot overflow the others.

The hold limit of 8 words covers the lane spread of up to 6 words, up to one word
of recovered clock phase and the pointer crossing. With a 7-word limit the bench
found the lanes aligning with no core cycle to spare when the latest lane took the
slower pointer crossing and the others the faster one (6.76 words apart at the
pins). If hunting starts between the lanes' markers, the lanes that hold wait no
more than 8 words before they hunt again, and all lanes then meet at their next
markers.

The lanes are aligned when every active lane holds its marker, the latest of
them has exactly 2 words in its buffer and the others at least 2, and the lane
enable field equals the active set. From then on, slot l of every frame reads
one word from lane l if that lane is active. The sample index n is 0 for the
frame that holds the markers and counts frames modulo 512.

A change of the active set can leave every remaining lane holding its marker
with more than 2 words behind it. Those lanes do not align, because each read
slot would then take a word older than the update latency allows. They drop
their markers at the fill of 12 and meet at their next markers.

Alignment is dropped, and the lanes hunt again, when an active lane underflows,
when its write side reports a slip, when a marker arrives on a word with n not
equal to 0, or when the word with n = 0 has no marker. The last two are marker
errors. Only these errors count as a loss of alignment. A realignment for a new
lane set, and a core reset, drop alignment without it.

Window memories and the fill rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a 512x32 window memory addressed by n. Once per frame, port 0
reads x[n-512] at address n and then writes x[n] to the same address.

After any restart of a lane, its engines' accumulators restart and x[n-512] is
taken as zero until 512 samples have been written. A restart is an alignment, or
the first frame of a plus dwell whose sample point found a changed bin index, and
it applies to every active lane at once. A core reset clears the fill counters as
well. The start sample is itself written with x[n-512] taken as zero, so the
513th sample from the start is the first that reads a real x[n-512]. The fill
rule is needed because the memory holds stale or unknown data after a reset, a
realignment or a bin change, and any such word would stay in the recursion and
bias every later bin power.

Port 0 is driven from registers beside the macro. A sample on the deskew output
in cycle t is read in cycle t+1 and written in cycle t+2, and its read data reach
the engines in cycle t+4. Each memory takes one sample every four cycles, so its
port 0 never has two accesses at once.

Bin engines
~~~~~~~~~~~

Each engine computes one bin of every lane with the modulated form of the
sliding DFT. Engine e of lane l uses the bin index of lane l, slot e, taken
when that lane's start sample reaches the engine. This is ``BIN_INDEX[l][e]``,
except for slot 0 while ``rotate`` is 1 (see *Bin index schedule*). Each lane
keeps a 9-bit phase p, which is 0 at the start sample and advances by its bin index k after every sample. For every sample the
engine forms

.. math::

   d = x[n] - x[n-512], \qquad y \leftarrow y + d \cdot e^{-j 2 \pi p / 512}

with a full-precision product (16 x 18 bits, no rounding) and a 44-bit
accumulator y. Because p after 512 samples is the same modulo 512, a sample
leaves the window with exactly the product it entered with, so the sum stays
exact for as long as the block runs. y differs from the DFT bin only by a unit
rotation, so its magnitude is the bin magnitude. The plain sliding DFT is not
used because a rounded twiddle inside its recursion makes a steady tone on its
own bin decay and leaves a residue from the angle error.

The twiddle is taken from two 128-entry tables, C[r] = round(131071 cos(2 pi r /
512)) and S[r] = round(131071 sin(2 pi r / 512)). With q = p[8:7] and r = p[6:0],
cos is (C, -S, -C, S)[q] and sin is (S, C, -S, -C)[q], and the product is

.. math::

   re = d_I \cos + d_Q \sin, \qquad im = d_Q \cos - d_I \sin

The difference, the twiddle look-up and the multiply are feed-forward stages.
The recursion is the accumulate stage, and each lane's state passes through
exactly four registers, because the next sample of that lane arrives four cycles
later. A sample leaves the deskew output 8 cycles before its accumulator value
(4 in the window memory access, 4 in the engine). The accumulators and phases
have no reset and are undefined until each lane's first start sample, which the
alignment frame always carries.

Bin power and scaling
~~~~~~~~~~~~~~~~~~~~~

At the last sample of every dwell, ``bin_power`` computes for each active lane
and each engine

.. math::

   y_t = y >>> 20, \qquad P = (y_{tI}^2 + y_{tQ}^2) >> \mathrm{power\_shift}

with y\ :sub:`t` 24 bits (floor) and P saturated to 32 bits unsigned. One
squarer serves all lanes and slots, one per cycle, and takes a lane as soon as
its last accumulator value arrives. P is written to the bin memory of the dwell's
polarity and streamed to the controller. The stream ends with ``pwr_done``,
4E + 2 cycles after the last accumulator value of lane 3 for E engines, so 6
cycles in this design. The ``power_shift`` used is the value sampled at the pair's
sample point, so that P\ :sub:`+` and P\ :sub:`-` of one update share one
scale.

A tone of amplitude A (in lane LSBs) on the bin gives y = 512 x 131071 x A, so
y\ :sub:`t` is close to 64A and P is 4096 A\ :sup:`2` at ``power_shift`` = 0. P
saturates for A of 1024 and above at that setting, and each step of
``power_shift`` doubles the range of power. The accumulator bound is 512 samples of
the largest lane magnitude (2\ :sup:`14` times the square root of 2), for which y
stays below 2\ :sup:`41`, inside the 44-bit accumulator.


Nulling loop
------------

Dwell sequence
~~~~~~~~~~~~~~

The loop runs while ``CTRL.run`` is 1 and the lanes are aligned. A dwell is
``settle`` frames followed by 512 integrated frames. Dwells run back to back as
plus, minus, plus, minus, and one update is made from each plus and minus pair.

Every pair begins at its sample point, the first cycle of the frame before its
plus dwell. There the controller samples ``DITHER``, ``SETTLE``, ``STEP``,
``POWER`` and the bin indices in use, takes a pending weight load and advances
the LFSR.
If a bin index differs from the value sampled at the previous sample point, the
first plus frame is tagged as a fill restart. An alignment also loads the
compared values with the indices that its start samples take. The sample point
lies one frame ahead of the dwell because the deskew takes a frame's tags when
that frame starts. For pairs that follow one another, the sample point is the last frame of
the minus dwell.

If ``run`` is 1 when the lanes become aligned, the alignment frame (n = 0) is the
sample point and the first plus dwell starts at frame n = 1. Counted from the
alignment frame, the last plus sample is then frame settle + 512 and the last
sample of the first minus dwell is frame 2(settle + 512). If ``run`` is set while
the lanes are aligned, the first frame that starts after the core sees it is the
sample point, and the plus dwell starts one frame later. At the end of a dwell
the window of every engine holds exactly that dwell's last 512 samples.

The effective weights are w + d s in a plus dwell and w - d s in a minus dwell.
The minus weights are applied when the first minus frame starts. When no update
is in flight (at the start of the loop or after a restart), the signs and d of a
new pair are applied when its first plus frame starts. Otherwise they are applied
together with the new weights when the update commits, inside the settle part of
the plus dwell, and until then the effective weights stay at those of the minus
dwell.

Dither signs
~~~~~~~~~~~~

Every weight part i has its own dither sign s\ :sub:`i`. The signs come from a
16-bit maximal-length Galois LFSR that shifts right, outputs r[0] and, when the
output is 1, XORs 0xB010 into the shifted state (taps 16, 14, 13 and 5, as in
Lowe, *A High-Performance, Hybrid Wave-Pipelined Linear Feedback Shift Register
with Skew Tolerant Clocks*, Appendix A). The state is 0xACE1 after reset. At
every sample point the LFSR advances 16 steps, and s\ :sub:`i` is +1 when the
output of step i (i = 0 to 15) is 1 and -1 otherwise. The first set of signs
after reset is therefore +1 for parts 0, 6, 7, 10, 12 and 14.

A single sign for all parts, or one step for all parts, cannot null leakage that
depends on the difference between paths, because such a term never enters the
measured difference.

Update rule
~~~~~~~~~~~

At the end of a minus dwell the controller forms the leakage difference over the
active lanes and the slots below ``BIN_ENGINES``

.. math::

   D = \sum_{lanes,\,slots} (P_+ - P_-)

as a 38-bit signed value, and the limited level

.. math::

   L = \mathrm{clamp}(D >>> \mathrm{step\_shift},\ -\mathrm{step\_max},\ +\mathrm{step\_max})

The raw step of part i is u\ :sub:`i` = -L when s\ :sub:`i` is +1 and +L
otherwise, so every part moves against its share of the measured difference. The
step is then made zero-mean, separately for the eight I parts and the eight Q
parts. With the remainder c carried from the previous update (0 after reset)

.. math::

   S = c + \sum_{p=0}^{7} u_p, \qquad m = S >>> 3, \qquad c' = S - 8m,
   \qquad \mathrm{step}_p = u_p - m

and c' (0 to 7) is kept for the next update. Every part is then limited

.. math::

   w_i \leftarrow \mathrm{clamp}(w_i + \mathrm{step}_i,\ -(511 - d),\ 511 - d)

so that the dithered weight w ± d never leaves the 10-bit range, and all 16 parts
change in the same cycle. The limit uses the d of the pair being updated. If d is
raised for the next pair, a weight at the old limit is held at the rail by the
saturation in the multiplier column until the next update limits it. The update
counter then increments, the eight new weights and the eight steps are written to
the log memories, and the update-done error bit is set. The rotation step
advances at the same edge (see *Bin index schedule*).

The zero-mean step is needed because leakage is zero whenever g\ :sub:`p`
w\ :sub:`p` is the same for every path p, at any common level, including zero. A
step with a common component would let the weights drift together with nothing
to hold their level, and the wanted beams would fade. With the zero-mean step,
the sum of the eight I parts (and that of the eight Q parts) stays within 7 of
its value after the last reset or weight load, for as long as no part reaches its
limit.

Loop gain and reset values
~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset values of the loop settings are derived from the loop gain for beams
of amplitude A = 1000 (12-bit parts) and N = 4 tracked pairs of lane and beam,
one bin on each lane.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Setting
     - Reset
     - Reason
   * - d (``DITHER``)
     - 4
     - sets the dither's own leakage floor
   * - ``step_shift``
     - 21
     - 2\ :sup:`step_shift` = d A\ :sup:`2` N / 8, half the gain of fastest
       descent
   * - ``step_max``
     - 8
     - bounds the step of an outlier difference to 8 LSB, 3% of unity
   * - ``settle``
     - 64
     - covers the block's part of the loop and an outside loop of up to 49
       samples
   * - ``power_shift``
     - 0
     - P saturates only for a tone of 1024 LSB or more on a tracked bin

A leakage tone of amplitude a in a lane gives P = 4096 a\ :sup:`2`. Through the
multipliers (a gain of 1/2048 per weight LSB), the hybrid networks and the
coupled ports, one weight LSB moves a leakage term by A/2048 lane LSB. Summed
over N tracked pairs, the curvature of the power is therefore A\ :sup:`2` N / 512
per weight part, and its trace over the 16 parts is tr = A\ :sup:`2` N / 32. P
is quadratic in the weights, so D = 2d s\ :sup:`T` grad P exactly, and the mean
step is -mu grad P with mu = 2d / 2\ :sup:`step_shift`. A step along random
signs lowers the expected power by mu \|grad P\|\ :sup:`2` and raises it by
mu\ :sup:`2` \|grad P\|\ :sup:`2` tr / 2. The loop is stable for mu below 2/tr
and fastest at mu = 1/tr. It is set to mu = 1/(2 tr), which gives

.. math::

   2^{\mathrm{step\_shift}} = 4 d\, tr = \frac{d A^2 N}{8}

or 2.0 x 10\ :sup:`6` for d = 4, so ``step_shift`` = 21. The loop becomes
unstable below ``step_shift`` = 19, where 2\ :sup:`step_shift` falls under
d tr = 5 x 10\ :sup:`5`. The gain scales with A\ :sup:`2` N and with
2\ :sup:`-power_shift`, so ``step_shift`` is lowered by one for every step of
``power_shift``, and is set again from the formula for another beam level or
another number of tracked pairs.

Every measured power contains the dither's own leakage. Averaged over the
signs, the mean of P\ :sub:`+` and P\ :sub:`-` is P(w) + d\ :sup:`2` tr / 2,
which is 10\ :sup:`6` (60 dB) at d = 4 and four times as much at d = 8. Once the
leakage nears this floor the measured sum stops falling, which favours a small d.
The reference model has no measurement noise, so it sets no lower bound on d.

In the reference model's amplifier bank (gain errors within 0.1 and phase errors
within 0.1 rad per path, an outside loop of 16 lane samples, lane l tracking beam
(l + 1) mod 8), 40 seeds with these values give a measured sum of P\ :sub:`+`
and P\ :sub:`-` in the tenth pair 4.9 dB below that of the first pair on average,
and 1.9 dB below at worst, while the wanted beams move by less than 0.06 dB.
``step_max`` limited 3 of the 400 updates. The fall is not monotonic from one
update to the next, because each update rests on one measured difference. These
are model figures only. The testbench's acceptance criterion is a fall of at
least 1 dB.

Leakage that no engine measures is not controlled. With z\ :sub:`p` = g\ :sub:`p`
w\ :sub:`p` / 256 for path p, the power gain from beam b to port l is

.. math::

   \Bigl| \frac{1}{8} \sum_{p=0}^{7} (-1)^{\mathrm{popcount}(p \,\mathrm{AND}\, x)} z_p \Bigr|^2,
   \qquad x = l \oplus b

so it depends only on the pattern x (1 to 7 for another beam), and each pattern
is shared by eight of the 56 pairs of port and other beam. The four pairs above
see patterns 1, 3 and 7. In the same model runs the leakage over all 56 pairs
fell by 1.25 dB on average over ten updates, and rose by 1.4 dB in the worst
seed. The bin indices are therefore rotated as described under *Bin index
schedule*.

Settle
~~~~~~

Because the dwells run back to back, the new weights reach the multipliers
inside the settle part of the next plus dwell. From the update latency below, the
first vector computed with them leaves the DAC pins at most 60 core cycles (15
lane samples) after the last minus sample was launched at the lane pins, after
every alignment and with up to three engines, which is 14 samples after the
first plus sample. With D\ :sub:`loop` the outside delay from the DAC pins to
the lane pins in lane samples, ``settle`` must therefore be at least
15 + D\ :sub:`loop`. The reset value of 64 covers an outside loop of up to 49
samples. A smaller value is not rejected, but the first integrated samples
then carry the old weights and the measured difference shrinks.

When written settings take effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``DITHER``, ``SETTLE``, ``STEP``, ``POWER`` and the bin indices are sampled at
each sample point and hold for that pair. Writes of ``ROTATE`` and ``BEAM_BIN``
change the bin indices in use and follow the same rule. The step settings and d
of a pair are also used for its own update, which commits during the next pair. A new bin index
restarts the fill of every lane in the first plus frame. The lane enable field is
applied one frame later, in the cycle after the first plus frame starts. If it
differs from the active set, the lanes realign and the pair is abandoned. The
update of the pair that has just ended is lost too, because its power is still in
flight at that point. ``run`` takes effect at once. Cleared, it abandons the pair
in progress, and set, it starts the loop at the next sample point. The cycle at
which a write is seen is given in the *Rutile-MPA interface* document.

Bin index schedule
~~~~~~~~~~~~~~~~~~

With one engine, every pair measures four of the 28 pairs of lane and other
beam. The tracked beams are rotated so that all seven patterns are measured,
and the loop then lowers the leakage at every pair, including those of the four
ports without a lane. At step u of the rotation, lane l tracks beam
l XOR x\ :sub:`l` with

.. math::

   x_l = ((u + 2l) \; \mathrm{mod} \; 7) + 1

and slot 0 of lane l uses the bin of that beam's channel. The table gives the
tracked beam of each lane. The rotation repeats after seven steps.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Step u
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
     - Patterns x
   * - 0
     - 1
     - 2
     - 7
     - 4
     - 1, 3, 5, 7
   * - 1
     - 2
     - 5
     - 4
     - 2
     - 2, 4, 6, 1
   * - 2
     - 3
     - 4
     - 5
     - 1
     - 3, 5, 7, 2
   * - 3
     - 4
     - 7
     - 3
     - 0
     - 4, 6, 1, 3
   * - 4
     - 5
     - 6
     - 0
     - 7
     - 5, 7, 2, 4
   * - 5
     - 6
     - 0
     - 1
     - 6
     - 6, 1, 3, 5
   * - 6
     - 7
     - 3
     - 6
     - 5
     - 7, 2, 4, 6

The four lanes track four different patterns in every step. Over the seven
steps each lane tracks each of its seven other beams once and each pattern is
measured in four steps, never missing from two steps in a row. The lanes must
not share one pattern in a step, because the dithered step then moves the six
other patterns with nothing to hold them. In the model such a rotation raised
the leakage over all pairs in 29 of the 40 seeds over 21 updates. The loop settings stay as
derived above, since every pair still tracks N = 4 pairs.

A changed index restarts the fill of every lane in the first plus frame, which
costs no measurement, because the plus window closes settle + 512 frames later
and holds only samples taken after the restart. Under the rotation this happens
in every pair that takes a new step.

Rotation in hardware
^^^^^^^^^^^^^^^^^^^^

Release 1.1 rotates the indices in the block. Software writes the bin of each
beam's channel to ``BEAM_BIN[b]`` once and sets ``ROTATE.rotate``. While
``rotate`` is 1, the index of slot 0 of lane l is ``BEAM_BIN[l XOR x_l]``,
x\ :sub:`l` taken at the current step u, in place of ``BIN_INDEX[l][0]``.
``BIN_INDEX`` keeps its stored values and reads them back, and slots 1 and up
(none in this design) keep using it. ``u_bin_rotate`` holds, beside u, a 3-bit
register per lane with the beam l XOR x\ :sub:`l`, loaded at the same edges as u
from u's next value, and gives the ``BEAM_BIN`` word of that beam. A two-way
multiplexer at the top level then picks that word or ``BIN_INDEX[l][0]`` by
``rotate``. Every select of the index therefore comes from registers alone,
never from the sample point's logic or from a decode of u, so neither lies in
the engines' phase path, which takes the index.

The step u is a 3-bit core register. It is 0 while ``run`` or ``rotate`` is 0 and
after a core reset, and advances by one, modulo 7, when an update commits, on
exactly the condition that increments ``UPDATES`` and sets update done, at the
same edge. A pair that is abandoned, or whose update a weight load drops, does
not advance it. A loss of alignment stops the loop without clearing u, so the
rotation goes on from the same step once the lanes realign. ``STATUS[10:8]``
shows u, the step that the next sample point takes.

The commit lands early in the plus dwell, after the last engine has taken its
start sample of the pair and more than 1,000 frames before the next
sample point. Every sample point therefore sees a settled index, the
controller's copy and the engines' start samples agree for the whole pair, and a
changed index tags the fill restart exactly as a software write after update done
does. Step u is used in pair u + 1 and the first two pairs both use step 0, as
under software rotation. Note that a step advanced at the sample point would
not work. The controller loads its copy from the index in use at the sample
point and the engines take the index 9 to 13 cycles later, so the second sample
point would see no change and leave the engines on step 0, and the third would
move them to step 2, so step 1 would be skipped.

Writes of ``ROTATE`` and ``BEAM_BIN`` follow the rule for ``BIN_INDEX`` writes
against the sample point. ``rotate`` has a word of its own because every
``CTRL`` write also writes ``run`` and ``lane_enable``, and a weight load or a
lane enable written as in release 1.0 must not stop the rotation.

Rotation by software
^^^^^^^^^^^^^^^^^^^^

With ``rotate`` at 0, as in release 1.0, software writes the four
``BIN_INDEX[l][0]`` itself. Step 0 is written before ``run`` is set, and step u
is written after update u, when the update-done bit is set. The indices are
sampled at the next sample point, so step u is used in pair u + 1 and the first
two pairs both use step 0. Since the update commits inside the settle part of a
plus dwell, software has the rest of that pair, about 1,130 frames (59 µs at the
reset settle count), to write the four registers. A later write only delays the
rotation by one pair. If the sample point falls between the four writes, that
pair tracks a mix of two steps, which is measured correctly because both dwells
of a pair use the same indices.

Model results
^^^^^^^^^^^^^

The reference model runs this schedule, with every step written in time, using
the reset loop settings and the 40 seeds of the amplifier bank above. The
rotation in hardware follows the same steps in the same pairs, so the figures
hold for both. The table gives the change in the leakage over all 56 pairs from
before the first update to after the last, against the same runs with fixed bins (lane l on beam l + 1). Each row is one run of
``python3 -m model.amp --seeds 1 2 ... 40 --engines 1 --step-shift 21 --summary``
with ``--updates`` and ``--schedule`` (``fixed`` or ``rotating``) set.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 16 16 18

   * - Bins
     - Updates
     - Mean change
     - Worst seed
     - Seeds without a fall
     - Largest wanted-beam change
   * - fixed
     - 10
     - -1.25 dB
     - +1.40 dB
     - 4
     - 0.053 dB
   * - fixed
     - 21
     - -1.60 dB
     - +1.32 dB
     - 3
     - 0.060 dB
   * - rotated
     - 10
     - -1.65 dB
     - +0.72 dB
     - 2
     - 0.043 dB
   * - rotated
     - 21
     - -4.00 dB
     - -1.11 dB
     - 0
     - 0.048 dB

Ten updates run steps 0 to 8, one turn and two steps, and two seeds then still
end above their start. The criterion is therefore set at 21 updates, which run
steps 0 to 19: the leakage over all 56 pairs must fall in every one of the 40
seeds, with the wanted beams within 1 dB of their level before the first
update. Every run length from 16 to 29 updates met it. Over 200 updates the
first four seeds fell by 11.5 to 13.6 dB with the rotation. With fixed bins one
of them rose by 1.0 dB and the others fell by 0.8 to 3.6 dB. Under the rotation
successive measured sums cover different pairs, so the testbench's acceptance
runs of release 1.0 keep the bins fixed. The run ``rotation_acceptance`` of
release 1.1 sets ``rotate`` and writes nothing after the start. It checks the
tracked beams of every pair against the model's rotating schedule over 21
updates, and prints the change of the leakage over all 56 pairs, computed from
the weights and the testbench's amplifier model, which must fall.

Weight loads
~~~~~~~~~~~~

A write of 1 to ``CTRL.load_weights`` requests that the stored weights take the
values of ``WEIGHT_SET``. While the loop is not running (``run`` is 0, or the
lanes are not aligned), the load is taken as soon as the core sees the request.
It waits only while the update log still reads the stored weights, up to 9 cycles
after an update, so it is taken within 16 core cycles.

While the loop runs, the load is taken at the next sample point. The update of
the pair that ends there is dropped, with no step, no log entry and the update
counter, remainders and rotation step unchanged, because its difference was
measured around the old weights. Loaded weights are not limited to plus or minus (511 - d). The
multiplier column saturates the effective weight, and the next update limits the
stored weight. A load does not clear the carried remainders.

Restart rule
~~~~~~~~~~~~

A pair is abandoned when ``run`` falls or alignment is lost or dropped, at any
time from its sample point until its update commits. This includes the interval
after the minus dwell while its power stream and the update are in flight. A pair
is also abandoned when the power stream of one of its dwells has not ended by the
time the next dwell's last frame is tagged, one frame before that frame, to avoid
waiting for a stream that never comes.

An abandoned pair leaves the stored weights, the carried remainders and the
update counter as they are, writes nothing to the log and removes the dither.
The rotation step is kept as well, except when the pair ends because ``run``
falls, which returns it to 0. The loop begins again at a new sample point, with new signs, once ``run`` is 1
and the lanes are aligned. This covers every lane restart (a lane reset, a slip,
a marker error and a change of the lane set), since each of them drops
alignment.

While the loop is not running the effective weights equal the stored weights, no
dwells run and no bin power is written. After a core reset the stored weights
are I = 256 and Q = 0 for every path.


Update latency
--------------

The update latency is counted in core cycles from the launch edge of the last
sample of a minus dwell on the latest lane, at the lane pins, to the edge at
which the new weights enter the multipliers' weight register. The
specification's limit is 64 cycles. The table is built from the depths of the
RTL as simulated unit by unit, for one engine, with lane 3 active. The lanes
align only while the latest lane, whose marker came last, holds exactly 2 words.
When its second word completes the alignment, the deskew reads every word of
that lane 5 cycles after its fill register shows it. When a change of the lane
set completes it, the reads come up to 3 cycles later.

.. list-table::
   :header-rows: 1
   :widths: 55 10 35

   * - Step
     - Cycles
     - Source
   * - Launch edge to capture edge at the pins
     - 4
     - one rx period of 52.08 ns
   * - Capture register to buffer write and Gray write pointer
     - 4
     - one rx period
   * - Pointer crossing to the first core edge that takes it
     - 1.5
     - 6 ns bound and one core period
   * - Second synchronizer stage and fill register
     - 2
     - two registers
   * - Word in hand, to the start of the frame that reads it
     - 5
     - alignment waits for exactly 2 words on the latest lane
   * - Read slots up to lane 3, deskew read and output registers
     - 5
     - one frame, and the output register that gives the hop to the window stores a cycle of its own
   * - Window memory access and bin engine
     - 8
     - 4 and 4, measured
   * - Bin power, last accumulator value of lane 3 to ``pwr_done``
     - 6
     - 4E + 2 with E = 1, measured
   * - ``pwr_done`` taken by the controller
     - 1
     - registered input
   * - Leakage difference, limit, zero-mean step and clamp
     - 4
     - to the stored weights, measured
   * - Transport to the multiplier weight register
     - 4
     - 3 or 4 with the vector cadence, measured
   * - Total
     - 44.5
     - 19.5 cycles of margin against the limit

Once the lanes are aligned, the launches and the read slots keep fixed periods,
so the latency varies between updates only by the one cycle of the vector
cadence. Between alignments it differs by up to about two cycles with the rx
clock phases, and by up to 3 more after an alignment that a change of the lane
set completes. It is shorter when lane 3 is not active.

The testbench measures the latency at the pins, from the launch of the last minus
sample on the latest lane to the first DAC vector computed with the new weights,
less the 4 edges from the weight register to the DAC pins, and reports the worst
case as ``FIGURE update_latency_cycles``.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 12 12 40

   * - Clock
     - Port and edge
     - Period
     - Setup uncertainty
     - Tree
   * - ``core_clk``
     - ``core_clk``, middle of the north edge
     - 13.02 ns
     - 0.4 ns
     - insertion within 3.5 ns, skew within 0.7 ns
   * - ``cfg_clk``
     - ``cfg_clk``, east edge
     - 26.04 ns
     - 0.8 ns
     - latency matched to ``core_clk`` at the bridge within 0.7 ns, at ss and ff
   * - ``rx_clk0`` to ``rx_clk3``
     - ``rx_clkN``, west edge
     - 52.08 ns
     - 1.5 ns
     - insertion within 3.0 ns, skew within 0.5 ns
   * - ``scan_clk`` (shift mode)
     - all six clock ports
     - 40.0 ns
     - 1.5 ns
     - the functional trees

Hold uncertainty is 50 ps for every clock. ``cfg_clk`` is generated with
``core_clk`` from the same source, at half its rate and edge-aligned, so every
``cfg_clk`` rising edge is a ``core_clk`` rising edge. Paths between the two are
timed as synchronous paths. The rx clocks are recovered by the lanes' CDRs. They
are frequency-locked to the payload reference but of unknown phase, so they are
asynchronous to the core and to each other.

Clock trees
~~~~~~~~~~~

Every tree is built from its pin by the clock tree script of the flow, which
places the trunk cells, moves the sinks onto taps and hands the taps and the
gated clock nets to the tree builder for the local trees. All trunk cells are
``clkinv_16``, and taps and local tree buffers are ``buf_16``.

The core trunk is an H-tree along the middle of the free band between the
macro halos and the north edge of the core, fed from the pin in the middle of
the north edge.

.. list-table::
   :header-rows: 1
   :widths: 14 14 32 40

   * - Level
     - Cells
     - Position along the block
     - Load
   * - 1
     - 1
     - middle
     - two branches of 573 um
   * - 2
     - 2
     - 3/8 and 5/8
     - one repeater halfway along each half
   * - 3
     - 2
     - 1/4 and 3/4
     - two branches of 573 um
   * - 4
     - 4
     - 1/8, 3/8, 5/8 and 7/8
     - the taps of two columns
   * - gate feed
     - 2
     - 1/4 and 3/4, fed from level 1
     - the gate inverters of four columns
   * - tap
     - 17
     - among the registers of each half of each of the eight columns
     - one local tree; a half with more than 320 registers is split in two at
       its middle x

Every register path thus passes four inverters and one tap from the pin. The
clock gates of each column hang on an inverter of their own, so that a gated
branch has the gate where a free branch has its tap. The gate inverters are fed
from a gate feed inverter beside level 2, which level 1 drives, so that their
wires do not load the trunk. A column with more than four gates has two gate
inverters, each placed among its half of the gates, and the gates on the trunk
are ``sdlclkp_4``. The local trees use clusters of up to 30 registers within
150 um, which keeps them to at most three levels. The tree builder puts a root
buffer of its own behind every tap. It is removed after the tree is built, and
the tap drives the first level of its tree. A leaf net whose slowest clock pin
sees more than 0.18 ns of slew at the slow corner is split in two, the second
half on a copy of its leaf buffer. Where such a net also feeds tree buffers,
its registers move to the net of the nearest of those buffers, the depth of the
rest of their tree. Every clock pin then stays under 0.15 ns at the typical
corner.

The SRAM clock pins are taken off the core net before the trees are built. Each
then gets a leaf buffer of its own, fed from the net of the nearest leaf buffer
of the free-running register tree and placed halfway to the pin. Otherwise the
tree builder gives them a macro tree of their own and clocks them ahead of the
registers.

After the trees are built, each local tree is measured at the slow corner from
its root, and an early tree gets ``clkbuf_16`` stages, ahead of its tap or after
its gate, until the middle of its arrivals is within 0.3 ns of the latest
middle of its clock. A pad stage is counted as 0.3 ns, and a tree is brought no
closer than 0.1 ns to that middle, and its latest pin no closer than 0.1 ns to
the latest pin of its clock. The widest trees thus stay early, and the insertion
is set by the latest unpadded tree. Core and cfg trees are balanced together, and each lane tree alone.

The cfg tree reaches only the AXI column, close to its pin. Its root is padded
with the same cells as the core trunk, four ``clkinv_16`` that run up and down
the column, so that each drives a wire of trunk length, and a tap among the
registers, with the gates on inverters among them beside the last one. The two trees
then meet the ``cfg_bridge`` through the same kind of loaded stages, so the
match holds at both corners. Delay cells are not used for this, because they
scale between ss and ff by 2.4 to 2.85 while the buffered trunk scales by 2.13,
and a match made with them at ss leaves the cfg-to-core paths failing hold at
ff. Hold repair after the tree covers the cfg-to-core paths that remain short at
ff.

Each lane tree has a ``buf_16`` at its pin as the root of the local tree of the
lane's input register, buffer storage, write pointer and the synchronizers of
its read pointer and resets, all in the west end. The capture gate has a
``buf_16`` of its own at the pin, because on the pin net its clock pin saw
0.27 ns of slew at the typical corner. The 31 input registers of each lane and their gate are fenced, from
detailed placement on, in an exclusive region of the core 40 um deep and 90 um
high, centred on that lane's data pins. The lane input path must hold against data that changes 1.5 ns after the
clock edge at the pins. With a lane tree of 3.0 ns this would need about 1.64 ns
of added delay on each lane input at the slow corner. The trees are about
1.3 ns, and hold repair places the remaining delay on the data side, never on
the clock.

In shift mode the one scan clock enters at every clock port, and the port
registers of the lane chains, on lane trees of about 1.3 ns, would stand more
than 1.2 ns before the mean arrival of the 22 scan port registers, most of which
sit on core and cfg trees of about 3.4 ns. The flow's ECO round on the routed
database therefore puts two ``clkbuf_16`` stages between each ``rx_clkN`` pin and
the roots of its lane (about 0.45 ns at the slow corner). They delay the whole
lane domain alike, so the lane trees' skew and the pointers' bus skew are kept,
and the lane input hold that they cost is repaired on the data side in the same
round.

The tree limits are checked by the project's tree script at the slow, typical
and fast corners, one corner to an OpenROAD session. It measures the rising
edge latency of every register and SRAM clock pin from the first cells on the
clock pin's net, through the trunk, gates and buffers, with the corner's own
delays and without the 5% derates of the constraints. Skew is the latest minus
the earliest latency of one clock. The cfg-to-core match is the difference of
the mean latencies of the ``cfg_bridge`` registers of the two clocks, and must
be within 0.7 ns.


Resets
------

Each domain has its own active-low reset port (``core_rst_n``, ``cfg_rst_n`` and
``rx_rst0_n`` to ``rx_rst3_n``). The raw reset reaches only a ``reset_sync``
beside its port, which passes both assertion and release through two flops of
its own clock. Every flip-flop that has a reset uses a synchronous reset from
that synchronizer, so every change that a reset makes is a timed path, also between
the core and cfg domains. A domain's reset therefore asserts two to three of its
clock edges after its port falls and releases two to three edges after its port
rises. A reset takes effect only while its clock runs.

A lane buffer is cleared from both sides. The core reset is synchronized into
each rx domain, and each rx reset into the core domain. The write side is held
clear while its own reset or the core reset is seen, and the read side while the
core reset or that lane's reset is seen. Both pointers and all their synchronizer
registers clear. Writes resume only after both sides are out of reset, and the
lane then realigns on its next marker.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Cleared
     - Kept, and behaviour meanwhile
   * - core
     - Stored weights (I = 256, Q = 0), LFSR state, carried remainders, dwell
       sequence, alignment and the active lane set, fill counters (the
       accumulators restart at the next start sample), bin power and update log
       sequencing, update counter, rotation step, sticky error bits,
       both sides of every lane buffer, ``dac_data`` and ``dac_valid`` (0)
     - Configuration registers (``ROTATE`` and ``BEAM_BIN`` included) and a
       pending weight load, which is taken after the reset. SRAM contents are
       not cleared. Beam input is ignored. AXI accesses to core registers and
       memories complete with SLVERR.
   * - cfg
     - Every configuration register to its reset value, ``ROTATE`` and
       ``BEAM_BIN`` included, so ``run`` and ``rotate`` become 0, the loop stops
       and the rotation step returns to 0. Interrupt enables, ``irq``, a pending
       weight load, the cfg half of the bridge
     - Core state, stored weights and memories. The stopped loop abandons an
       update in progress. The AXI port gives no ready and no response.
   * - rx_rstN_n
     - Lane N input and write side, and through its synchronizer that lane's read
       side
     - Other lanes and the core. An active lane that is aligned underflows at its
       next slot, so a slip is flagged, alignment is lost and any update in
       progress is abandoned. Lane N writes nothing meanwhile.

The resets can be applied alone or together, in any order.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Every reset must be held low for at least four rx periods, 208.32 ns (16 core
cycles, 8 cfg cycles).

The longest action a reset must complete is the clearing of the far side of a
lane buffer before the near side leaves reset. A core reset reaches the write
side of each lane through a two-flop synchronizer on that lane's clock. The level
arrives within the 6 ns crossing bound after the core edge, and the first rx
edge that samples it cleanly follows within one rx period. The second stage
follows one period later, and the next edge clears the write pointer, so the
write side is clear at most three rx periods and the crossing delay after the
core reset asserts. The core's own synchronizer can make the internal core reset
one core cycle shorter than the pulse at the pin. The pulse must therefore be at
least 3 x 52.08 + 6 + 13.02 = 175.3 ns, so at least three rx periods, and four
periods leave about 33 ns for the synchronizer aperture and the pin-to-flop
delay.

The other actions are shorter. On the core side, the internal reset asserts at
most three edges after the pin falls and every flip-flop clears at the first edge
that sees it. The cfg half of the bridge then drops a waiting request at its next
edge, at most two core cycles later, and answers it with SLVERR. The core side is
therefore clear within about 6 core cycles of the pin falling and needs fewer
than 10 core cycles (130 ns) of reset. A cfg reset clears the cfg half of the
bridge, the weight-load request and every register within four cfg cycles, and
the core half drops its acknowledge one core cycle after the request falls. An
rx reset reaches the read side in at most three core cycles and the crossing
delay (about 45 ns), while its internal pulse lasts at least three rx periods.
One minimum is set for all six resets so that one source can drive them
together.

A lane whose clock is stopped during a core reset cannot clear its write side,
so its write pointer then disagrees with the cleared read side. Once its clock
runs again, that lane must be given its own reset, with the clock running, before
it is enabled. A lane whose clock does not run during a core reset, at power-up
too, must be disabled, and given its own reset with its clock running before it
is enabled. Until that reset, while it is enabled, it can set its slip and marker
error bits and break the alignment.


Modes and scan
--------------

The block has two modes.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - the six functional clocks as above
   * - ``shift``
     - 1
     - 1
     - all six clock ports driven from one 25 MHz scan clock

The design has full scan in 11 chains (K = 11). Every flip-flop is replaced by
its scan twin after the floorplan, and the chains are stitched by location after
the first global placement, before the pins are placed. The scan enable of every
flip-flop is ``scan_en``. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Domain
     - Flip-flops
     - Chains
     - Flip-flops per chain
   * - ``core_clk``
     - 5,620
     - 6
     - 936 or 937
   * - ``cfg_clk``
     - 376
     - 1
     - 376
   * - ``rx_clk0`` to ``rx_clk3``
     - 554 each
     - 1 each
     - 554

The counts are those of the release 1.0 database (run r12). Each domain has one
chain, and each further chain goes to the domain whose chains are then the longest.
No chain may exceed 1,100 flip-flops, and six core chains leave room for pipeline
registers that the RTL may still gain. Within a domain the flip-flops are ordered
along a serpentine over upright stripes from west to east and cut into chains of
equal length. Chains never leave their clock domain, so no lockup latch is needed.
No chain ends on the first stage of a synchronizer, because that stage must drive
only the second, and a chain that reaches a first stage goes on directly into its
second stage.

Release 1.1 adds 73 flip-flops to the ``cfg_clk`` chain (``ROTATE`` and the
eight ``BEAM_BIN`` words) and 15 to one ``core_clk`` chain (the rotation step and
the four registered beam selects). The ECO stage inserts each group, in a walk
from flop to nearest flop, ahead of the chain's flop nearest to it and writes the
new chain list, so chain 0 has 449 flip-flops and chain 5 has 951, every chain
staying under 1,100.

Each scan input that reaches its first flip-flop with nothing between gets a
``buf_8`` beside its pin in the flow's ECO round on the routed database, since
every digital port must meet a buffer before logic, and the round repairs the
shift-mode hold of the scan inputs and chains on the extracted parasitics. The
flow's own timing sees only the functional mode.

The shift test drives all six clock ports from one clock with ``scan_en`` and
``test_mode`` at 1, shifts a pseudo-random pattern into every ``scan_in`` for the
longest chain's length plus 64 cycles, and expects each bit at ``scan_out`` after
exactly its chain's length.

In shift mode ``test_mode`` bypasses every reset synchronizer, so the resets act
directly from their ports. Every domain has at least one clock gate (``sdlclkp``),
whose test enable is ``scan_en``, so gated clocks run during shift.

The crossing paths listed below become paths of one clock in shift mode and keep
a hold check on their functional D inputs, which are not captured while
``scan_en`` selects the scan input. Their hold is not met at the scan clock, so
captures through these paths must be treated as unknown by the pattern
generator.


Clock-domain crossings
----------------------

Every crossing is bounded by ``set_max_delay`` of 6 ns with ``set_false_path
-hold`` in ``func`` mode. No other exception crosses a domain.

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Crossing
     - Direction
     - Synchronization
   * - Write pointer of each lane, 5-bit Gray
     - rx_clkN to core
     - two flops. Bit-to-bit skew within 1.5 ns and each bit within 6 ns.
   * - Read pointer of each lane, 5-bit Gray
     - core to rx_clkN
     - two flops, with the same skew limits
   * - Buffer words
     - rx_clkN to core
     - none. A word is read through the multiplexer beside the storage only
       after the synchronized write pointer shows it, at least two core cycles
       after it was written.
   * - Slip event of each lane
     - rx_clkN to core
     - toggle, two flops and an edge detector
   * - Lane enables
     - core to rx_clkN
     - two flops at the west end, fed by a core-domain copy placed there
   * - Core reset into each lane, lane reset into the core
     - both
     - two flops
   * - Reset ports
     - pin to own clock
     - ``reset_sync``

The skew limits apply to every Gray pointer bus at the slow, typical and fast
corners, and are measured by the project's own script
(``make pointer-skew``). A bit's delay is counted from the clock pin
of its launching register to the D pin of the first synchronizer stage, as the
``set_max_delay -ignore_clock_latency`` bound counts it. The skew of a bus is its
latest late arrival less its earliest early arrival, where each arrival is the
launching register's clock arrival plus the bit's delay, so launch clock skew
between the bits is included. The pointer skew bound keeps every
sampled pointer within one count of a value that the pointer really held. The
read pointer can advance once per core cycle while a lane hunts, so each bit must
also arrive well within one core period.

In ``shift`` mode the same paths carry ``set_false_path -hold`` on exactly their
functional D inputs, because those inputs are not captured during shift and the
core tree can be 2 ns later than a lane tree at the scan clock. Setup stays timed.


Floorplan
---------

The outline is derived by the floorplan script from the synthesized netlist of the frozen RTL (see RTL freeze)
and the macro sizes in their LEF abstracts. The figures below are those of that synthesis.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Size
     - Area
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``, 4 instances
     - 683.1 x 416.54 um
     - 1.138 mm\ :sup:`2`
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8``, 4 instances
     - 479.78 x 397.5 um
     - 0.763 mm\ :sup:`2`
   * - Standard cells after synthesis, 43,057 instances
     -
     - 0.440 mm\ :sup:`2`
   * - Total
     -
     - 2.341 mm\ :sup:`2`

At the starting utilization of 46%, which counts macro area as the floorplan tool does, the core needs
5.09 mm\ :sup:`2`. At 4:1, rounded to the placement rows and sites, the core is 4,549.40 x 1,120.64 um
(5.098 mm\ :sup:`2`, 45.92%) and the die, with the core inset by about 10 um on every side, is 4,569.64 x
1,142.40 um (5.220 mm\ :sup:`2`). The long edges face north and south, towards the neighbouring blocks. Because
the outline is set by the macro row, the standard cells fill only a small part of the area left between the
macros and their halos.

Sites
~~~~~

Every macro has a 10 um halo. The eight macros in one row would need 4,652 um without halos, so the four
256x32 macros are stacked in pairs. The row runs the length of the block as five sites, west to east. The x
coordinates below are those of the placed macros in the die.

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 50

   * - Site
     - x (um)
     - Width (um)
     - Content
   * - Windows
     - 10.1 to 2,999.4
     - 2,989.3
     - ``u_win0`` to ``u_win3`` from x = 30.4, 775.2, 1,519.9 and 2,264.7, with gaps of 61.6 um. Lane
       capture, buffers and deskew in the north-west corner, bin engines in the north band.
   * - Bin stack
     - 2,999.4 to 3,499.1
     - 499.8
     - ``u_bin_neg`` under ``u_bin_pos``, ``bin_power`` at its north-west corner
   * - Datapath column
     - 3,499.1 to 3,952.5
     - 453.3
     - beam pins above, ``beam_in``, ``hybrid_net``, ``weight_mult`` and ``dac_out`` from north to south, DAC
       pins below. ``null_ctrl`` and ``update_log`` in its upper part.
   * - Log stack
     - 3,952.5 to 4,452.3
     - 499.8
     - ``u_log_step`` under ``u_log_weight``
   * - AXI column
     - 4,452.3 to 4,559.5
     - 107.3
     - AXI pins, ``axi_slave``, ``cfg_regs`` and ``cfg_bridge``. At least 100 um.

The datapath column is 500 um nominal and is the site that narrows when the outline is short, so that the AXI
column keeps at least 100 um (with one halo of spare for the macros' snapping to the grid).

The window row sits low, at y = 149.75 to 566.29 um, and the band below it carries the windows' port-1 read
data and addresses east to the bridge. The stacks have their lower macros at y = 141.59 to 539.09 um and their
upper ones at 603.99 to 1,001.49 um, with a 64.9 um channel between them for the port-1 read data. The 192-bit
buses cross the narrow width of the block inside the datapath column and never leave it.

Each macro row is placed so that its top edge lies between 0.3 and 0.9 um above a cell boundary of the global
router's 6.9 um grid. An edge deep inside a routing cell leaves the cell almost no tracks, and in an earlier
placement the nets along the window tops overflowed there.

The window gaps are 61.6 um wide (60 um and the snapping slack), so 41.6 um lie between the halos. Each carries the port-1 read data,
clock and two address bits of its windows, which face south while the read register sits north beside the
port-0 logic (about 35 nets a window), and one met4 strap pair. With 20 um gaps, global routing overflowed
inside every gap (run r2). The gaps and the stack channels carry soft placement blockages, so that the placer
leaves them to the router.

SRAM pins and orientation
~~~~~~~~~~~~~~~~~~~~~~~~~

The pin sides below are those of the LEF abstracts in R0. Signal pins on the west
and east faces are on met3, and those on the north and south faces on met4.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Pins
     - 512x32 in R0
     - 256x32 in R0
   * - ``din0``, ``dout0``, ``wmask0``
     - south
     - south
   * - ``addr0``
     - 7 west (y = 141 to 185), 2 south
     - 7 west (y = 129 to 171), 1 south
   * - ``clk0``, ``csb0``, ``web0``
     - west, y = 40 to 50
     - ``clk0`` south, ``csb0`` and ``web0`` west, y = 28 to 36
   * - ``dout1``, ``clk1``
     - north
     - north
   * - ``addr1``
     - 5 east (y = 68 to 97), 2 north, 2 south
     - 3 east (y = 68 to 83), 1 north, 4 south
   * - ``csb1``
     - east, y = 395.9
     - east, y = 382.4
   * - ``vccd1``, ``vssd1``
     - met4 along the west and east edges, met3 along the north and south edges
     - as for the 512x32

Macros are placed without 90-degree rotation. The orientations put the port-0
data towards the logic that drives it and let neighbouring windows share gaps for
like pins.

.. list-table::
   :header-rows: 1
   :widths: 20 12 22 23 23

   * - Instance
     - Orientation
     - Port-0 data faces
     - Port-0 control faces
     - Port-1 read data faces
   * - ``u_win0``, ``u_win2``
     - MX
     - north
     - west
     - south
   * - ``u_win1``, ``u_win3``
     - R180
     - north
     - east
     - south
   * - ``u_bin_pos``, ``u_log_weight``
     - MX
     - north
     - west
     - south, into the channel
   * - ``u_bin_neg``, ``u_log_step``
     - R0
     - south
     - west
     - north, into the channel

The gaps between ``u_win0`` and ``u_win1`` and between ``u_win2`` and ``u_win3``
carry port-1 address pins, and the gap between ``u_win1`` and ``u_win2`` carries
port-0 control. The port-0 control of ``u_win3`` faces that of the bin stack. The
port-1 address pins of every stacked macro face east, towards the bridge. Port 1
of each macro has address pins on three faces, so its address register is placed
beside the east face and the other address pins are reached around the macro.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Edge
     - Pins
     - Content
   * - North
     - 195
     - ``beam_data``, ``beam_valid`` above the datapath column (2.6 um mean
       pitch), ``core_clk`` and ``core_rst_n`` at the middle of the edge
   * - South
     - 227
     - ``dac_data``, ``dac_valid`` below the datapath column, scan ports west of
       them
   * - West
     - 136
     - lanes, rx clocks and rx resets, in the upper half beside the lane logic
   * - East
     - 117
     - AXI4-Lite, ``irq``, ``cfg_clk`` and ``cfg_rst_n``

Signals route on met1 to met4.


Power grid
----------

The grid uses met1 rails along the standard-cell rows, met4 straps running north
to south over the standard-cell areas and in the gaps between macros, and met5
straps running east to west across the whole block. The met5 straps cross the
macros and connect to each SRAM's met4 supply pins on its west and east edges.
Block supply pins are the met5 straps at the west and east edges, and the parent
grid must continue them at the same pitch and offset.

The first estimate uses 3.2 um met5 straps with one VDD and one VSS strap every
60 um, and 1.6 um met4 strap pairs every 100 um over the standard cells. With the
specification's macro figures (4 mW per 512x32 and 3 mW per 256x32, 28 mW
together) and an assumed 40 mW of logic until the first power report, each rail
carries about 38 mA, or 2.1 mA on each of its 18 met5 straps. Fed from both ends,
a 4,580 um strap of met5 (0.0285 ohm per square, about 41 ohm) drops about I R / 8
= 11 mV, 0.7% of the 1.60 V slow-corner supply. The rest of the 3% limit per rail
(48 mV) covers the met4 straps, the vias and the met1 rails, and is checked by the
static IR analysis of each routed run. The limit is the block's own share, from
its met5 pins to the cells, and the chip grid's drop to those pins comes on top of
it.

As built in release 1.0 (run r12), each rail has 41 met5 straps of 1.60 um at a
pitch of 27.20 um. The sign-off command's static analysis, with every met5 pin as
an ideal source, gives 0.687 mV (0.038%) at the workload's 120.3 mW, of which the
SRAMs' stated power is 56.9 mW, so the figure is an estimate. Fed only from both
ends, each strap would drop about 16.5 mV (1.0%) at its middle, an estimate made
by hand that the integration notes derive. The block takes 1.5% of the 3% per rail
and leaves the rest to the chip grid.


RTL freeze
----------

The RTL is frozen at commit d0f20a8, whose synthesis gives the outline above. The scan ports were the last
change (eleven chains). A later change to the RTL needs a reason from a report, a review or a failing test, and
is made with the specification, the bench and the outline brought up to date.

Two changes followed the freeze. The deskew's sample stream has an output register behind its read stage, so that
the hop from the lane buffers to the four window stores gets a core cycle of its own (run r6's worst setup path
ran from the alignment flag to a sample register across the north band). It adds 49 registers, which the outline
holds, and one cycle to the update latency table. The bench's worst update latency did not move (42.42 cycles in
the first acceptance run, 42.82 in the second), which is consistent with the transport step taking 3 cycles in
place of 4 with the vector cadence. The second raised the deskew hold limit from 7 to 8 words,
after the bench's ``deskew_margin`` run found the lanes aligning with no core cycle to spare at a 6-word skew
with the latest lane on the slower pointer crossing; the margin at that worst phase is now 3 core cycles.

Release 1.1 changes the RTL again, for the bin index rotation (see *Bin index schedule*), as a functional ECO on
the release 1.0 database. The release 1.0 RTL, constraints and flow scripts stay as frozen, so ``make`` still
rebuilds the release 1.0 database. The changes to the RTL and the testbench are patches under ``eco/``, which the
build applies to a copy of ``rtl/`` and ``tb/``. The patch adds ``bin_rotate`` and its connections. Its registers
are plain enable flip-flops without clock gates of their own, because a new gate hung on a leaf net would put its
flip-flops a gate delay behind the rest of the domain and expose the write paths and the new scan hops to hold
failures at the fast corner.
