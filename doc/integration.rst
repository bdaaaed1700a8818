Integration notes for tsa
=========================

``tsa`` is the training-sequence acquisition correlator of the 67.2 GBaud
coherent DSP. The chip has one instance. It sits after the bulk CD compensator,
because the correlation needs the dispersion removed first, and takes the
compensated symbols on its west edge. It tells the equalizer on its east edge
where the training sequence (TS) starts in each 32,768-symbol frame. The block
is one flat hard macro in ASAP7 on metal M1 to M7, with sixteen
``fakeram7_256x32`` macros inside. Its function is defined in *Honeyeater-TSA
specification*, and its ports, registers and port timing in *Interface of tsa*.

The block is the layout of commit 12c5ed4, signed off by run 11. That run's
``make signoff``, from a fresh clone, passed every own check and ended in
SIGNOFF PASS, and the release run on the same build ended in SIGNOFF PASS with
nothing open. The block carries no release number and is named by its commit.
The figures below are run 11's.

Outline and layers
------------------

The outline is a rectangle with a width to height ratio of 1:1.5, sized at the
floorplan for 48% starting utilization, and it is frozen with the RTL. The die
is 177.606 x 266.490 um (47,330 um2) and the core is inset by 0.864 um in x and
2.160 um in y. The flow takes both from its settings, so they no longer follow
the netlist.
All coordinates in these notes are in um from the lower-left corner of the die,
which is the block's origin, for the block placed unrotated.

The block uses M1 to M7 and nothing above. Its technology is derived from the
installed kit by ``scripts/derive_stack.py``, which removes M8, M9, V7 and V8,
and also V9 and Pad, which would otherwise sit directly on M7. The GDS must hold
no shape on M8, M9, V7 or V8. The block's signals and power grid use M2 to M7
over its whole area, so no layer is left free above it and chip-level wires must
go around it.

Pins
----

Signal pins touch the die edge. Pins on the west and east edges are on M4
(0.240 x 0.024 um) and pins on the north and south edges on M5
(0.024 x 0.240 um). The positions below are pin centres in the power-grid stage
database (``build/tsa/3_pdn.odb``) of run 11, on the frozen outline, and run
11's abstract matches them (``make lef-check``).

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 30

   * - Edge
     - Layer
     - Ports, in order
     - Centres
   * - West
     - M4
     - ``sym_data[0]`` to ``sym_data[1023]``, south to north
     - y = 21.660 to 244.956
   * - West
     - M4
     - ``sym_valid``
     - y = 133.308
   * - East
     - M4
     - ``msg_valid``, ``msg_locked``, ``msg_template[0]`` to ``[2]``,
       ``msg_position[0]`` to ``[14]``, south to north
     - y = 131.340 to 134.988
   * - South
     - M5
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_ack``,
       ``reg_addr``, ``reg_wdata``, ``reg_rdata``, west to east, bit 0 of each
       bus first
     - x = 127.644 to 143.724
   * - North
     - M5
     - ``scan_in[0]`` to ``[15]``, ``rst_n``, ``clk``, ``scan_en``,
       ``scan_out[0]`` to ``[15]``, west to east
     - x = 94.860 to 101.772
   * - Area
     - M7
     - ``VDD``, ``VSS``
     - at the feed points below

The symbol bus comes in four groups of 256 bits (16 lanes each). Each group
sits at the height of the macro pair-row that stores those lanes, so lane 0 is
at the south end, and ``sym_valid`` sits in the gap between the second and third
group. The compensator abuts this edge, so its output pins should follow the
same order and heights.

Supply and bump map
-------------------

The chip's bumps give each rail a feed point every 50 um in x and y, and the VSS
lattice is offset from the VDD lattice by 25 um in x and in y. The IR limit
assumes that the block is placed on that lattice so that both rails get the same
number of points. The supply pins are on M7 at those points only. Each is a
0.544 um square on an M7 strap of its rail, and the chip connects to the block's
supply nowhere else.

For a die of width W and height H, each rail has c = floor((W - 25) / 50) + 1
columns and r = floor((H - 25) / 50) + 1 rows of points. The VDD origin
(x0, y0) centres the interleaved pattern on the die:

