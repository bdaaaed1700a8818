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

A fresh clone of 00e0ca9 with an empty ``build/``, ``make
build/tsa/final.gds NUM_THREADS=12``. The commits of this record were pulled
into the clone during the run, each before the first stage that reads the
files it changed: 582c804 and f21d46f during global placement (make was
started again, and global placement ran from its start at f21d46f), 55ad6b0
and d5f9c46 during routing. The hold stage stopped at d5f9c46 (below);
12c5ed4 was pulled and ``make signoff NUM_THREADS=12 SIGNOFF_JOBS=8`` ran the
hold stage again, the final stage, the own checks and the sign-off run. It
found every stage before the hold stage up to date, so every database was
made from the files of 12c5ed4.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Run 10
     - Run 11
   * - Synthesis
     - cells, flops
     - 122,451, 9,895
     - same
   * - Placement
     - cells, utilization
     - 120,781, 48.7%
     - same
   * - Clock tree
     - SS setup, hold; FF hold (ps); worst port register at SS
     - +15.2, -30.7; -30.5; 41.0
     - same
   * - Global route
     - SS setup; FF hold (ps); overflow
     - +5.6; +1.8; 0
     - same
   * - Detailed route
     - violations; cells
     - 0
     - 0; 127,861
   * - ECO (7_eco)
     - clock drivers sized up; cells changed; nets routed
     - 1,134; 2,256
     - 1; 1,134; 2,256, at the first attempt
   * - Post-ECO repair (7_1_eco)
     - port registers over the window at SS, before and after; moves
     - not in the stage
     - 13 (worst 50.6 ps), then 0 (worst 35.6 ps); 3 clock gates, 4 nets
   * - Post-ECO repair (7_1_eco)
     - SS setup, hold; FF hold (ps)
     - not kept
     - +43.4, +7.5; -6.9
   * - Hold (7_2_eco)
     - cells; FF hold after (ps)
     - 38 + 55 hops; +9.4
     - 141 + 108 hops, 496 nets; +5.7, under the floor of 6
   * - Hold, second round
     - cells; SS setup, hold; FF hold (ps)
     - not in the stage
     - 1 hop; +44.4, +10.2; +8.9
   * - Final
     - SS setup, hold; FF hold (ps)
     - +43.0, +11.4; +9.7
     - +43.9, +10.7; +8.9

The hold stage's first run at d5f9c46 routed its 249 cells clean, and the
extraction after the route read one scan hop at +5.7 ps at FF, against the
stage's floor of 6 ps:

.. code-block:: text

   Startpoint: u_front_end.g_slice[3].g_lane[4].g_unit[1].product_real[1]_reg
   Endpoint: u_front_end.g_slice[3].g_lane[3].g_gated.in_data[4]_reg   (SI, behind repair buffer hold18950)
   Corner: FF   ...   5.7   slack (MET)

Both ends lie under slice 3's clock gates, which the post-ECO repair had moved
(the product gate 8.0 ps earlier, the input gate 21.0 ps earlier). So the
stage now runs a second round on its routed database (12c5ed4). In run 11
that round buffered one endpoint (``eco_hold_floor_hop_1_19061``, a BUFx2) and
routed its nets clean. The round's own log is lost: its extraction writes a
log of the same name (``7_2_eco.floor.log``) over it, so the round's edits are
known from the database alone.

The final database holds 129,244 standard cells (9,895 flops, 17,350 um2,
50.3% of the core), 16 macros and 8,327 taps. Its clock report:

.. code-block:: text

   clk SS registers 9822 mean_ps 378.9 min_ps 324.3 max_ps 415.5 skew_ps 91.3
     port registers 1110 window_ps 47.6 worst_offset_ps 35.6 over 0 (u_front_end.g_slice[4].g_lane[7].g_gated.in_data[2]_reg/CLK)
   clk FF registers 9822 mean_ps 229.1 min_ps 198.1 max_ps 255.5 skew_ps 57.4
     port registers 1110 window_ps 47.6 worst_offset_ps 26.5 over 0 (u_peak.test_bound[8]_reg/CLK)
   reg_clk SS registers 73 mean_ps 68.0 min_ps 66.6 max_ps 69.2 skew_ps 2.7
   reg_clk FF registers 73 mean_ps 39.9 min_ps 38.9 max_ps 40.8 skew_ps 1.9

The routed picture is ``runs/11-routed.png`` (``flow/image.py`` on the final
DEF).

Sign-off
--------

``make signoff NUM_THREADS=12 SIGNOFF_JOBS=8`` ran the own checks, which all
passed: capture latency (4 edges), four-state reset, the flush of all 16
chains, the floorplan and pin check (115 of 115) and the SLVT share (0.02%) on
the final database, the GDS layers, the clock report, the timing-model check
(2,290 figures of 1,161 ports at SS and at FF, none failed) and the LEF check
(15 of 15). The release run, ``signoff run signoff/tsa.toml -j 6 --release
--out build/signoff/release``, judged the same build beside it once the final
stage had written the GDS:

.. code-block:: text

   release run: SIGNOFF PASS tsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: setup_slack_ns=0.043818 hold_slack_ns=0.008946 port_skew_ns=0.0356 clock_skew_ns=0.0913
            clock_slew_ps=45.9 ir_drop_pct=2.39 power_mw=144.48 cell_area_um2=17350 wire_length_um=6.5162e+05

It took 106 minutes on the loaded machine. The record run ended beside it:

.. code-block:: text

   record run:  SIGNOFF PASS tsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote ``runs/signoff.csv``. The whole ``make signoff`` ran from 23:19 to
03:00, the hold stage's rerun and its second round included.
