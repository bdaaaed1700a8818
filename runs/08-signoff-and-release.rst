Run 08: make signoff from a fresh clone, and the release run
=============================================================

Run 08 is ``make signoff NUM_THREADS=12 SIGNOFF_JOBS=8`` on a fresh clone of
commit a55f32d with an empty ``build/`` and no rows in ``signoff/pending``.
The flow is run 07's with the post-ECO repair stage's hold round (4b17b5c).
The release run, ``signoff run signoff/tsa.toml --release -j 7`` with its own
``--out``, judged the same build beside it: it started once the final stage
had written the GDS, while the own checks and views ran, and the two sign-off
runs shared the machine's 15 cores.

The flow ran from 22:54 to 01:24, 2 hours 29 minutes, in one go, and every
own check passed. The sign-off run ended in SIGNOFF PASS, and so did the
release run, with nothing open. The whole ``make signoff`` took 4 hours 11
minutes (22:54 to 03:05). ``runs/signoff.csv`` is run 08's ``--record``.

.. code-block:: text

   record run:  SIGNOFF PASS tsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   release run: SIGNOFF PASS tsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Kit derivation, synthesis
     - 3 min 19 s
     - 123,654 cells
   * - Floorplan, power grid
     - 3 min 6 s
     - starting utilization 48.35% on the frozen outline
   * - Global placement
     - 6 min 28 s
     -
   * - Placement, scan stitching
     - 3 min 7 s
     - setup +45.9 ps (estimate)
   * - Clock tree and repair
     - 12 min 18 s
     - SS setup +16.4, hold +6.8; FF hold -9.4 ps
   * - Route
     - 41 min 32 s
     - global route SS setup +5.5, FF hold -1.6 ps; 0 violations
   * - ECO
     - 36 min 11 s
     - 4 clock drivers sized up, 114 hold buffers, every signal wire routed again
   * - Post-ECO repair (7_1_eco)
     - 39 min 0 s
     - 1 cell resized, 5 slew buffers, 1 leaf driver moved; then 8 hold buffers; SS setup +53.9, hold +7.0; FF hold +3.1 ps
   * - Final
     - 4 min 9 s
     - SS setup +54.0, hold +7.0; FF hold +3.1 ps
   * - Own checks and views
     - 33 min
     - all pass
   * - Sign-off, ``--record``, 8 jobs
     - 68 min (01:57 to 03:05)
     - SIGNOFF PASS
   * - Sign-off, ``--release``, 7 jobs, beside it
     - 75 min (01:40 to 02:54)
     - SIGNOFF PASS, nothing open

Up to placement, run 08's databases are bit for bit run 06's. From the clock
tree on they are not: its detailed placement mirrored 27,616 cells where run
06 mirrored 27,617, and the routed wiring differed a little, so that the
ECO stage's hold repair started from -10.3 ps at FF (run 06: -11.0 ps), found
126 endpoints under its margin (run 06: 119) and inserted 114 hold buffers
(run 06: 23). The stage
figures above are the same as run 06's to 0.1 ps up to the route stage.

The post-ECO repair stage found the same leaf net as in run 07 over its 55 ps
bar (68.4 ps at SS), moved its driver, and routed the 7 changed cells' nets
on the existing wiring (445 violations in the first iteration, none after
five). Its extraction then read FF hold at -1.4 ps, and the hold round
inserted 8 hold buffers, routed their nets the same way (152 violations, none
after four iterations) and extracted again:

.. code-block:: text

   SS setup_wns_ps 54.0 setup_tns_ps 0.0 hold_wns_ps 7.0 hold_tns_ps 0.0
   FF setup_wns_ps 251.6 setup_tns_ps 0.0 hold_wns_ps 3.1 hold_tns_ps 0.0

Neither route of the changed nets lost a pin's access (DRT-1231).