- x0 = (W - 50 (c - 1) - 25) / 2 and y0 = (H - 50 (r - 1) - 25) / 2, each
  moved to the nearest M7 track (0.016 um plus a multiple of 0.064 um),
- VDD points lie at (x0 + 50 i, y0 + 50 j) and VSS points at
  (x0 + 25 + 50 i, y0 + 25 + 50 j), for i from 0 to c - 1 and j from 0 to r - 1.

Both rails therefore get c x r points. ``flow/tsa/bumps.tcl`` applies this rule,
and run alone (``tclsh flow/tsa/bumps.tcl W H``) it prints the points of a die.
``make bumps`` prints the same list for the die of the floorplan database, in
the form of the feed points of ``signoff/tsa.toml``.

For the frozen outline the rule gives 4 columns and 5 rows, so 20 points a
rail, with the VDD origin at (1.296, 20.752). The chip must place the block so
that one of its VDD bumps lies at (1.296, 20.752) from the block's origin. Each
rail has a point at every pairing of its x and y values:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Rail
     - x (um)
     - y (um)
   * - VDD
     - 1.296, 51.296, 101.296, 151.296
     - 20.752, 70.752, 120.752, 170.752, 220.752
   * - VSS
     - 26.296, 76.296, 126.296, 176.296
     - 45.752, 95.752, 145.752, 195.752, 245.752

These are the points of the frozen outline. Chip integration must confirm the
lattice, its offset and the block's position on it against the chip's bump map.
Each supply pin is the square where an M6 and an M7 strap of its rail cross at
a point, 20 pins a rail, and the block has no other supply pin.

IR budget
---------

The static IR limit is 3% of 0.70 V, that is 21 mV on each rail at TT, with the
workload's power plus 3 mW for each of the sixteen macros. The block takes the
whole of it, measured from its M7 feed points to its cells. The chip's grid and
bumps must therefore hold each rail at 0.70 V at the feed points, with no drop
of their own between a bump and the point above it, and the chip's budget for
its own grid has to be found outside these 21 mV. ``build/tsa/views/tsa.ir.txt``
gives the current that the block draws at each feed point in both windows, so
that the chip can size its bumps and grid for them.

.. list-table::
   :header-rows: 1

   * - Window (run 11, TT)
     - Power
     - Worst drop, VDD
     - Worst drop, VSS
     - Largest feed current
   * - capture (back-to-back captures while locked)
     - 157.0 mW
     - 2.49%
     - 2.56%
     - VDD 22.4 mA at (51.296, 220.752), VSS 23.3 mA at (76.296, 45.752)
   * - search
     - 152.0 mW
     - 2.23%
     - 2.00%
     - VDD 17.2 mA at (51.296, 220.752), VSS 20.6 mA at (76.296, 45.752)

These figures include 3 mW on each macro on top of the macro's Liberty power.
Sign-off's own analysis of the capture window in run 11 gave 144.5 mW, with a
worst drop of 2.37% on VDD and 2.39% on VSS.

Clocks and resets
-----------------

The block has two clock domains. ``clk`` runs the main domain and ``reg_clk``
runs the register-port bridge, and the two are asynchronous in both modes.
Periods and uncertainties are in the specification, section "Clocks, resets and
modes". Every crossing between the domains is inside the block, through
two-flop synchronizers on the request and acknowledge of the register handshake,
so the chip needs no phase relation between the clocks.

``rst_n`` resets the main domain and ``reg_rst_n`` the register-port domain.
Each is asynchronous at its pin and passes a two-flop synchronizer in its own
domain, after which it acts as a synchronous reset, because no ASAP7 scan flop
has an asynchronous reset. The clock of a domain must therefore run while its
reset is low. Either reset may be asserted alone. What each does on its own,
and when the first beat or access after it is taken, is specified in *Interface
of tsa*, section "Requests that meet". In short, a main reset alone holds a
pending register request until the main domain is out of reset, and a
register-port reset alone leaves the search, the lock and the register values
untouched.

