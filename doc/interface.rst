Interface of tsa
================

The block has two clock domains. The main domain runs on ``clk`` and holds the
front end, the history buffer, the search and the lock control. The register
domain runs on ``reg_clk`` and holds only the request/acknowledge bridge. This
document gives everything that is seen at the ports and registers. The
arithmetic behind the reported values is in the specification (*Honeyeater-TSA
specification*, sections "Differential sector code" to "Lock and loss").

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 952 ps (1.05 GHz) in mode ``func``, 5 ns in mode ``shift``.
   * - ``rst_n``
     - in
     - 1
     - async
     - Main-domain reset, active low.
   * - ``sym_valid``
     - in
     - 1
     - ``clk``
     - A beat is on ``sym_data`` in this cycle.
   * - ``sym_data``
     - in
     - 1024
     - ``clk``
     - One beat: 64 symbols of each polarization. Lane ``j`` is
       ``sym_data[16j+15:16j]``.
   * - ``msg_valid``
     - out
     - 1
     - ``clk``
     - One-cycle pulse that carries a message.
   * - ``msg_position``
     - out
     - 15
     - ``clk``
     - Symbols from the message's reference beat to the next TS start.
   * - ``msg_template``
     - out
     - 3
     - ``clk``
     - Matching template: {received polarization, Y template, conjugated}.
   * - ``msg_locked``
     - out
     - 1
     - ``clk``
     - 1 in a lock message, 0 in a loss message.
   * - ``reg_clk``
     - in
     - 1
     -
     - Register-port clock, 4 ns (250 MHz), asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register-domain reset, active low.
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Access request, held until acknowledged.
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - Byte address. Bits 1:0 are ignored.
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - One-cycle acknowledge that completes the access.
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid in the acknowledge cycle of a read.
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_in``
     - in
     - 16
     - see below
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - see below
     - Scan chain outputs.

Scan chains 0 to 14 shift on ``clk`` and chain 15 on ``reg_clk``. The chains
are stitched after placement, so the RTL ties ``scan_out`` low.

Port timing
-----------

All figures are for mode ``func`` at the slow corner and count from the mean
clock arrival at the block's registers. Every input is assumed to be driven by
``BUFx2_ASAP7_75t_L`` and every output sees 4 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Input delay (min, max)
     - Output delay (min, max)
   * - Symbol bus
     - ``sym_valid``, ``sym_data``
     - 0, 380 ps
     -
   * - Message
     - ``msg_*``
     -
     - 0, 430 ps
   * - Register port
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - 0, 2.0 ns
     - 0, 2.0 ns
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 0, 20% of the period
     - 0, 20% of the period

In mode ``shift`` both clocks run at 5 ns and every port has 0 to 20% of its
clock's period. ``rst_n`` and ``reg_rst_n`` are asynchronous and each passes a
two-flop synchronizer in its own domain.

Symbol bus
----------

The compensator drives one beat on every cycle in which ``sym_valid`` is high.
There is no back-pressure: the block takes every valid beat while the main
domain is out of reset. Within a beat, lane ``j`` is the ``j``-th symbol in
time, and its 16 bits are:

.. list-table::
   :header-rows: 1

   * - Bits of lane ``j``
     - Field
   * - 3:0
     - X polarization, in-phase (I), 4-bit two's complement
   * - 7:4
     - X polarization, quadrature (Q)
   * - 11:8
     - Y polarization, I
   * - 15:12
     - Y polarization, Q

The symbols on ``sym_data`` in a cycle with ``sym_valid`` low are ignored, and
the next valid beat follows the last one directly in the symbol stream. Lane 0
of a beat therefore follows lane 63 of the previous valid beat.

Capture latency is exactly four cycles. A beat sampled at rising edge 0 is
written into the history buffer by the macro's write at edge 4.

Message
-------

The block sends a message with a one-cycle pulse on ``msg_valid``. The other
three message outputs change only in that cycle, and hold their values until
the next message. All four read 0 from the third rising edge of ``clk`` after
``rst_n`` falls, and stay 0 until the first message after the reset.

A lock message (``msg_locked`` = 1) says that the training sequence (TS) has
been found and confirmed. A loss message (``msg_locked`` = 0) says that the
lock was lost, or that the block was disabled while locked. Both carry the
candidate's position and template as they are when the message is sent, so a
loss message after a move that no lock message has confirmed carries the moved
position.

A lock message can also follow another lock message with no loss message
between them. This happens when the TS moves by one symbol while the block is
locked, for example after a slip of the stream ahead of the block. The block
stays locked, moves to the new position when two frames in a row show it,
confirms it on ``COUNTS.LOCK_PASSES`` later frames, and then sends it in a new
lock message. Until then the previous message
stands. The latest lock message always gives the current position.

