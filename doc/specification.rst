Honeyeater-TSA specification
============================

Honeyeater-TSA (``tsa``) finds the 512-symbol QPSK training sequence (TS) in
each 32,768-symbol frame of the dispersion-compensated stream of a 67.2 GBaud
coherent receiver, and tells the equalizer where it starts. It sits after the
bulk CD compensator, because the method needs dispersion removed first. The
method is the differential phase correlation of *Differential Phase Frame
Synchronization for Coherent Transponders* (Sleiffer et al., IEEE Photonics
Technology Letters 25(21), 2013), sections II and III. Correlating the phase
step between neighbouring symbols, not the symbols, makes the search blind to
the local oscillator (LO) offset.

The block is one flat level in ASAP7 on metal M1 to M7, clocked at 1.05 GHz
(952 ps, the symbol rate over 64), with sixteen single-port 256x32 SRAMs. Ports,
registers and their timing are in *Interface of tsa*. This document defines the
function bit for bit, and derives the main sizes and margins.

Operation
---------

The compensator delivers one beat of 64 symbols per polarization on every cycle
in which ``sym_valid`` is high, so a frame is 512 beats. A frame row counter
counts valid beats modulo 512 from the main reset. Beat ``r`` of the count is
row ``r`` of the history buffer, and symbol ``j`` of that beat has buffer
position ``q = 64 r + j`` (0 to 32,767).

The front end turns every symbol into a two-bit differential sector code. The
capture unit writes one beat of codes (256 bits) per valid beat into the
buffer, which holds exactly one frame. The macros are single-port, so capture
and search take turns:

1. Capture writes 512 consecutive valid beats, one to every row, and stops.
2. Search correlates the frozen buffer at all 32,768 start offsets, P offsets at
   a time, and keeps the best offset, its template and the average metric.
3. If the peak passes the ratio test, the offset becomes the candidate. The
   block captures a new frame and verifies the candidate on it. The TS sits at
   the same frame position in every frame, and the row counter keeps counting
   during search, so the candidate has the same buffer position in every
   capture.
4. After ``COUNTS.LOCK_PASSES`` verify passes the block sends a lock message.
   While locked it keeps capturing and verifying. After ``COUNTS.LOSS_MISSES``
   consecutive misses it sends a loss message and searches again.
5. A verify that passes with its peak one offset beside the candidate counts as
   a pass, and the second such verify in a row at the same offset moves the
   candidate there and counts its passes again. When that position has
   ``COUNTS.LOCK_PASSES`` passes, the block sends a lock message with it, also
   while locked.

The buffer wraps around, so a TS that straddles row 511 and row 0 is still found
whole. A capture may start at any row. Its first beat's codes are formed from
the symbol that arrived before it, whether or not that symbol was captured, so
every code in the buffer is the phase step between two neighbours in time.

Differential sector code
------------------------

For a symbol ``s = I + jQ`` (4-bit two's complement parts) and its predecessor
``s' = I' + jQ'`` on the same polarization, the product ``d = s conj(s')`` has

- ``Re d = I I' + Q Q'`` (-112 to 128) and ``Im d = Q I' - I Q'`` (-120 to 120),
- ``A = Re d + Im d`` and ``B = Re d - Im d`` (-127 to 128).

All four fit 9 bits signed.

Code bit 1 is ``A < 0`` and code bit 0 is ``B < 0``. A code bit of 1 stands for
-1 and 0 for +1, and a zero sum counts as +1. The decision lines lie at 45
degrees, so each QPSK phase step lands in the middle of its sector:

.. list-table::
   :header-rows: 1

   * - Phase step
     - ``d``
     - Code (bit 1, bit 0)
   * - 0
     - positive real
     - 00, that is (+1, +1)
   * - pi/2
     - positive imaginary
     - 01, that is (+1, -1)
   * - pi
     - negative real
     - 11, that is (-1, -1)
   * - -pi/2
     - negative imaginary
     - 10, that is (-1, +1)