Before the clean run reached this stage, sign-off's slack, electrical and
clocks checks (``--only``, own ``--out``) judged the hold round's database
from its trial on run 07's build (``runs/07-post-eco-repair.rst``): all three
passed, with FF hold at +3.1 ps.

Own checks
----------

.. code-block:: text

   CAPTURE_LATENCY PASS: 4 edges from the port to the macro write
   RESET_X PASS: no unknown control output on clk or reg_clk edges 3 to 402 after reset
   CHAIN_FLUSH PASS: 16 chains, 9895 flops, longest 655, every stream out after exactly its chain length
   check_floorplan: 115 checks, 0 failed
   ok    SLVT share 0.03% is within 28%
   ok    V7 (75/*) shapes: 0      (and M8, V8, M9: 0)
   clock report written (figures below)
   check_timing_model SS: 2290 figures of 1161 ports, 0 failed
   check_timing_model FF: 2290 figures of 1161 ports, 0 failed
   check_lef: 15 checks, 0 failed

Timing-model check
------------------

``make model-check`` places each corner's late and early model and the LEF as
one instance in a small top, applies the interface's port timing, and compares
every input's setup and hold requirement and every output's clock-to-output
with the flat routed block on its SPEF (2,290 figures of 1,161 ports at each
corner, bar 2% or 3 ps). The largest difference of each kind, from
``build/tsa/reports/model_check_CORNER/table.txt``:

.. code-block:: text

   SS  worst hold   sym_data[277]  hold clk          flat  258.2  model  258.2  diff  -0.0 ps (-0.0%)
   SS  worst latest reg_rst_n      latest max_delay  flat  912.3  model  912.3  diff  +0.0 ps (0.0%)
   SS  worst max    reg_rdata[25]  max reg_clk       flat  338.3  model  338.3  diff  +0.0 ps (0.0%)
   SS  worst min    reg_rdata[19]  min reg_clk       flat  146.6  model  146.6  diff  -0.0 ps (-0.0%)
   SS  worst setup  reg_wdata[8]   setup reg_clk     flat  134.2  model  134.2  diff  +0.0 ps (0.0%)
   FF  worst hold   sym_data[201]  hold clk          flat  173.0  model  173.0  diff  +0.0 ps (0.0%)
   FF  worst latest reg_rst_n      latest max_delay  flat  929.7  model  929.7  diff  +0.0 ps (0.0%)
   FF  worst max    reg_rdata[1]   max reg_clk       flat  131.2  model  131.2  diff  -0.0 ps (-0.0%)
   FF  worst min    reg_rdata[7]   min reg_clk       flat   79.2  model   79.2  diff  +0.0 ps (0.0%)
   FF  worst setup  reg_addr[8]    setup reg_clk     flat  132.3  model  132.3  diff  +0.0 ps (0.0%)

On a bad input, run 08's FF models given to the SS run
(``CHECK_MODEL_LIB`` and ``CHECK_MODEL_EARLY_LIB`` set to ``tsa_FF.lib`` and
``tsa_FF_early.lib``), the check failed as it should:

.. code-block:: text

   worst hold  scan_in[13]   hold clk          flat  314.7  model  181.7  diff  -132.9 ps (-42.2%)
   worst max   reg_ack       max reg_clk       flat  246.7  model  129.3  diff  -117.4 ps (-47.6%)
   worst setup scan_in[13]   setup clk         flat -167.0  model  -80.0  diff   +87.0 ps (52.1%)
   check_timing_model SS: 2290 figures of 1161 ports, 2288 failed
   FAIL

Sign-off
--------

Both runs gave the same items and figures, apart from the simulations' wall
time, and the release run also passed
``record`` against run 07's ``runs/signoff.csv`` (22 of 22 figures within 2%).
The longest checks of the record run:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1722 s
   PASS  electrical   13 of 13 items passed, 1716 s
   PASS  drc          3 of 3 items passed, 2018 s
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
           note: 370133 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  clocks       16 of 16 items passed, 3090 s
   PASS  ir           2 of 2 items passed, 3682 s
   PASS  routing      7 of 7 items passed, 4509 s
   SIGNOFF PASS tsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other passing checks were lock, design, size, structure, bench (16 of 16
items), coverage (100% lines and branches), equiv, grid, crossings, lvs, rtl,
placement, macros, gatesim (24 of 24), power, parasitics, corners, mutants
(27 of 30, 18 of 20 in control), exceptions, constrained, sdc and goals (die
area 47,330 um2 against at most 47,331; search work 524,640 against at most
528,000).

Timing
------

Worst setup at SS (0.952 ns, 5% OCV), from sign-off's reports:

.. code-block:: text

   func:  Startpoint: sym_valid (input port clocked by clk)
          Endpoint: frame_row[8]_reg (rising edge-triggered flip-flop clocked by clk)
                                           1.1896   data arrival time
                                -0.0300    1.2665   clock uncertainty
                                -0.0229    1.2435   library setup time
                                           0.0539   slack (MET)
   shift: Startpoint: request_address[7]_reg (clocked by reg_clk)
          Endpoint: read_data[1]_reg (clocked by clk), path group path delay
                                           0.4484   slack (MET)

The ``shift`` path is a crossing from the register-port domain that the
constraints bound with ``set_max_delay`` of one ``clk`` period.

Worst hold, the same in both modes:

.. code-block:: text

   SS: Startpoint: u_front_end.g_slice[4].g_lane[5].g_unit[0].product_real[2]_reg
       Endpoint: u_front_end.g_slice[5].g_lane[5].g_gated.in_data[1]_reg (SI)
                                           0.4155   data arrival time
                                           0.4085   data required time
                                           0.0070   slack (MET)
   FF: Startpoint: u_front_end.g_slice[3].g_lane[2].g_unit[1].product_imag[7]_reg
       Endpoint: code[106]_reg (D), through hold buffer hold13684
       0.2293 v ..._reg/QN (SDFHx1_ASAP7_75t_L)
       0.2420 v hold13684/Y (BUFx2_ASAP7_75t_L)
       0.2536 v code[106]_reg/D (SDFHx1_ASAP7_75t_L)
                                           0.2505   data required time
                                           0.0031   slack (MET)

The SS path is a scan-chain hop from one front-end slice's clock-gate group
into the next slice's; the FF path is a functional path from a product
register into a code register of another clock-gate group, behind one hold
buffer. Slew is at most 0.287
ns at SS (``place10252/A``) and capacitance at most 14.6 fF; the slowest
clock pin is 51.3 ps at TT.

Clock
-----

From ``build/tsa/reports/final.clock.txt`` (flow extraction):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Mean insertion
     - Skew
     - Port registers
   * - ``clk``, SS
     - 9,822
     - 374.6 ps
     - 89.2 ps (332.2 to 421.4)
     - 1,108, within 46.8 ps of the mean (window 47.6)
   * - ``clk``, FF
     - 9,822
     - 226.9 ps
     - 59.0 ps
     - within 29.3 ps
   * - ``reg_clk``, SS
     - 73
     - 67.1 ps
     - 3.2 ps
     - 68, within 1.8 ps
   * - ``reg_clk``, FF
     - 73
     - 39.2 ps
     - 2.8 ps
     - within 1.7 ps

The slowest clock pin is 53.0 ps at SS, on
``u_front_end.g_slice[7].g_lane[0].g_gated.in_data[3]_reg``.

IR drop and power
-----------------

The IR report of the views (``flow/tsa/ir.tcl`` on the final database with its
SPEF, 3 mW on each macro on top of the macro's Liberty power). ``make
signoff`` does not build it; it was made afterwards in the same build with the
recipe of ``make views``.

.. list-table::
   :header-rows: 1

   * - Window
     - Power
     - VDD worst
     - VSS worst
   * - capture
     - 158.0 mW
     - 2.51%, slice 7 even macro (74.2, 224.2)
     - 2.58%, slice 0 even macro (49.1, 42.4)
   * - search
     - 152.0 mW
     - 2.17%, slice 7 even macro (74.2, 224.2)
     - 2.01%, slice 0 odd macro (65.5, 42.4)

The feed point that carries the most current is VSS at (76.296, 45.752),
23.7 mA; on VDD it is (51.296, 220.752), 22.5 mA.

DRC
---

The drc check judged 0 markers on its 98 windows in both runs, which drew the
same windows. The stock-rule markers by rule, against run 06 on the same
draw:

.. list-table::
   :header-rows: 1

   * - Rule
     - Run 06
     - Run 08
   * - V6.M7.AUX.2
     - 229,873
     - 229,873
   * - V5.M6.AUX.2
     - 77,887
     - 77,891
   * - V4.M5.AUX.2
     - 38,323
     - 38,323
   * - V2.M3.AUX.2
     - 17,983
     - 17,983
   * - M1.S.2
     - 2,897
     - 2,906
   * - LIG.S.4-5
     - 2,426
     - 2,426
   * - V1.S.4
     - 465
     - 456
   * - M1.S.6
     - 101
     - 106
   * - M4.S.5
     - 90
     - 82
   * - M4.S.3
     - 50
     - 51
   * - M4.S.4
     - 14
     - 16
   * - V0.S.1
     - 8
     - 8
   * - M5.S.5
     - 8
     - 8
   * - GATE.ACTIVE.S.4
     - 4
     - 4

Further draws on run 08's GDS, each ``signoff run signoff/tsa.toml --only drc
--seed N`` with its own ``--out``, after the sign-off runs (seeds 1 to 3 at 4
jobs each side by side, 4 to 7 at 3 jobs, 8 to 10 at 5 jobs; 20 to 32 minutes
a draw). ``scripts/drc_windows.py`` counts the windows:

.. code-block:: text

   tsa/drc: 98 windows, 98 new, 370133 markers; 98 of 486 checked so far (20.2%)
   drc-seed1/drc: 98 windows, 79 new, 367645 markers; 177 of 486 checked so far (36.4%)
   drc-seed2/drc: 98 windows, 59 new, 368320 markers; 236 of 486 checked so far (48.6%)
   drc-seed3/drc: 98 windows, 37 new, 367323 markers; 273 of 486 checked so far (56.2%)
   drc-seed4/drc: 98 windows, 38 new, 367935 markers; 311 of 486 checked so far (64.0%)
   drc-seed5/drc: 98 windows, 24 new, 367896 markers; 335 of 486 checked so far (68.9%)
   drc-seed6/drc: 98 windows, 20 new, 367086 markers; 355 of 486 checked so far (73.0%)
   drc-seed7/drc: 98 windows, 13 new, 364690 markers; 368 of 486 checked so far (75.7%)
   drc-seed8/drc: 98 windows, 13 new, 368250 markers; 381 of 486 checked so far (78.4%)
   drc-seed9/drc: 98 windows, 9 new, 368014 markers; 390 of 486 checked so far (80.2%)
   drc-seed10/drc: 98 windows, 8 new, 368770 markers; 398 of 486 checked so far (81.9%)
   windows checked at least once: 398 of 486 (81.9%)

Every draw passed with no judged marker. Seeds 1, 4 and 10 also counted one
or two markers of M1.S.4-5, a rule that sign-off counts among the stock ones
and does not judge. After ten more draws, 398 of the die's 486 windows
(81.9%) of the released GDS have been checked at least once, and 88 have not.

Size
----

128,659 standard cells without taps and fill (9,895 flops, 0.03% SLVT), 17,358
um2, 50.4% of the core, 16 macros, 8,327 taps. Run 06 had 128,639 cells.

The routed picture is ``runs/08-routed.png`` (``flow/image.py`` on the final
DEF).