The lock control acts on a search or verify decision 6 + 16 n + 12 +
ceil(P / ceil(P / 16)) rising edges of ``clk`` after the edge that samples the
last beat of its capture, where n is the number of groups read:
G = ceil(32768 / P) for a search, and 1 or 2 for a verify (46 or 62 edges at
P = 12). ``STATUS.STEP`` leaves capture at the fourth edge after that beat.
``msg_valid`` rises at the edge after the decision, and the next capture takes
the first valid beat sampled from the second edge after it.

``msg_position`` is relative to the message itself. Take the first valid beat
sampled at or after the cycle in which ``msg_valid`` is high, that is, the beat
on ``sym_data`` in that same cycle if ``sym_valid`` is high, else the next valid
beat. ``msg_position`` is the number of symbols from lane 0 of that beat to the
first symbol of the next TS, modulo 32,768. For example, if ``msg_valid`` and
``sym_valid`` are high in the same cycle and ``msg_position`` is 130, the TS
starts at lane 2 of the second valid beat after that one. The equalizer sees the
same beats, so the position does not depend on when either reset was released.

``msg_template`` names the best of the eight correlations:

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning when 1
   * - 2
     - The TS was found on the received Y polarization (0: X).
   * - 1
     - It matched the Y template (0: the X template).
   * - 0
     - It matched the conjugated template.

Register port
-------------

An access is a four-step exchange in the ``reg_clk`` domain:

1. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata``, and holds all four stable.
2. The block performs the access in the main domain.
3. The block raises ``reg_ack`` for exactly one ``reg_clk`` cycle. For a read,
   ``reg_rdata`` holds the data in that cycle.
4. The access is complete at the rising edge that samples ``reg_ack`` high. If
   ``reg_req`` is still high after that edge, the values then on the port are a
   new request.

With both domains out of reset, the acknowledge follows the request within 12
``reg_clk`` cycles, counted from the first rising edge of ``reg_clk`` that
samples ``reg_req`` high to the edge that samples ``reg_ack`` high, with both
clocks at the periods of the port table. ``reg_rdata`` keeps the last read's
data until the next read completes, and is 0 after a register-domain reset.

Addresses are byte addresses of 32-bit registers. An address that names no
register reads 0 and ignores writes, and is acknowledged like any other. Fields
marked RO ignore writes. Bits that no field uses read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 12 50

   * - Address
     - Register, field
     - Bits
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - 31:0
     - see text
     - RO. Bits 31:16 are 0x5453, bits 15:8 the version (0x01), bits 7:0 the
       number of offsets evaluated in parallel (P).
   * - 0x004
     - ``CONTROL.ENABLE``
     - 0
     - 1
     - RW. 1 runs the acquisition. 0 stops it at once (see below).
   * - 0x008
     - ``THRESHOLD.RATIO``
     - 7:0
     - 32
     - RW. Ratio threshold in quarters (32 is 8.0).
   * - 0x008
     - ``THRESHOLD.AVG_FLOOR``
     - 25:16
     - 16
     - RW. Least value of the average in the ratio test, unsigned (0 to
       1023).
   * - 0x00C
     - ``COUNTS.LOCK_PASSES``
     - 3:0
     - 2
     - RW. Verify passes needed for a lock message. 0 acts as 1.
   * - 0x00C
     - ``COUNTS.LOSS_MISSES``
     - 11:8
     - 3
     - RW. Consecutive verify misses that end a lock. 0 acts as 1.
   * - 0x010
     - ``STATUS.STEP``
     - 1:0
     - 1
     - RO. 0 idle, 1 capture, 2 search, 3 verify. A reset starts the first
       capture at once.
   * - 0x010
     - ``STATUS.LOCKED``
     - 4
     - 0
     - RO. The last message sent was a lock message. Changes at the
       decision that sends the message, one ``clk`` cycle before that
       message's ``msg_valid``.
   * - 0x010
     - ``STATUS.CANDIDATE``
     - 5
     - 0
     - RO. A candidate from a passing search is held.
   * - 0x010
     - ``STATUS.PASSES``
     - 11:8
     - 0
     - RO. Verify passes at the candidate or beside it since it was found or
       last moved (saturates at 15).
   * - 0x010
     - ``STATUS.MISSES``
     - 15:12
     - 0
     - RO. Consecutive verify misses while locked.
   * - 0x014
     - ``CANDIDATE.OFFSET``
     - 14:0
     - 0
     - RO. Buffer position of the candidate (internal frame reference), as
       found by the search or moved by a verify. Kept when the candidate is
       dropped. ``STATUS.CANDIDATE`` tells whether it is held.
   * - 0x014
     - ``CANDIDATE.TEMPLATE``
     - 18:16
     - 0
     - RO. Template of the candidate, coded as ``msg_template``, from the
       same search or verify as the offset. Kept when the candidate is
       dropped. ``STATUS.CANDIDATE`` tells whether it is held.
   * - 0x018
     - ``PEAK.PEAK``
     - 10:0
     - 0
     - RO. Peak metric of the last search or verify decision, signed.
   * - 0x018
     - ``PEAK.AVERAGE``
     - 26:16
     - 0
     - RO. Average metric of the last search, signed.
   * - 0x01C
     - ``SEARCH_CYCLES``
     - 15:0
     - 0
     - RO. Length of the last completed search in ``clk`` cycles.
   * - 0x020
     - ``EVENTS.SEARCHES``
     - 15:0
     - 0
     - RO. Searches completed since reset, wrapping.
   * - 0x020
     - ``EVENTS.MESSAGES``
     - 31:16
     - 0
     - RO. Messages sent since reset, lock and loss, wrapping.