A full match scores the same for every step, and opposite steps score
negatively, which is the property the method asks of its assignment.
Conjugating both symbols negates the step, which swaps ``A`` and ``B``. A
conjugated template is therefore the template with its two code bits swapped.

The predecessor of lane ``j > 0`` is lane ``j - 1`` of the same beat. The
predecessor of lane 0 is lane 63 of the previous valid beat. The first symbol
after a main reset has no predecessor and uses zero, which gives code 00.

In the buffer, lane ``j`` of row ``r`` sits in macro ``floor(j / 8)`` of bank
``r mod 2`` at word address ``floor(r / 2)``, bits ``4 (j mod 8) + 3`` down to
``4 (j mod 8)``. Bits 1:0 of the four are the X polarization's code and bits 3:2
the Y polarization's.

Training sequence and templates
-------------------------------

The product's TS is not yet released. Until it is, the TS is defined by the
following generator, and every test and the constant template table in the RTL
follow from it. Replacing the TS means rerunning the table generator
(``model/tsa_model.py``).

- A 15-bit Fibonacci LFSR with polynomial x^15 + x^14 + 1 starts at 0x7FFF. Each
  step computes ``b = s[14] xor s[13]``, shifts ``s`` left by one with ``b``
  entering at bit 0, and outputs ``b``. The outputs are ``b[0], b[1], ...``.
- X symbol ``n`` (0 to 511) has phase index ``phi_X[n] = 2 b[2n] + b[2n+1]``
  and Y symbol ``n`` has ``phi_Y[n] = 2 b[1024+2n] + b[1024+2n+1]``.
- The symbol with phase index ``phi`` is ``exp(j (pi/4 + phi pi/2))``, so
  indices 0, 1, 2 and 3 have signs (I, Q) of (+, +), (-, +), (-, -) and (+, -).
- Template position ``k`` (1 to 511) of polarization ``T`` is the code of the
  step ``(phi_T[k] - phi_T[k-1]) mod 4`` from the table above. Position 0 has no
  code and takes no part in the correlation.

Correlation
-----------

For offset ``o``, received polarization ``p`` (0 for X, 1 for Y), template
polarization ``t`` and conjugation ``c``, the match count is

``m(o, i) = sum over k = 1..511 of the number of equal bits between C_p[(o + k) mod 32768] and T'_t[k]``

