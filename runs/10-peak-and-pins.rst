Run 10: PEAK at the acted decision, pins clear of the M5 straps
================================================================

Run 10 lays out two repairs together. ``PEAK`` now loads only at the edge at
which the lock control acts on a decision (fa6336a), and the north and south
pins stand clear of every M5 strap, which the grid stage now checks by column
(20a5eb3, 54c32c9). The run reached GDS. Its sign-off run and the release run
were not made, so the present commit is not signed off. Release 1.0.1 (run 09)
remains the last signed-off release, with the older RTL.

PEAK
----

``rtl/tsa_peak.sv`` loaded ``average`` at ``update_final`` and ``decision_peak``
at ``test_product``, and chose the average by the lock control's current step.
So a read two edges before a search decision returned the new search's average
beside the last decision's peak, and a verify stopped by a disable left its
own peak, and sometimes its one-group average, in ``PEAK``. Both fields, and
the kept average, now load at ``decision_taken``, which is the decision valid
with ``ENABLE`` high and the step in search or verify, and the average only at
a search decision.

The testbench's reacquire run now ends with ``decision_sweep``. It places a
``PEAK`` read on each of five ``clk`` edges around a search decision (-3 to +1)
and a disable on five edges around a verify decision (-6, -5, -3, 0, +1), and
requires the pair before or after the decision, and either a stopped verify
(``PEAK`` as before, no pass) or a decided one (the verify's peak, one pass).
On the RTL before fa6336a the run fails with five errors:

.. code-block:: text

   PEAK read -2 edges from the search decision: 002f0000 mixes 00000000 before the decision and 002f02dc after it
   disable seen -5 edges from the verify decision: PEAK 000002d8 with 0 passes, expected 002f02dc with none (stopped) or 002f02d8 with one (decided)
   PEAK read -1 edges from the search decision: 002f0000 mixes 00000000 before the decision and 002f02dc after it
   disable seen -3 edges from the verify decision: PEAK 002f02d8 with 0 passes, expected ...
   disable seen 0 edges from the verify decision: PEAK 002f02d8 with 0 passes, expected ...

On the present RTL it passes, with four reads before the decision and one
after, four stopped verifies and one decided. ``signoff run signoff/tsa.toml
--only lock,design,bench,coverage,mutants`` at ae54ca3 passed every item: 12
runs, coverage, and mutants. The sweep runs only at P = 12, since the bench
does not override parameters.

North and south pins
--------------------

The pins were placed on a single 5.4 um period of free M5 tracks, which kept
them off one of the core grid's three strap sets but not off the other two,
and the grid stage's check compared pin centres with one set. The free tracks
now repeat every third of the strap pitch and leave out the spine, where the
macro grid's M5 straps stand 1.08 um apart, and the pins take the run of free
tracks nearest the edge's centre. The grid stage compares each pin's column
across its layer's direction with every strap in that direction, with 0.072 um
clearance, and fails when it finds no strap or no pin.

The check was seen to fail. On run 10's synthesis with the floorplan script of
f3c8900:

.. code-block:: text

   FLOW ERROR: 34 pins in line with a strap, or closer than 0.072 um to one: {reg_addr[0]} {reg_addr[1]} {reg_addr[2]} {reg_rdata[12]} ...

An earlier attempt of this run at 20a5eb3 stopped the same way on 13 north
pins in line with the macro grid's straps (``scan_in[11]`` at x 87.648 to
87.672 against a VSS strap at 87.690 to 87.810), which 54c32c9 mended. Run 10
printed ``pdn: 1161 signal pins out of line with the straps on their layers``.

Hold after the ECO
------------------

The earlier attempt stopped in the hold stage (7_2_eco). ``repair_timing
-hold`` inserted 38 buffers and left FF hold at +2.0 ps after routing, under
the 6 ps floor. The worst endpoint was a scan hop with no cell between the
flops, ``u_capture.beat_row[20]_reg/QN`` into ``g_lane[1].u_lane.quad_count[3]_reg/SI``,
launched through the register tree's delay buffers and captured through lane
1's clock gate. The repair judges hold on its own estimate of the nets, which
read that hop as met. The stage now lists the FF endpoints under the 10 ps
margin on the extraction before the repair, and puts a BUFx2 next to each that
the repair leaves on its old net, where setup has 50 ps to spare.

Run 10 gave the same figures as the earlier attempt at every stage up to the
hold stage's repair (see below), then:

