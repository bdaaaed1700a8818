Run 11: port registers brought back to the mean clock arrival
==============================================================

Run 11 lays out the same RTL, pins and flow as run 10, with one more repair
in the post-ECO repair stage: clock units whose port registers stand too far
from the mean clock arrival move to other taps of the tree. It is the layout
that ``make signoff`` and the release run judged.

The miss
--------

Run 10's final clock report had 22 of the 1,110 port registers of ``clk``
more than 47.6 ps from the mean arrival at SS (worst 50.7 ps). Sign-off holds
every register on a port path within 5% of the period of the mean, at every
corner. The clock-tree stage balances the registers on placement's estimate
of the clock wires, where the worst port register stood 41.0 ps from the mean.
Routed and extracted, the mean of ``clk`` came 21 ps earlier (401.7 ps to
380.1 ps at SS) while the input registers of front-end slices 2 and 3 kept
their arrival. On run 11's routed extraction all 13 port registers outside
the window sit under the input clock gate of front-end slice 3
(``u_front_end.g_slice[3].u_gate_input``), and 30 clock units, most of them
under the input gates of slices 2 and 3, held port registers beyond 37.6 ps.

The repair
----------

The post-ECO repair stage (``flow/tsa/eco_extracted.tcl``) now reads the port
registers' offsets on its extraction, through the clock report script that
finds them as sign-off does. Each clock unit (a leaf buffer or a clock gate
with the registers below it) whose port registers lie beyond the window less
10 ps is mended in this order: the clock gate above it moves to another tap,
once for all its units; or the unit itself moves; or its stray registers
move one by one to a nearby leaf net of the same buffered stretch; or an early
unit gets a delay buffer. A tap is chosen so that the shift it predicts lands
the port registers 5 ps inside the limit at SS, within 12 ps of that aim, and
inside the limit at FF. After its route the stage fails if any port register
lies outside the window.

The first versions were tried on run 11's own clock-tree and routed databases
(without routing the edits) before the stage ran:

.. list-table::
   :header-rows: 1

   * - Version
     - Seen
     - Change
   * - A larger leaf driver for a late unit
     - the driver's own registers 2 ps later, its neighbours' 5 ps later
       (clock-tree database, placement's estimate)
     - dropped
   * - Units moved one by one, aim at the window's middle
     - slice 2's gate moved three times; units moved by up to 62 ps where
       7 to 14 ps were wanted; 179 port registers left beyond the limit
       (routed extraction)
     - aim 5 ps inside the limit; a gate moves once for its units; a tap
       within 12 ps of the aim
   * - The committed version
     - three gate moves, no port register beyond the limit (prediction)
     - as run

The stage's closing check was seen to fail on run 11's routed database before
the repair, with the committed check:

.. code-block:: text

   eco_extracted: port register u_front_end.g_slice[3].g_lane[2].g_gated.in_data[6]_reg/CLK is +50.7 ps from the mean of clk at SS
   ...
   FLOW ERROR: 13 port register arrivals still outside sign-off's window after the repair

In the run the stage moved three clock gates and routed four nets:

.. code-block:: text

   eco_extracted: 30 clock units hold port registers beyond the window less 10.0 ps
   eco_extracted: u_front_end.g_slice\[2\].u_gate_input.u_cell moves from delaynet_24_clk to delaynet_14_clk, -23.6 ps at SS (aim -14.1)
   eco_extracted: u_front_end.g_slice\[3\].u_gate_input.u_cell moves from delaynet_24_clk to delaynet_14_clk, -21.0 ps at SS (aim -18.0)
   eco_extracted: u_front_end.g_slice\[3\].u_gate_product.u_cell moves from clknet_leaf_0_clk to delaynet_25_clk, -8.0 ps at SS (aim -10.2)
   eco route: 7_1_eco routed its 4 changed nets in attempt 1

Its extraction after the route:

.. code-block:: text

   clk SS registers 9822 mean_ps 378.9 min_ps 324.3 max_ps 415.8 skew_ps 91.6
     port registers 1110 window_ps 47.6 worst_offset_ps 35.6 over 0 (u_front_end.g_slice[4].g_lane[7].g_gated.in_data[2]_reg/CLK)
   clk FF ...
     port registers 1110 window_ps 47.6 worst_offset_ps 26.4 over 0 (u_peak.test_bound[8]_reg/CLK)

The moves left hold at FF at -6.9 ps on that extraction, which the hold
stage repaired.

Run 11
------

RUN_TABLE

SIGNOFF_SECTION