where ``C_p[q]`` is the two-bit code of polarization ``p`` at buffer position
``q``, ``T'_t`` is template ``t`` with its bits swapped when ``c`` is 1, and
``i = 4 p + 2 t + c`` indexes the eight sums. ``m`` lies between 0 and 1022
(10 bits). The signed correlation is ``x(o, i) = 2 m(o, i) - 1022``, between
-1022 and 1022 (11 bits, two's complement).

The metric of offset ``o`` is ``M(o)``, the largest ``x(o, i)`` over the eight
sums, and its template is the smallest ``i`` that reaches it. The template index
``i`` is coded exactly as ``msg_template``.

Search result
-------------

A search visits the offsets in increasing order. Its peak is the largest
``M(o)``. The peak offset is the first offset that reaches it (a later equal
metric does not replace it), and the peak template is that offset's template.
The metric sum ``S`` is the sum of ``M(o)`` over all 32,768 offsets, which fits
26 bits signed. The average is ``A = floor(S / 32768)``, an arithmetic shift by
15 bits, which fits 11 bits signed.

The ratio test passes when

``4 x peak >= RATIO x max(A, AVG_FLOOR)``

with ``RATIO`` and ``AVG_FLOOR`` the fields of ``THRESHOLD`` and all arithmetic
exact. ``AVG_FLOOR`` keeps the test meaningful for signals whose average is
near or below zero. On a random code stream the eight sums of an offset are
close to independent with a standard deviation of about 32, so ``A`` is about
45, while a clean TS gives a peak near 1022. The noise-only peak over 32,768
offsets stays near 5 standard deviations (about 160). The default ratio of 8.0
sits between the two with margin on both sides.

Search schedule
---------------

The search evaluates P offsets at a time, the lanes of the matched filter. P is
the block's size lever, allowed between 12 and 24, and is 12 in this design
(see "Size"). Group ``g`` holds offsets ``P g`` to ``P g + P - 1``. There are
``G = ceil(32768 / P)`` groups, and offsets of 32,768 and above in the last
group are not valid: they add nothing to the sum and never become the peak.

A group takes 16 cycles, one for each chunk ``c`` of 32 template positions
(``k = 32 c`` to ``32 c + 31``, with ``k = 0`` masked in chunk 0). Chunk ``c`` of
group ``g`` needs buffer positions ``b`` to ``b + P + 30``, where
``b = (P g + 32 c) mod 32768``. For P up to 24 these always lie in the two
adjacent rows ``R = floor(b / 64)`` and ``R + 1`` (modulo 512), so one read of
both banks per cycle feeds the window:

- Row ``R`` comes from bank ``R mod 2`` and row ``R + 1`` from the other bank.
  The read register puts the two rows in order by ``R mod 2``, so the low half
  of the double row is always row ``R``.
- The alignment ``b mod 64`` selects ``P + 31`` positions (43 at P = 12) of four
  bits each, which form the window. At P = 12 the alignment is a multiple of 4,
  so the selection is a 16:1 multiplexer (4:1 at P = 16).
- Lane ``l`` correlates window positions ``l`` to ``l + 31`` against the template
  chunk. Each lane has eight 64-bit XNOR popcount trees. Their four 16-bit parts
  are registered and then added straight into eight 10-bit accumulators.
- When the group's last chunk is accumulated, each lane reduces its eight sums
  to its best match count and template (10 + 3 bits), from which the peak
  detector forms the metric ``2 m - 1022``. The peak detector takes
  ``ceil(P / 16)`` lane results per cycle, in lane order, from a holding
  register, so it never falls behind the next group.

Groups follow back to back. A search takes ``16 G + 12 + ceil(P / ceil(P / 16))``
cycles, counted from the cycle in which the macros are enabled for the first
search read to the cycle in which the lock control acts on the ratio decision.
That is 43,720 cycles at P = 12 (G = 2,731) and 32,796 at P = 16.
``SEARCH_CYCLES`` holds this count, and the specification's goal bounds
``SEARCH_CYCLES x P`` by 528,000 (33,000 cycles at 16 offsets). At P = 12 the
product is 524,640.

Verify
------

A verify evaluates the aligned group that holds the candidate ``o*``, with the
candidate in lane ``o* mod P``, and uses the search's window and alignment as
they are. When ``o* - 1`` or ``o* + 1`` (modulo 32,768) lies in another group,
that group is evaluated as well: the group of ``o* - 1`` first, then the
candidate's group, then the group of ``o* + 1``. A verify therefore takes 16 or
32 read cycles.

Over the valid offsets of the evaluated groups, in that order, the verify peak,
its offset and its template are found as in a search. The verify passes when

- the verify peak offset is ``o* - 1``, ``o*`` or ``o* + 1`` (modulo 32,768), and
- the verify peak passes the ratio test against the average ``A`` kept from the
  search that found the candidate.

The template is not compared. A pass with the verify peak at ``o*`` confirms
the candidate, which keeps its offset and template.

A pass with the verify peak at ``o* - 1`` or ``o* + 1`` counts as a pass of the
candidate as well, and the block notes that neighbour. When the next verify
passes at the noted neighbour again, the candidate moves there. The verify
peak offset becomes ``o*`` and the verify peak template becomes the
candidate's template, and the next verify evaluates the groups of the new
offset. The average ``A`` is kept, and the move itself is not counted as a
pass. Every other verify result clears the note or, at the other neighbour,
replaces it, and a search clears it.

We move the candidate because a slip of one symbol ahead of the block shifts
the TS by one symbol in every later frame, and the equalizer needs the position
that the later frames show, not the one the search found. The same holds when
the searched frame alone peaks one offset away from the TS. We wait for the
second win in a row because a TS received half a symbol late splits its energy
between two neighbouring offsets, and the noise of each frame decides which of
the two peaks. Frames that peak at ``o*`` and ``o* + 1`` in turn would
otherwise move the candidate at every verify and never let it lock. Note that
such a TS peaks at only 3 to 4.8 times ``A`` at an Es/N0 of 3 to 4 dB, so it
passes the ratio test at a ``RATIO`` of 12 but not at the reset value.

For example, at P = 12 with ``o*`` = 1007 (lane 11 of group 83), a verify
evaluates groups 83 and 84. If the stream slips by one symbol, its peak is at
1008 (lane 0 of group 84). The first verify after the slip passes and notes
1008, the second passes at 1008 again and ``o*`` becomes 1008, so the next
verify evaluates groups 83 and 84 again, now because 1007 lies in group 83. If
instead the frames peak at 1008 and 1007 in turn, each verify passes, the note
is set and cleared in turn, and ``o*`` stays at 1007.

Lock and loss
-------------

The lock control is a sequencer with the steps idle, capture, search and
verify, a locked flag, a moved flag, a noted neighbour, a pass count and a
miss count. Every
move of the candidate while locked sets the moved flag, and the next lock
message clears it. A move back to the position of the last lock message sets
it as well, so that position is sent again once it is confirmed.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Event
     - Action
   * - Reset, or ``ENABLE`` written 1 while idle
     - If ``ENABLE`` is 1: capture, then search.
   * - Search, ratio test fails
     - Capture, then search again.
   * - Search, ratio test passes
     - Hold the candidate and the average. Pass count 0. Capture, then verify.
   * - Verify passes at ``o*``, or beside it but not at the noted neighbour,
       not locked
     - Note the neighbour, if beside. Pass count plus 1. If it reaches ``LOCK_PASSES``, send a lock message,
       set locked and clear the miss count. Capture, then verify.
   * - Verify passes at ``o*``, or beside it but not at the noted neighbour,
       locked
     - Note the neighbour, if beside. Pass count plus 1. Clear the miss count. If the moved flag is set and
       the pass count reaches ``LOCK_PASSES``, send a lock message and clear
       the moved flag. Capture, then verify.
   * - Verify passes at the noted neighbour
     - Move the candidate (see "Verify"). Pass count 0. If locked, stay
       locked, clear the miss count and set the moved flag. Capture, then
       verify.
   * - Verify fails, not locked
     - Drop the candidate. Capture, then search.
   * - Verify fails, locked
     - Miss count plus 1. If it reaches ``LOSS_MISSES``, send a loss message,
       clear locked and the moved flag, drop the candidate, capture, then
       search. Otherwise capture, then verify.
   * - ``ENABLE`` written 0
     - Idle at once, drop the candidate and clear the moved flag. If locked,
       send a loss message and clear locked.

A count "reaches" its setting when it is equal to or greater than it, so a
setting of 0 acts as 1. The pass count counts the verify passes at ``o*`` and
beside it since the candidate was found or last moved, locked or not, and
saturates at 15. A move does not count as a pass at the new offset. Any result
but a pass beside the candidate clears the noted neighbour. Each message raises
``msg_valid`` for one cycle with the candidate's position and template as they
are when it is sent, so a loss message after a move carries the moved
position.

With the reset values (``LOCK_PASSES`` = 2) and the block locked at 1007, a
slip to 1008 gives: a pass beside the candidate that notes 1008, a verify that
moves the candidate to 1008 with no message, a pass at 1008 with no message, then a pass at 1008 with a lock message for
1008. ``msg_locked`` stays 1 throughout, and ``STATUS.LOCKED`` stays set.

Message position
----------------

The message carries the candidate's position relative to itself, never the
internal row count, whose origin depends on the cycle in which ``rst_n`` was
released. Let ``N`` be the frame row of the first valid beat sampled at or after
the cycle in which ``msg_valid`` is high. Then

``msg_position = (o* - 64 N) mod 32768``,

where ``o*`` is the candidate's offset in the message's cycle. A move changes
``o*`` only at a verify decision, and a lock or loss message is never sent at a
decision that moves the candidate, so the offset is stable from the decision to
the message.

The beat in the message's own cycle counts, so the row count ``N`` is formed from
``sym_valid`` at the port in that cycle. The message registers load at the same
edge as the input register, from the row counter and ``sym_valid``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Uncertainty (hold, setup)
   * - ``clk``
     - 952 ps
     - 5 ns
     - 8 ps, 30 ps
   * - ``reg_clk``
     - 4 ns
     - 5 ns
     - 8 ps, 120 ps

The two clocks are asynchronous in both modes. Timing is signed off at SS
0.63 V 100 C and FF 0.77 V 0 C with 5% on-chip variation early and late, on
cells and nets, and 10% on the SRAM, which has only a typical view. Power and IR
drop are at TT 0.70 V. LVT is the base flavour (flops and clock cells), and SLVT
is at most 28% of the standard cells.

``rst_n`` resets the main domain and ``reg_rst_n`` the register domain. Each is
asynchronous at its pin, passes a two-flop synchronizer in its own domain and
then acts as a synchronous reset, because no ASAP7 scan flop has an asynchronous
reset. Only control state is reset. Datapath registers are qualified by their
valid bits. What a reset of each domain alone does is given in *Interface of
tsa*, section "Requests that meet".

The register port crosses into the main domain by a four-phase handshake. The
bridge holds address, write data and direction stable and raises a request
level. The main side synchronizes the request, performs the access, and raises
an acknowledge level with the read data held beside it. The bridge synchronizes
the acknowledge, completes the port access, lowers the request, and waits for
the acknowledge to fall before it takes the next request. The acknowledge
synchronizer in the bridge is not reset, and after a register-domain reset the
bridge takes no request until it has seen the acknowledge low.

``rst_n`` does not reset the main side's acknowledge. The acknowledge is raised
by an access and falls only when the synchronized request is low, so a main
reset can neither cut an access short nor make the main side perform it twice.
The read data held beside it change only at an access, which is performed only
while the acknowledge is low and the main domain is out of reset. After
power-up the acknowledge still takes a defined value, because the
register-domain reset clears the bridge's request and the acknowledge falls at
the third ``clk`` edge after the request reaches the main side low.

Mode ``shift`` holds ``scan_en`` at 1. Every flop is a scan flop, and every clock
gate takes ``scan_en`` on its test enable. There are sixteen chains, 0 to 14 on
``clk`` and 15 on ``reg_clk``, stitched by location after global placement. No
chain mixes clocks, and none ends on a synchronizer's first stage. The ASAP7
scan flop has only an inverted output, so the chains invert.

Pipeline
--------

The capture path has a fixed latency of four cycles, one less than the
equalizer's bound of five.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - Input register beside the west pins (``sym_data``, ``sym_valid``)
   * - 1
     - Real and imaginary parts of the 128 differential products (9 and 8 bits)
   * - 2
     - Sector codes (256 bits)
   * - 3
     - Write register in each slice's channel, with address and enables
   * - 4
     - The macro's write

The front end's registers are clock-gated outside capture, so the 128
differential units switch only during the 512 beats of a capture. The lane-63
symbol of the input register and the predecessor register are never gated,
because the first code of a capture needs the symbol before it. The window and
the lanes are gated outside search and verify.

Search latency costs nothing, so any long path inside the search is cut with a
register.

Memories
--------

The history buffer is sixteen ``fakeram7_256x32`` macros in two banks of eight,
each behind the wrapper ``tsa_sram``. A capture write goes to the eight macros of
one bank. A search read takes row ``R`` from one bank and row ``R + 1`` from the
other, each at its own address. Chip enable is low when neither capture nor
search runs. The kit's Verilog model ORs a write into the old word, so the
project's own model of the macro (``tb/fakeram7_256x32.sv``) is used in every
simulation. The macro's Liberty has one typical view (218 ps clock to output,
50 ps setup and hold). Figures that rest on it are estimates.

