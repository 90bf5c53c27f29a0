Rutile-MPA interface
====================

This document specifies what is seen at the ports of ``rutile_mpa``, in its
registers and in its memories. The function behind them is given in the
*Rutile-MPA specification*. Where two requests can meet on one address or
resource, the outcome is given below, or it is stated that either order is
correct.

This document describes release 1.1, which adds bin index rotation in hardware
to release 1.0 as a functional ECO. The rotation is set up through the
``ROTATE`` and ``BEAM_BIN`` registers and shows its step in ``STATUS[10:8]``.
With ``ROTATE.rotate`` at 0 the block behaves as release 1.0 everywhere except
at those words and that field.


Ports
-----

The top module has one parameter.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Parameter
     - Default
     - Meaning
   * - ``BIN_ENGINES``
     - 1
     - bins tracked per lane (1 to 3), and the number of bin engines. The block
       is built with 1.

Every input is driven by a ``sky130_fd_sc_hd__buf_4`` and every output drives
15 fF. Beam, DAC and AXI delays count from the mean clock arrival at the
registers, and lane delays from the clock pin. Input delays give the earliest and
latest time at which the input changes after the clock edge, and output delays
the time that the receiver needs before its edge.

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 20 14 26

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
   * - ``core_clk``
     - 1
     - in
     - core
     - north, middle
     - 13.02 ns
   * - ``core_rst_n``
     - 1
     - in
     - asynchronous
     - north, middle
     - 6 ns to its synchronizer
   * - ``cfg_clk``
     - 1
     - in
     - cfg
     - east
     - 26.04 ns, edge-aligned with ``core_clk``
   * - ``cfg_rst_n``
     - 1
     - in
     - asynchronous
     - east
     - 6 ns to its synchronizer
   * - ``rx_clk0`` to ``rx_clk3``
     - 1 each
     - in
     - rx_clkN
     - west
     - 52.08 ns nominal
   * - ``rx_rst0_n`` to ``rx_rst3_n``
     - 1 each
     - in
     - asynchronous
     - west
     - 6 ns to its synchronizer

Every reset is active low, and its minimum length is given in the specification
under Resets. In shift mode all six clock ports carry the 25 MHz scan clock.

Data ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 10 36

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
   * - ``beam_data``
     - 192
     - in
     - core_clk
     - north
     - input delay 0 to 5.2 ns
   * - ``beam_valid``
     - 1
     - in
     - core_clk
     - north
     - input delay 0 to 5.2 ns
   * - ``dac_data``
     - 192
     - out
     - core_clk
     - south
     - output delay 5.9 ns max, 0 min
   * - ``dac_valid``
     - 1
     - out
     - core_clk
     - south
     - output delay 5.9 ns max, 0 min
   * - ``lane0_data`` to ``lane3_data``
     - 32 each
     - in
     - rx_clkN
     - west
     - changes 1.5 to 23 ns after ``rx_clkN`` at the pins
   * - ``irq``
     - 1
     - out
     - cfg_clk
     - east
     - output delay 13 ns

The bus formats are given in the specification under Formats.

AXI4-Lite ports
~~~~~~~~~~~~~~~

Every AXI port is on the east edge and timed against ``cfg_clk``, with 13 ns of
input delay and 13 ns of output delay.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Width
     - Dir
     - Use
   * - ``axi_awaddr``
     - 16
     - in
     - write byte address
   * - ``axi_awvalid``, ``axi_awready``
     - 1, 1
     - in, out
     - write address handshake
   * - ``axi_wdata``
     - 32
     - in
     - write data
   * - ``axi_wstrb``
     - 4
     - in
     - ignored, every write is a full word
   * - ``axi_wvalid``, ``axi_wready``
     - 1, 1
     - in, out
     - write data handshake
   * - ``axi_bresp``
     - 2
     - out
     - OKAY (00) or SLVERR (10)
   * - ``axi_bvalid``, ``axi_bready``
     - 1, 1
     - out, in
     - write response handshake
   * - ``axi_araddr``
     - 16
     - in
     - read byte address
   * - ``axi_arvalid``, ``axi_arready``
     - 1, 1
     - in, out
     - read address handshake
   * - ``axi_rdata``
     - 32
     - out
     - read data, 0 with SLVERR
   * - ``axi_rresp``
     - 2
     - out
     - OKAY (00) or SLVERR (10)
   * - ``axi_rvalid``, ``axi_rready``
     - 1, 1
     - out, in
     - read data handshake