Port budgets count from the mean clock arrival at the block's registers, not
from the ``clk`` pin (*Interface of tsa*, section "Port timing"). The chip's
budgets for the symbol bus and the message must allow for the block's clock
insertion delay, which the timing models include. The chip's clock tree
should deliver ``clk`` and ``reg_clk`` to the pins with the insertion below
taken into account (run 11, final database with its own extraction):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean insertion to the registers
     - Skew over all registers
     - Port registers from the mean
   * - ``clk``
     - SS
     - 378.9 ps
     - 91.3 ps
     - within 35.6 ps (1,110 registers)
   * - ``clk``
     - FF
     - 229.1 ps
     - 57.4 ps
     - within 26.5 ps
   * - ``reg_clk``
     - SS
     - 68.0 ps
     - 2.7 ps
     - within 1.5 ps (68 registers)
   * - ``reg_clk``
     - FF
     - 39.9 ps
     - 1.9 ps
     - within 1.0 ps

Equalizer message
-----------------

``msg_position`` is relative to the message itself. The reference is the first
valid beat sampled at or after the cycle in which ``msg_valid`` is high, and the
position counts symbols from lane 0 of that beat to the next TS start, modulo
32,768. Cycles with ``sym_valid`` low are not counted. For example, if
``msg_valid`` is high in a cycle with ``sym_valid`` low and ``msg_position`` is
32,700, the reference is the next valid beat, and since 32,700 = 510 x 64 + 60
the TS starts at lane 60 of the 510th valid beat after it.

We report the position this way because the block's internal frame row
counter starts from the first ``clk`` edge that sees the synchronized reset
released, and a release near an edge moves that origin by one beat. The
equalizer sees the same beats and the same message, so the position means the
same on both sides whatever the reset timing was. The register field
``CANDIDATE.OFFSET`` counts from the internal origin and is for diagnosis only.
The capture latency that the equalizer's frame counter relies on is fixed, and
is given in *Interface of tsa*, section "Symbol bus".

Training sequence
-----------------

The product's TS is not released yet. Until it is, the TS is defined by the
generator in the specification, section "Training sequence and templates". The
constant template table ``rtl/tsa_template_rom.sv``, the test frames in
``tests/cases/`` and the testbench's own templates all follow from it. When the
product TS is released:

1. its symbols replace the generator in the specification, in ``ts_phases`` of
   ``model/tsa_model.py`` and in ``build_templates`` of ``tb/tsa_tb.sv``,
2. ``python3 model/tsa_model.py rom rtl/tsa_template_rom.sv`` regenerates the
   table and ``python3 model/tsa_model.py cases tests/cases`` the test frames,
3. ``python3 model/test_model.py`` checks both against the model, and the block
   is rebuilt and signed off again.

Scan
----

Mode ``shift`` runs both clocks at 5 ns (200 MHz) with ``scan_en`` at 1. In
functional operation the chip must hold ``scan_en`` at 0, which the constraints
of mode ``func`` assume. Every flop is a scan flop, and every clock gate takes
``scan_en`` on its test enable. There is no asynchronous set or reset to control
during test.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Inputs
     - Outputs
   * - 0 to 14
     - ``clk``
     - ``scan_in[14:0]``
     - ``scan_out[14:0]``
   * - 15
     - ``reg_clk``
     - ``scan_in[15]``
     - ``scan_out[15]``

The chains are stitched by location after global placement. No chain mixes
clocks, and none ends on a synchronizer's first stage. The ASAP7 scan flop
(SDFH) has only an inverted output, so the data inverts at every flop, and the
pattern generator must take each chain's length and polarity from the stitched
netlist. The placement stage writes the order of every chain to
``build/tsa/reports/scan_chains.txt`` (position 0 next to ``scan_in``), and
``tests/chain_flush/run.sh`` shifts a stream through every chain of the final
netlist. In run 11 chains 5, 10 and 14 hold 654 flops, the other chains on
``clk`` hold 655, and chain 15 holds 73 on ``reg_clk``, 9,895 in all.

SRAM model
----------