The macro clocks are taken off the clock tree before it is built and put back at
a point about 50 ps ahead of their channel registers. The write data then meets
the macro's 50 ps hold without buffer chains, and the read data gains the same
50 ps.

Floorplan
---------

The data flow runs west to east. The outline is a rectangle of width to height
1:1.5, sized for 48% starting utilization, that is standard cells after scan
replacement plus macros over the core area, measured on the floorplan database.
It is frozen with the RTL at 177.606 x 266.490 um, a die area of 47,330 um2,
with a core of 175.878 x 262.170 um and a starting utilization of 47.99%. From
then on the flow takes this die and core from its settings instead of sizing
them from the cells, so that a later netlist moves neither the pins nor the
feed points, and the floorplan check reports the starting utilization that the
frozen outline gives. The verify rule's change after the freeze raised it to
48.35% (run 06).

- The front end is a strip along the west edge. Input registers sit beside their
  pins, lane 0 at the south and lane 63 at the north, and each slice of eight
  lanes forms its codes at the height of its pins.
- The history buffer is a spine in the middle. Slice ``k``'s even and odd macros
  face each other across a channel of about 8 um (the even one flipped with pins
  east, the odd one unflipped with pins west). The channel holds that slice's
  write register, address, enables and 64-bit read register. The eight pairs
  stand in four pair-rows, slices 0 and 1 at the south, with the even slice in
  the west pair-column. Macro origins lie on multiples of 2.16 um in y, where the
  0.27 um rows and the 0.048 um M4 tracks meet.