Scan
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 10 40

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
   * - ``scan_en``
     - 1
     - in
     - scan_clk
     - south
     - 0 in func, 1 in shift, 10 ns input delay in shift
   * - ``test_mode``
     - 1
     - in
     - static
     - south
     - 0 in func, 1 in shift
   * - ``scan_in``
     - 11
     - in
     - scan_clk
     - south
     - input delay 10 ns in shift
   * - ``scan_out``
     - 11
     - out
     - scan_clk
     - south
     - output delay 10 ns in shift

``scan_out`` is tied to 0 in the RTL. The chains are stitched after the first
global placement, and the specification lists them by clock domain.


Port behaviour
--------------

Beam and DAC
~~~~~~~~~~~~

A beam vector is taken in every cycle in which ``beam_valid`` is 1, except the
cycle directly after an accepted vector. A vector in that cycle is dropped and
sets the beam cadence bit of ``ERRORS``. A vector whose ``beam_valid`` is 1 in
cycle c gives ``dac_valid`` in cycle c + 8. ``dac_valid`` is 1 for one cycle per
vector, and ``dac_data`` holds its vector until the next one.

Lanes
~~~~~

Every lane word is taken on each rising edge of its ``rx_clkN``. The lanes have
no handshake. The sender must set the marker on the first sample of every block
of 512 samples, at the same sample on every lane, and the lanes may arrive up to
6 words apart. Words of a lane outside the active set are not written.

AXI4-Lite
~~~~~~~~~

Addresses are byte addresses of 32-bit words. Address bits 1:0 are ignored, so
an unaligned address reaches the word that contains it. ``axi_wstrb`` is ignored
as well, and every write is a full word. The block has no protection ports, and
it answers every access with OKAY or SLVERR.

Reads and writes are served independently, with at most one of each
outstanding. ``axi_awready``, ``axi_wready`` and ``axi_arready`` are 1 while the
block can take that transfer. Each falls at the edge that takes its transfer and
rises again at the edge of the response handshake. The write address and
data can arrive in either order or in the same cycle, and the write is performed
once both are taken.

Core registers and memories are reached through a bridge that serves one access
at a time. Its cfg half and core half exchange a request and an acknowledge in a
four-phase handshake, and the core half also reports whether the core is out of
reset. Responses come at the cfg edges below, counted from the handshake (for a
write, the later of the address and data handshakes). ``bvalid`` or ``rvalid``
rises at the n-th cfg edge after the handshake edge.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Access
     - ``bvalid`` or ``rvalid`` at
   * - cfg register, unmapped address, write to a read-only register or memory,
       also while the core is in reset
     - first edge
   * - core register or memory, core in reset
     - second edge, SLVERR
   * - core register or memory, core in reset, bridge ending an access of the
       other channel
     - third edge, SLVERR
   * - core register or memory, bridge free
     - fifth edge
   * - core register or memory, bridge serving the other channel
     - up to five edges later than when free

When the core enters reset while the bridge serves an access, the access ends
with SLVERR at the first cfg edge that sees the core in reset.

A read and a write meet when the read address handshake falls in the same cfg
cycle as the later of the write address and write data handshakes. The read is
then served first, and a read of the register being written returns the value
before the write. A read and a write that do not meet are served in the order of
those handshakes.

SLVERR is returned, and a write changes nothing, for:

* a read or write of an unmapped address (read data 0)
* a write to a read-only register or to a memory
* any access to a core register or memory while the core is in reset

A write to ``BIN_INDEX`` of a slot at or above ``BIN_ENGINES`` is answered with
OKAY and ignored.

Interrupt
~~~~~~~~~

``irq`` is the OR of ``ERRORS & IRQ_ENABLE``, registered on ``cfg_clk``. It is a
level, and rises within two cfg cycles of the event that sets an enabled bit. It
falls within two cfg cycles after the last enabled bit is cleared.


Registers
---------

Unused bits read 0 and are ignored on write. The domain column gives the clock
domain that holds the register, which decides the reset that clears it.