The ``fakeram7_256x32`` Liberty has one typical view (218 ps clock to output,
50 ps setup and hold). Timing uses that view at every corner with a 10% derate
in both directions (``constraints/common.sdc``), and the power and IR analyses
take the specification's 3 mW for each macro. Every figure that rests on these,
such as the slack of paths to and from the macros and the block's power and IR
drop, is an estimate.

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/tsa/views/``, and rebuilds whatever they need. The views of the
present block come from run 11's final database. They pass ``make
model-check`` (2,290 figures at SS and at FF, none failed, largest difference
0.0 ps) and ``make lef-check`` (15 of 15).

.. list-table::
   :header-rows: 1
   :widths: 24 48 28

   * - View
     - What it is for
     - Corner or mode
   * - ``final.gds``
     - The layout, the same stream that sign-off judged, written by the final
       stage with the derived stack. ``make gds-layers`` holds it to M1 to M7.
     - all
   * - ``tsa.v``
     - Scan-inserted netlist with the scan ports, for chip-level timing,
       gate-level simulation and test. Taps and fillers (the kit's physical-only
       cells) are left out.
     - all
   * - ``tsa.lef``
     - Abstract with the pins of the tables above on M4, M5 and M7 and
       obstructions on M1 to M7. ``make lef-check`` holds it to these notes.
     - all
   * - ``tsa_SS.lib``, ``tsa_TT.lib``, ``tsa_FF.lib`` and ``tsa_*_early.lib``
     - Timing models, each written in a session with only its corner loaded.
       They include the block's 5% OCV and the SRAM's 10%. The top reads the
       late model with ``read_liberty -max`` and the early one with ``-min``,
       and keeps its own derating off the instance. ``make model-check``
       compares them with the flat routed block at SS and FF.
     - SS, TT, FF
   * - ``tsa_SS.func.sdc``, ``tsa_TT.func.sdc``, ``tsa_FF.func.sdc``
     - The port timing of mode ``func`` for a top that uses the model, counted
       from the clock ports with that corner's insertion delay
     - ``func`` at each corner
   * - ``tsa.func.sdc``, ``tsa.shift.sdc``
     - Each mode's constraints, resolved, reading no other file, for flat
       timing with the netlist and SPEF
     - ``func``, ``shift``
   * - ``final.spef``
     - Parasitics extracted from the final database, from which the models
       were made
     - all (one extraction)
   * - ``tsa.ir.txt``, ``tsa.ir_capture.png``, ``tsa.ir_search.png``
     - Static IR drop of the final database in the capture and the search
       window: power, worst drop and place for each rail, the current at every
       feed point, the ten worst places, and the drop maps
     - TT
   * - ``scripts/derive_stack.py``
     - Derives the seven-layer technology from the installed kit
       (``make kit`` writes it into ``build/kit/``)
     - all

The setup arcs of ``rst_n`` and ``reg_rst_n`` in the models hold the path to
the first synchronizer stage plus its setup, without clock insertion. The top
bounds these pins as the block does, with ``set_max_delay`` of one ``clk``
period and ``-ignore_clock_latency``, and no hold check. Timed as an ordinary
clocked input, the arc would be pessimistic by the insertion delay.
``write_timing_model`` leaves derating and min paths out of its models, so the
views step times every port of the flat block with and without derating and
``scripts/fold_model.py`` adds the difference to the model's arcs, which makes
the late and the early model.

Open integration items
----------------------

- The bump lattice, its VSS offset and the block's position on it must be
  confirmed against the chip's bump map for the frozen outline.
- The product TS must be supplied, and the template table and tests regenerated
  from it as described above.
- No model of mode ``shift`` is written. Shift timing at the top needs the
  netlist, ``tsa.shift.sdc`` and the SPEF.
- The models' clock-tree arcs carry no OCV. OpenSTA uses them only when the
  top's clock is ideal.
- Hold inside the block is met by +8.9 ps (run 11's release run), repaired
  to 10 ps and held to at least 6 ps by the flow. The chip's clock tree and flat
  timing can shift the block's clock arrivals, so hold on the block's own
  paths must be checked again in the chip's flat timing with the netlist and
  SPEF, not taken from the models alone.