``CANDIDATE.OFFSET`` counts from the block's internal frame reference, which
depends on when the main reset was released. Use it for diagnosis only; the
equalizer uses ``msg_position``.

``SEARCH_CYCLES`` counts from the cycle in which the macros are enabled for the
first search read after the 512-beat capture to the cycle in which the lock
control acts on the search's ratio decision.

A verify that passes with its peak one offset beside the candidate counts as a
pass, and the second such verify in a row at the same offset moves the
candidate there (*Honeyeater-TSA specification*, sections "Verify" and "Lock
and loss"). ``CANDIDATE`` then shows the new offset and template, and
``STATUS.PASSES`` restarts at 0. ``STATUS.LOCKED`` does not change at a move.

``STATUS.PASSES`` keeps its value when a candidate is dropped, and is cleared
when a search finds a new one or a verify moves it. ``STATUS.MISSES`` keeps its
value after a loss message, and is cleared at the next lock and at each verify
pass while locked, a move included.

Requests that meet
------------------

Where two events meet on one register or resource, the outcome is as follows.

- **A write meets a decision.** A search or verify decision takes
  ``THRESHOLD`` in the cycle after the last metric is summed, and ``COUNTS``
  three cycles later, when the lock control acts. A write that lands after a
  value was taken is seen only by later decisions. Two register writes are
  always more than three cycles apart, so a single write is never seen by half
  of a decision.
- **A read meets an update.** A read returns one register as it was in a single
  main-clock cycle, so its fields are always consistent with each other. Whether
  that cycle falls before or after a concurrent update is free.
- **Disable.** Writing ``CONTROL.ENABLE`` = 0 stops a capture, search or verify
  at once and sets ``STATUS.STEP`` to idle. If the block was locked, it sends a
  loss message in the following cycles. Beats of a stopped capture that are
  already in the front end may still be written to the buffer, which is
  harmless because every capture rewrites the whole buffer. Writing 1 starts a
  new acquisition with a capture for a search.
- **Main reset alone.** ``rst_n`` must stay low for at least two rising edges
  of ``clk``. It drops every incoming beat, clears the capture, search, lock
  and message state, and restores every register to its reset value. The
  buffer's contents are kept but never used before the next full capture. The
  main domain is in reset from the third rising edge of ``clk`` after ``rst_n``
  falls through the second rising edge after it rises, and performs no
  register access at those edges. Every access is performed exactly once:

  - A request that is pending when the reset starts, or raised during it,
    stays unacknowledged and is performed at the third rising edge of ``clk``
    after ``rst_n`` rises, or later if the request reaches the main side later.
    Its write takes effect and its read returns the value after the reset. It
    is acknowledged within 12 ``reg_clk`` cycles of the third rising edge of
    ``clk`` after ``rst_n`` rises.
  - An access that was performed before the reset completes at the port
    normally, even when its acknowledge arrives during the reset. Its write is
    lost, because the reset then restores the register's reset value, and the
    master must write it again. Its read returns the value the register held
    when the read was performed, before the reset.

  The master cannot tell from the port which of the two happened to an access
  that meets a main reset, so software that resets the main domain rewrites
  its settings afterwards.
- **Register-port reset alone.** ``reg_rst_n`` must stay low for at least two
  rising edges of ``reg_clk``. From the second of them until the bridge is
  released, ``reg_ack`` is low and ``reg_rdata`` is 0. The search and lock
  keep running and the register values are kept. An access cut by this reset
  may or may not have taken effect. A request held high through the reset is
  taken as a new access once the bridge is released, so an access cut by the
  reset may be performed twice. Every write in the map gives the same result
  when it is performed twice. After the reset, the bridge takes no request
  until it has seen the main side's acknowledge low, so an acknowledge left
  over from the cut access is never taken for a new one.
- **Accesses after a reset.** A main-domain beat is accepted from the third
  rising edge of ``clk`` after ``rst_n`` rises, and a register access is
  performed from the same edge. The two edges before it belong to the
  synchronizer. A register request raised in the first ``reg_clk`` cycle
  after ``reg_rst_n`` rises is held by the master and acknowledged normally
  once the synchronizer has released the bridge.