.. list-table::
   :header-rows: 1
   :widths: 16 13 8 8 15 40

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - cfg
     - 0x524D5041
     - [31:0] block identifier
   * - 0x0004
     - ``CTRL``
     - RW
     - cfg
     - 0x000000F0
     - [0] ``run``. [1] ``load_weights``. [7:4] ``lane_enable``, bit 4+l for lane l
   * - 0x0008
     - ``DITHER``
     - RW
     - cfg
     - 0x00000004
     - [5:0] dither step d
   * - 0x000C
     - ``SETTLE``
     - RW
     - cfg
     - 0x00000040
     - [9:0] settle frames per dwell
   * - 0x0010
     - ``STEP``
     - RW
     - cfg
     - 0x00000815
     - [5:0] ``step_shift``. [15:8] ``step_max``
   * - 0x0014
     - ``POWER``
     - RW
     - cfg
     - 0x00000000
     - [4:0] ``power_shift``
   * - 0x0018
     - ``IRQ_ENABLE``
     - RW
     - cfg
     - 0x00000000
     - [10:0] enable of each ``ERRORS`` bit
   * - 0x001C
     - ``ROTATE``
     - RW
     - cfg
     - 0x00000000
     - [0] ``rotate``, 1 to take slot 0 of every lane from ``BEAM_BIN`` by the
       rotation step
   * - 0x0020
     - ``STATUS``
     - RO
     - core
     - 0x00000000
     - [0] aligned. [1] loop running. [2] polarity, 1 in a minus dwell.
       [7:4] active lanes. [10:8] rotation step
   * - 0x0024
     - ``ERRORS``
     - RW1C
     - core
     - 0x00000000
     - [3:0] slip of lane l. [7:4] marker error of lane l. [8] beam cadence.
       [9] update done. [10] alignment lost
   * - 0x0028
     - ``UPDATES``
     - RO
     - core
     - 0x00000000
     - [15:0] updates made since reset, wrapping
   * - 0x0040 + 4(4l + s)
     - ``BIN_INDEX[l][s]``
     - RW
     - cfg
     - 0x00000000
     - [8:0] bin index of lane l, slot s. Slots at or above ``BIN_ENGINES`` read 0.
       Slot 0 is not used while ``rotate`` is 1, but keeps its value.
   * - 0x0080 + 4p
     - ``WEIGHT_SET[p]``
     - RW
     - cfg
     - 0x01000000
     - weight word of path p, loaded on request. Reads return the weight word,
       sign-extended.
   * - 0x00A0 + 4b
     - ``BEAM_BIN[b]``
     - RW
     - cfg
     - 0x00000000
     - [8:0] bin of the channel of beam b (b = 0 to 7)
   * - 0x00C0 + 4p
     - ``WEIGHT[p]``
     - RO
     - core
     - 0x01000000
     - stored weight word of path p

A weight word holds the I part in bits 31:16 and the Q part in bits 15:0, each
sign-extended from 10 bits. Writes to ``WEIGHT_SET`` use bits 25:16 and 9:0.
``WEIGHT`` shows the stored weight, without dither.

Writing 1 to ``CTRL.load_weights`` requests a weight load, and the bit reads 1
until the load is taken. Writing 0 has no effect, so a request cannot be
withdrawn. Every ``CTRL`` write also writes ``run`` and ``lane_enable``, so a
load request must carry their current values.

``STATUS.loop running`` is 1 from the sample point of the first pair, one frame
before its plus dwell, until the loop stops or a pair is abandoned.
``STATUS.polarity`` is 1 during the frames of a minus dwell.

While ``rotate`` is 1, slot 0 of lane l uses ``BEAM_BIN[l XOR x]`` in place of
``BIN_INDEX[l][0]``, with x = ((step + 2l) mod 7) + 1, where step is the rotation
step. Slots 1 and up keep ``BIN_INDEX``. ``STATUS.rotation step`` (0 to 6) is the
step that the next sample point takes. It is 0 while ``run`` or ``rotate`` is 0,
and advances by one, modulo 7, at the core edge at which ``UPDATES`` increments
and update done is set. A pair that is abandoned, or whose update a weight load
drops, does not advance it. A loss of alignment holds it, and it returns to 0
when ``run`` or ``rotate`` is cleared. Writing 1 to ``ROTATE`` while it is 1
leaves the step as it is. The schedule is given in the specification under
*Bin index schedule*.