- The window register sits east of the spine, and its copies feed the lane
  array, which fills the east third.
- The peak detector, lock control and message registers are at the middle of the
  east edge. The register bridge is at the south edge and the register file
  between it and the peak detector. Clock and scan pins are on the north edge,
  just east of the spine, which is as near the edge's middle as the macros' M5
  straps allow.

Pins sit on M4 on the west and east edges and on M5 on the north and south,
clear of the grid, so that no strap on a pin's layer stands in line with it. The sizes that follow from the first synthesis are recorded
in the run records and in the README.

Power grid
----------

The grid uses M1 rails, M5 vertical straps, M6 horizontal straps and M7
vertical straps, and nothing above M7. Each macro gets M5 straps over its M4
supply pins. M6 straps cross the spine at the same share as elsewhere, because
the front end's ground current has no other horizontal path to its feed points.

The chip's bumps give each rail a point every 50 um in both directions, with the
VSS lattice offset from the VDD lattice by 25 um in x and in y. The block sits on
that lattice so that both rails get the same number of points. M7 straps pass
through those points, and the supply pins and the sign-off feed points are those
points alone. The limit is 3% of 0.70 V, 21 mV, on each rail at TT, with the
workload's power plus 3 mW for each of the sixteen macros. At 70 to 110 mW, that
is 100 to 157 mA a rail, or 8 to 13 mA a point at 12 points a rail. Chip
integration must confirm the bump coordinates, given in *Integration notes for
tsa*.

Size
----

The number of offsets evaluated in parallel, P, sets the size. The target is
about 50,000 placed standard cells (without fill, tap or decap). The choice of P
and the cell counts it rests on are recorded in the run records.