.. code-block:: text

   eco_hold: 63 endpoints under 10 ps at FF on the extraction
   [INFO RSZ-0032] Inserted 38 hold buffers.
   eco_hold: g_lane[1].u_lane.quad_count[3]_reg/SI at 1.6 ps gets eco_hold_hop_1_18870
   eco_hold: 55 buffers in front of hops
   eco route: 7_2_eco routed its 221 changed nets in attempt 1
   SS setup_wns_ps 43.4 setup_tns_ps 0.0 hold_wns_ps 11.1 hold_tns_ps 0.0
   FF setup_wns_ps 259.6 setup_tns_ps 0.0 hold_wns_ps 9.4 hold_tns_ps 0.0

The ECO stage (7_eco) also hit GRT-0116 in the earlier attempt, one unit of
overflow on M2 after its hold buffers. The ECO stages now end their
incremental global route with ``-allow_congestion`` (93292d8), and run 10's
ECO stage reported that same single unit (``Total ... 1 / 0 / 1``) and routed
its 2,256 changed nets clean.

Run 10
------

``make build/tsa/final.gds NUM_THREADS=12`` on a fresh clone of 93292d8 with
an empty ``build/``. Three commits were pulled into the clone during the run:
ae54ca3 (testbench only) during the floorplan, 332beb2 before the hold stage,
and e53cc8a after 332beb2's hold stage had stopped as the earlier attempt did
(it found no endpoint under the margin after the repair). Only the hold stage
and the final stage ran at e53cc8a.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Earlier attempt
     - Run 10
   * - Synthesis
     - cells, flops
     - 122,451, 9,895
     - same
   * - Placement
     - cells, utilization
     - 48.7%
     - 120,781, 48.7%
   * - Clock tree
     - SS setup, hold; FF hold (ps)
     - +15.2, -30.7; -30.5
     - same
   * - Global route
     - SS setup; FF hold (ps); overflow
     - +5.6; +1.8; 0
     - same
   * - Detailed route
     - violations; wire length
     - 0
     - 0; 650,563 um
   * - ECO (7_eco)
     - cells changed; nets routed
     - 1,134; 2,256
     - same
   * - Post-ECO repair (7_1_eco)
     - cells changed
     - 0
     - 0
   * - Hold (7_2_eco)
     - FF hold after (ps)
     - +2.0, stopped
     - +9.4
   * - Final
     - SS setup, hold; FF hold (ps)
     - not reached
     - +43.0, +11.4; +9.7

The final database holds 129,106 standard cells (9,895 flops, 17,340 um2,
50.3% of the core), 16 macros and 8,327 taps. The earlier attempt's build was
lost with its machine, so its figures come from the notes kept during it, not
from a second reading. That the stages repeat was judged from these figures
alone, not from a digest of the databases.

Own checks on the final database:

.. code-block:: text

   check_floorplan: 115 checks, 0 failed
   ok    V7 (75/*) shapes: 0   (and M8, V8, M9)

The clock report of the final stage shows a miss that run 09 did not have:

.. code-block:: text

   clk SS registers 9822 mean_ps 379.7 min_ps 324.3 max_ps 430.4 skew_ps 106.2
     port registers 1110 window_ps 47.6 worst_offset_ps 50.7 over 22 (u_front_end.g_slice[3].g_lane[2].g_gated.in_data[6]_reg/CLK)

22 of the 1,110 port registers sit more than the 47.6 ps window from the mean
at SS (41.0 ps worst at the clock-tree stage, 46.7 ps in run 09). The mean
moved from 401.7 ps at the clock-tree stage to 379.7 ps routed, while the
front end's input registers did not move with it. Sign-off's clock check is
expected to fail on this, and it has not been mended.

The routed picture is ``runs/10-routed.png`` (``flow/image.py`` on the final
DEF).

What was not run
----------------

- ``make signoff``'s sign-off run (``signoff run --record``) and the release
  run, so ``runs/signoff.csv`` still holds run 09's figures and the present
  commit is not signed off.
- The own checks capture-latency, reset-x, chain-flush, final-slvt and
  model-check on run 10's database. lef-check was started but its result was
  not read before this record was written.
- The IR report of run 10.
- The port-register skew miss above, which needs a fix in the clock stage
  or the ECO's clock edits and a new layout.
- The hop buffers' effect on port budgets. 23 of the 55 sit in front of scan
  inputs and 32 in front of D pins (the front end's ``in_data``, ``code`` and
  the SRAM slices' ``write_data`` registers), and no check of the input
  budgets was run on this database.
- CI was not rehearsed for these commits.