The ``ERRORS`` bits are sticky. Writing 1 to a bit clears it, and writing 0
leaves it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bit
     - Set when
   * - slip, lane l
     - a word of lane l was dropped because its buffer was full, or a read slot
       of the aligned lanes found lane l empty
   * - marker error, lane l
     - with the lanes aligned, lane l had a marker at n other than 0, or none at
       n = 0
   * - beam cadence
     - a beam vector was dropped for arriving in the cycle after an accepted one
   * - update done
     - an update was applied to the stored weights
   * - alignment lost
     - alignment was dropped by an underflow, a slip or a marker error. A
       realignment for a new lane set does not set it.


Memory map
----------

.. list-table::
   :header-rows: 1
   :widths: 18 16 10 56

   * - Byte address
     - Name
     - Words
     - Word address
   * - 0x1000 + 0x800 l
     - ``WINDOW[l]``
     - 512
     - + 4n, n the sample index (0 to 511)
   * - 0x3000
     - ``BIN_POS``
     - 256
     - + 4(16u + 4l + s), u the update number modulo 16
   * - 0x3400
     - ``BIN_NEG``
     - 256
     - + 4(16u + 4l + s), as ``BIN_POS``
   * - 0x3800
     - ``LOG_WEIGHT``
     - 256
     - + 4(8u + p), u the update number modulo 32
   * - 0x3C00
     - ``LOG_STEP``
     - 256
     - + 4(8u + p), as ``LOG_WEIGHT``

Every memory is read-only from AXI. The addresses not listed here or under
Registers are unmapped (0x002C to 0x003C, 0x00E0 to 0x0FFC and 0x4000 to
0xFFFC). The words of ``ROTATE`` and ``BEAM_BIN`` (0x001C and 0x00A0 to 0x00BC)
were unmapped in release 1.0, which answered them with SLVERR and read data 0.

The update number u of a pair is the value of ``UPDATES`` at the end of each of
its dwells, counted modulo 16 in the bin memories and modulo 32 in the log. The
first pair after reset has u = 0, and its update, once made, is logged at u = 0
and leaves ``UPDATES`` at 1. The update of a pair commits early in the next plus
dwell, so the next pair has u + 1. A pair that is abandoned, or whose update a
weight load drops, leaves ``UPDATES`` unchanged, and the next pair reuses its
number.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Memory
     - Word
   * - ``WINDOW[l]``
     - the latest sample of lane l with index n. Bits 29:15 I, bits 14:0 Q,
       bits 31:30 zero.
   * - ``BIN_POS``, ``BIN_NEG``
     - the bin power P of lane l, slot s at the end of the plus or minus dwell of
       pair u, unsigned. Written only for active lanes and slots below
       ``BIN_ENGINES``. With ``rotate`` at 1, slot 0 holds the power of the beam
       that the pair's rotation step selects.
   * - ``LOG_WEIGHT``
     - the stored weight of path p after update u, as a weight word
   * - ``LOG_STEP``
     - the zero-mean step of path p in update u, before the limit of the weight.
       Bits 31:16 I step, bits 15:0 Q step, each sign-extended from 10 bits.

