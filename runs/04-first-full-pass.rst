Run 04: first full pass to GDS and a whole sign-off run
=======================================================

Run 04 takes the trial RTL (commit 688ff3a, before the last two RTL changes)
through the committed flow to GDS: scan stitching at placement, the clock tree
with the macro clocks hung back on it, global and detailed routing, the ECO
stage, fill and streaming. The stages through routing ran from commit 688ff3a.
The ECO stage stopped twice with DRT-1231 (no access point for a scan-enable
pin beside a new hold buffer) while it routed only the changed nets, and then
ran as committed in 147e6ab, which routes every signal wire again on its
guides. ``signoff run signoff/tsa.toml --record`` ran on a checkout of 688ff3a
with 6 cores, in both modes, in 67 minutes.

Every check's items passed except four. The other failures in the verdict are
rows of that checkout's ``signoff/pending`` under which nothing failed any more.

.. code-block:: text

   OPEN  structure    5 of 6 items passed, 69 s
           fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1], reg_wdata[12], reg_wdata[13], reg_wdata[14] and 7 more
   OPEN  ir           0 of 2 items passed, 3487 s
           fail drop/VDD: 3.5243 % (at most 3), 24.7 mV at macro_clock_buffer_7 (79.731, 244.35)
           fail drop/VSS: 3.047 % (at most 3), 21.3 mV at macro_clock_buffer_3 (79.731, 123.66)
   OPEN  drc          3 of 4 items passed, 2750 s
           fail rule/M7.AUX.3: 6 of 'M7 may not bend' at (126.10, 195.48) in tsa, (126.10, 196.02) in tsa, (26.09, 245.48) in tsa and 3 more; stock blocks have none
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
   OPEN  clocks       14 of 16 items passed, 3128 s
           fail slew/func/TT: 67.182 ps (at most 60), u_front_end.g_slice[1].g_lane[2].g_gated.in_data[7]_reg/CLK; 9 of 9878 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
   * - Setup slack, func, SS / TT / FF
     - +38.7 / +196.1 / +254.6 ps
   * - Hold slack, func, SS / TT / FF
     - +11.4 / +7.2 / +1.1 ps
   * - Setup slack, shift, SS
     - +456.2 ps
   * - Clock skew and insertion, ``clk`` at SS
     - 91.7 ps, mean arrival 358.7 ps; port registers at most 39.0 ps from it
   * - Placed cells, area, utilization
     - 127,088 (115,017 logic), 17,193 um2, 50.0%
   * - Power, whole workload run
     - 143.9 mW (macros 95.4, clock 5.9, leakage 2.2)
   * - Wire length, vias, router markers
     - 647,972 um, 1,210,010, 0
   * - Bench on the final netlist, equivalence, RTL match, crossings, LVS
     - pass (RTL match: 3,556 of 30,979 compare points rest on 20,000 random cycles)
   * - Own checks
     - chain flush pass (16 chains), floorplan check 115 of 115, SLVT 0.03%, GDS layers clean

The own checks ran on the same database: ``tests/chain_flush/run.sh`` (every
stream out after exactly its chain length), ``scripts/check_floorplan.tcl``,
``scripts/check_slvt.tcl`` and ``scripts/check_gds_layers.py``. ``make views``
wrote the LEF, the netlist, a timing model per corner and both modes' SDC from
this database. The timing models were not read back into any timing run.

Causes and fixes for run 05:

- The IR drop was taken over the whole workload run, on the first grid. A
  review case showed that the locked state's back-to-back captures load the
  west edge more than a search, so sign-off now takes power from a window of
  such captures, and the grid was resized on that window (M6 and M7 denser,
  three sets of M5 straps; 2.41% and 2.51% at placement in run 05).
- The DRC markers sit at two VSS feed-point pins. Each pin was a square of
  strap width centred on the bump point, and where the strap stood off the
  point the square made a jog in M7. Each pin is now the crossing square of
  its M6 and M7 straps.
- The slow clock pins are the input registers of one front-end lane, behind
  their clock gate, which the estimate at the tree put near 50 ps. The ECO
  stage now sizes up the driver of every leaf net whose registers see more
  than 55 ps at SS after routing.
- The twelve unread inputs are the two byte-address bits and the write-data
  bits that no register field uses. They are listed under ``[[allow]]`` with
  that reason.

The DRC deck ran on a sample of windows, so the rest of the die is not
checked by this run.
