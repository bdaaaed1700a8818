Run 05: the frozen RTL with the resized grid, to GDS and a whole sign-off run
=============================================================================

Run 05 is the frozen RTL (commit 0e52349) through the committed flow, with the
grid resized on the capture window (commit e831fed), the ECO stage that routes
every signal wire again and sizes up slow clock leaf drivers (a71d9cb), and
the sign-off feed points of its own die (5b8f52c). ``signoff run
signoff/tsa.toml --record`` ran on a checkout of 5b8f52c with 14 cores, in
both modes, in 72 minutes. The floorplan sized the die from the frozen RTL's
cells at 177.606 x 266.490 um, 0.108 um narrower than run 04's.

Every item of every check passed. The verdict is FAIL because
``signoff/pending`` still held rows for the three misses of run 04, under
which nothing failed any more. Those rows are now removed, and a whole run
with the empty list has not been made yet.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1510 s
   FAIL  drc          3 of 4 items passed, 1232 s
           fail pending/*: nothing fails under the pending row tsa:drc: remove the row
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
           note: 370148 markers lie in 14 rules that stock blocks break too, and are not judged
   FAIL  ir           2 of 3 items passed, 3602 s
           fail pending/*: nothing fails under the pending row tsa:ir: remove the row
   FAIL  clocks       16 of 17 items passed, 2910 s
           fail pending/*: nothing fails under the pending row tsa:clocks: remove the row
   PASS  routing      7 of 7 items passed, 4268 s
   SIGNOFF FAIL tsa (not signed off): 25 passed; failed: ir, drc, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - Setup slack, func, SS / TT / FF (ps)
     - +38.7 / +196.1 / +254.6
     - +42.9 / +178.5 / +250.8
   * - Hold slack, func, SS / TT / FF (ps)
     - +11.4 / +7.2 / +1.1
     - +1.3 / +2.7 / +2.5
   * - Worst clock pin slew, TT
     - 67.2 ps (9 pins over 60)
     - 46.5 ps
   * - Clock skew, mean arrival at SS
     - 91.7 ps, 358.7 ps
     - 77.0 ps, 370.3 ps
   * - Static IR drop, VDD / VSS
     - 3.52% / 3.05%, whole workload
     - 2.37% / 2.48%, capture window
   * - Power
     - 143.9 mW
     - 144.1 mW (macros 95.7, clock 5.8, leakage 2.2)
   * - DRC markers judged
     - 6 (M7.AUX.3 at two feed-point pins)
     - 0
   * - Placed cells, area, utilization
     - 127,088, 17,193 um2, 50.0%
     - 127,339, 17,204 um2, 50.0%
   * - Wire length, vias, router markers
     - 647,972 um, 1,210,010, 0
     - 651,551 um, 1,230,924, 0
   * - Mutants (all, control), coverage
     - 86.7%, 95.0%; 100% lines, 99.5% branches
     - 90.0%, 90.0%; 100% lines, 100% branches

The worst VDD drop is at the macro of slice 7 (74.2, 224.2 um) and the worst
VSS drop at a hold buffer near the south end of the spine (49.4, 20.5 um).
At placement ``make ir`` had given 2.41% and 2.51% in the capture window, so
routing and the routed netlist moved the drop by less than 0.1 point. The
denser grid raised the stock-rule DRC markers that sign-off does not judge
from 113,097 to 370,148.

The own checks ran on the same database and pass: ``tests/chain_flush/run.sh``
(16 chains, 9,879 flops, every stream out after exactly its chain length), the
floorplan and pin check (115 of 115), the SLVT share (0.02%), the GDS layer
check (no shape on M8, M9, V7 or V8), capture latency (4 cycles) and the
four-state reset test. ``make views`` wrote the LEF, the netlist, a timing
model per corner and both modes' SDC from this database. They were not
read back into a timing run.

Not run: a whole sign-off run with the emptied open-item list, ``make
signoff`` end to end from a clean checkout (its parts ran one at a time here),
and the DRC deck on the 388 windows it did not sample.