No reset clears a memory. A word that has not been written since power-up reads
as an undefined value. The powers of an abandoned pair stay in the bin memories
until a later pair with the same u overwrites them.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AXI read of a memory word that the controller writes in the same cycle
       (window, bin or log memory)
     - The read returns the new word. Seen from AXI, a read that overlaps the
       write returns the old or the new word, never a mixture.
   * - AXI reads of a memory or of ``WEIGHT`` across an update
     - Each word is all old or all new. A sweep can mix updates, so ``UPDATES``
       is read before and after it to detect this.
   * - AXI read of ``STATUS``, ``UPDATES`` or ``WEIGHT`` while the core changes it
     - The value of one core cycle, taken while the bridge serves the read. An
       ``UPDATES`` value and the ``WEIGHT`` words read after it belong to that
       update or a later one.
   * - AXI read of ``STATUS`` and the commit of an update in the same core cycle
     - The rotation step before or after the commit. Either is correct. The step
       advances at the same edge as ``UPDATES`` and update done, so a ``STATUS``
       read served after a read that shows an update's ``UPDATES`` value or its
       update done bit shows the step after that update or a later one (0 once
       ``run`` or ``rotate`` is 0).
   * - AXI read and write of one register that meet (handshakes in the same
       cfg cycle)
     - The read is served first and returns the value before the write.
       Requests that do not meet are served in the order of their handshakes.
   * - Write address and write data
     - Either order, or the same cycle.
   * - Access to a core register or memory while the core is in reset, or when
       the core enters reset during the access
     - SLVERR, read data 0, and a write changes nothing.
   * - Access to a core register or memory within 4 core cycles after
       ``core_rst_n`` rises
     - SLVERR or normal completion. Either is correct.
   * - W1C write to ``ERRORS`` and a new event on the same bit in the same cycle
     - The event wins and the bit stays set. The clear acts in one core cycle,
       the first in which the core half of the bridge holds the request, before
       the response.
   * - ``ERRORS`` read and a new event in the same cycle
     - The read may or may not show the event. The bit is set from the next cycle.
   * - Write of ``DITHER``, ``SETTLE``, ``STEP``, ``POWER`` or ``BIN_INDEX`` and
       the sample point of a pair
     - A write answered before the frame of the sample point is used in that
       pair. A write answered during that frame is used in that pair or in the
       next one. Either is correct.
   * - Write of ``BIN_INDEX`` during the first three frames of a plus dwell
     - An engine takes the bin index when a lane's start sample reaches it, so
       the new index may be used in that pair. Either way the fill restarts again
       at the next sample point.
   * - Write of ``ROTATE`` or ``BEAM_BIN`` and the sample point of a pair
     - As for ``BIN_INDEX``. A write answered before the frame of the sample point
       is used in that pair, and one answered during that frame in that pair or in
       the next. Either is correct.
   * - Write of ``ROTATE`` or ``BEAM_BIN`` during the first three frames of a plus
       dwell
     - As for ``BIN_INDEX``. The new index may be used in that pair, and the fill
       restarts again at the next sample point.
   * - ``rotate`` or ``run`` cleared in the core cycle of a commit
     - The rotation step is 0 afterwards. The clear wins over the advance.
   * - Write of ``lane_enable`` and the first frame of a plus dwell
     - A write answered before that frame is applied there. A write answered
       during that frame is applied there or at the next plus dwell. Either is
       correct.
   * - ``lane_enable`` write while the lanes are aligned and the loop is stopped
     - Not applied until alignment is lost or a plus dwell starts.
   * - ``run`` cleared during a dwell, or while an update is in flight
     - The pair is abandoned at once and the dither removed.
   * - ``run`` set while the lanes are aligned
     - The first plus dwell starts at the second frame boundary after the core
       sees it.
   * - ``load_weights`` written while a load is pending
     - Merged with the pending load, or a second load of the same values. Either
       is correct.
   * - ``WEIGHT_SET`` written while a load is pending
     - The load takes the old or the new value. Either is correct, so
       ``WEIGHT_SET`` is written before the request.
   * - Weight load while the loop runs
     - The load is taken at the next sample point, and the update of the pair
       that ends there is dropped. The rotation step does not advance.
   * - Weight load while the loop is not running
     - Taken within 16 core cycles of the request.
   * - Beam vector during a core reset
     - Ignored.


Resets at the ports
-------------------

Each reset acts at its port as follows. The specification gives what each reset
clears inside the block.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While in reset
     - After release
   * - ``cfg_rst_n``
     - By the fourth cfg edge after the port falls, every AXI ready, ``bvalid``,
       ``rvalid`` and ``irq`` are 0. An access in progress is abandoned without a
       response, so the AXI master is reset with it.
     - The ready outputs rise at the third or fourth cfg edge after the port
       rises. An access offered in the first cycle is taken then.
   * - ``core_rst_n``
     - By the fourth core edge after the port falls, ``dac_valid`` and
       ``dac_data`` are 0, beam vectors are ignored and core accesses answer
       SLVERR. Every lane stops writing within four rx cycles.
     - Beam vectors are taken from the third or fourth core edge after the port
       rises. Core accesses complete normally from the fifth. The lanes realign on
       their next markers.
   * - ``rx_rstN_n``
     - Lane N stops writing within four rx cycles. An aligned, active lane N ends
       alignment at its next read slot.
     - Lane N words are written again within eight rx cycles, and the lanes
       realign on their next markers.

The cfg reset clears ``ROTATE`` and every ``BEAM_BIN`` word to 0, so slot 0 of
every lane returns to ``BIN_INDEX``. The core reset clears the rotation step.
Because ``run`` and ``rotate`` are 0 after a cfg reset, the step reads 0 after
either reset, and a rotation started again begins at step 0. A core reset alone
keeps ``ROTATE`` and ``BEAM_BIN``, and the loop resumes at step 0 once the lanes
realign.
