Run 09: release 1.0.1, a clean rebuild with repeatable clock tree and ECO routes
==============================================================================

Release 1.0 must rebuild from its commit, since its databases and GDS are not
kept. A ``make signoff`` from a fresh clone of commit 93b87fc (release 1.0's
RTL and flow) at the default 12 threads did not: it stopped after 2 h 45 min
in the post-ECO repair stage (7_1_eco). This record gives the cause, the
changes to the flow (no RTL change), and run 09, the rebuild of release
1.0.1 from a fresh clone.

The failed rebuild
------------------

Up to global route the failed rebuild matched run 08 to 0.1 ps. Its clock-tree
stage mirrored 27,618 cells (run 08: 27,616), its ECO stage found 118 hold
endpoints and inserted 10 hold buffers (run 08: 126 and 114), and its full
reroute ended clean. The post-ECO repair stage found the same leaf net as in
run 08 at 67.5 ps, changed 7 cells, and routed their nets. That route stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_lock.candidate_base\[10\]_reg/SE does not have access point

No edit touched that flop. The fallback, a full reroute in the same session,
went from 28,748 violations in its first iteration to 180 by the sixth and
stayed there to the 40th. 128 of them lay between gated clock nets (the
``clknet_0_*`` roots and the clock gates' outputs) and VDD or VSS, 149 on M1
or M2, and the stage ended with ``FLOW ERROR: ECO route ends with 180
violations and 0 unrouted nets``.

Why DRT-1231 names an untouched pin
-----------------------------------

A detailed route on a routed database is incremental. Its first pass visits
every routing window of the die, and a net that already has wires enters a
window's worker through them: each wire end that lands on a pin inside the
window makes that pin one of the net's terminals there. The worker then keeps
only those of the pin's access points that lie inside the window, and stops
with DRT-1231 if none does (``FlexDRWorker::initNet_term_helper`` in
OpenROAD's detailed router). So a pin whose existing wire ends just inside a
window edge while its access points lie just outside can stop the route, on
a net that no edit changed. The edits decide only where the windows fall and
which access points the pins get. A net without wires enters the first pass
from its guides and access points instead, which never does this.

The cure is the one that ``signoff help closing`` gives for ASAP7: take the
named net's wires away and route again. The flow now does it in
``route_changes`` (``flow/common.tcl``), for up to four attempts.

Why the fallback failed in the same session
-------------------------------------------

A second ``detailed_route`` in one session does not read the database again:
the router finds its own design from the first call and only updates it
(``TritonRoute::initDesign`` calls ``Parser::updateDesign`` when a design
exists). DRT-1231 is thrown from a worker in the middle of a parallel pass,
so the design it leaves behind is half way through that pass.

We forced the fallback on run 08's ECO database, with release 1.0's stage
script changed only to throw after its route of the changed nets
(``FORCE_FALLBACK``, a scratch copy, 12 threads). The route of the 7 changed
cells' nets ended clean (445, 331, 320, 2, 0 violations), and the full
reroute after it in the same session ended clean as well:

.. code-block:: text

   28194  4544  2918  123  4  2  2  0

So a second route in one session after a route that finished is not enough
to fail. What the failed rebuild had, and this case lacks, is the exception
in the middle of the first pass. We could not raise DRT-1231 on purpose, so
the failure itself was not reproduced, and its cause is inferred from the
router's code and the two runs above. The fix does not depend on it: every
route of an ECO stage now runs in a session of its own that reads the saved
database, so no route starts from another route's state.

The ECO routes now
------------------

Each ECO stage legalizes its changed cells alone, finishes the incremental
global route, takes the wires off the changed nets, saves the database
(``STAGE.unrouted.odb``), and routes it in a new OpenROAD session
(``flow/route_eco.tcl``), which writes the stage's database only when the
route is clean. If a route stops, the pins named by DRT-1231 in its log lose
their nets' wires and the route runs again in another session. If it still
fails, or stops on anything else, every signal wire is routed again from its
guides, also in a session of its own. ``ECO_FORCE_REROUTE=1`` forces that
fallback.

The same forced case with the new flow (committed stage script, run 08's ECO
database, ``ECO_FORCE_REROUTE=1``, 12 threads):

.. code-block:: text

   eco_extracted: 7 cells moved, added or resized
   eco route: 7_1_eco routes every signal wire again
   28194  4544  2918  123  4  2  2  0
   route_eco: 0 violations, 0 unrouted nets
   SS setup_wns_ps 52.8 setup_tns_ps 0.0 hold_wns_ps 7.7 hold_tns_ps 0.0
   FF setup_wns_ps 255.4 setup_tns_ps 0.0 hold_wns_ps -1.7 hold_tns_ps -1.7

The reroute in its own session gave the same count at every iteration as the
one after a finished route in the same session, and ended clean after 48 min
(at 12 threads, with two clock-tree runs beside it). The stage's checks on its
new extraction passed. FF hold at -1.7 ps is what the new hold stage then
repairs; that stage was not run on this case.

The stages are now:

.. list-table::
   :header-rows: 1

   * - Stage
     - Edits
     - Route
   * - ECO (7_eco)
     - clock drivers sized up, hold to 10 ps on the route stage's extraction
     - changed nets
   * - Post-ECO repair (7_1_eco)
     - slew and capacitance, slow leaf drivers moved, on the ECO's extraction
     - changed nets
   * - Hold (7_2_eco, ``make eco-hold``)
     - hold to 10 ps where this extraction reads under 6 ps; fails under 6 ps
       afterwards
     - changed nets

A repeatable clock tree
-----------------------

Two runs of the clock-tree stage from run 08's placed database, at 12 threads,
wrote a text digest of every instance (master, place, orientation, status)
and net (pins) after each of its 26 steps (``scripts/stage_digest.tcl``,
called from a scratch copy of ``flow/cts.tcl``). Every digest agreed up to
the last detailed placement. The first step that differed is
``optimize_mirroring``, whose input database was bit for bit the same:

.. code-block:: text

   < inst _210152_ AOI211x1_ASAP7_75t_L 17496 152280 R0 PLACED
   > inst _210152_ AOI211x1_ASAP7_75t_L 17496 152280 MY PLACED
   < inst hold15705 BUFx2_ASAP7_75t_L 972 140940 MY PLACED
   > inst hold15705 BUFx2_ASAP7_75t_L 972 140940 R0 PLACED

The mirroring keeps its net boxes in a map keyed by the nets' addresses and
sorts them by length with an unstable sort, so nets of equal length keep an
order that follows their addresses, and the order decides which cells are
mirrored. Nets read from the database are made in one pass in one thread and
land in the same order every run. Nets made during the stage (the tree's and the repairs'
buffers) are made after the multi-threaded timing work and land wherever the
heap then has room. Disabling address randomization (``setarch -R``) did not
help, and mirroring alone on the saved input in a new process repeated four
times out of four.

We first had the stage make 20,000 nets and free them before any threaded
step, so that the nets it made later would take those slots in a fixed order
(0f7d51f). Two runs of the stage in a scratch copy then agreed at every step
and wrote the same ``5_cts.odb``, but that pair was lucky: run 09's stage
and a second run of it from the same placed database, side by side, mirrored
27,618 and 27,615 cells. The stage now saves its database after the last
legalization (``5_cts.unmirrored.odb``) and mirrors it in a session of its
own (``flow/cts_mirror.tcl``, bc3fb7b), which reads every net from the
database in one thread and in the same order each time, and writes the
stage's reports and ``5_cts.odb``. The proper fix belongs in the tool (a
stable sort, or ties broken by net id).

.. list-table::
   :header-rows: 1

   * - Runs from run 08's placed database
     - Digests equal
     - ``5_cts.odb`` equal
     - Cells mirrored
   * - Release 1.0's stage, twice
     - 26 of 28
     - no
     - 27,616 and 27,616 (differing in 2 cells)
   * - The same under ``setarch -R``, twice
     - 26 of 28
     - no
     - 27,615 and 27,617
   * - Reserved net slots, twice in a scratch copy
     - 28 of 28
     - yes
     - 27,616 and 27,616
   * - Reserved net slots, run 09 and a second run
     - not written
     - no
     - 27,618 and 27,615
   * - Mirroring alone in a new session on the scratch copy's saved input,
       twice side by side
     - not written
     - yes
     - 27,617 and 27,617
   * - The stage with the mirroring session (bc3fb7b), run 09 and a second
       run side by side
     - not written
     - yes, and ``5_cts.unmirrored.odb`` too
     - 27,617 and 27,617

The hold repair of the stage inserted 19 buffers in all six runs, so the
spread of 10 to 114 ECO hold buffers between rebuilds came from the
different mirroring that the later stages started from.

Hold margin
-----------

Release 1.0 repaired hold after routing to 4 ps in the ECO stage, and to
3 ps in the post-ECO repair stage where its extraction read a miss. FF hold
then ended at -0.004 ps in run 07 and +3.1 ps in run 08. Release 1.0.1
repairs to 10 ps in the ECO stage and, in the new hold stage, wherever the
extraction of the repaired database reads less than 6 ps, and that stage
fails if any corner still reads less than 6 ps afterwards. In run 08's final
database 1,025 FF endpoints had less than 10 ps of hold slack and 231 less
than 6 ps.

Hold buffers are the cells that ``repair_timing`` names ``hold*``, counted by
``scripts/hold_buffers.tcl`` on each stage's database (all are BUFx2):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 08
     - Run 09
   * - Clock tree
     - 5,089, 371.0 um2
     - 5,089, 371.0 um2
   * - Route
     - 5,468, 398.6 um2
     - 5,468, 398.6 um2
   * - ECO
     - 5,594, 407.8 um2 (+126)
     - 6,595, 480.8 um2 (+1,127)
   * - Post-ECO repair and hold
     - 5,602, 408.4 um2 (+8)
     - 6,644, 484.4 um2 (+49)
   * - FF hold at the final stage
     - +3.1 ps
     - +6.2 ps

The 1,176 hold buffers of run 09's ECO stages take 85.6 um2, 0.5% of the
cell area. Setup at SS stayed at +54.5 ps.

Run 09
------

Run 09 is ``make signoff NUM_THREADS=12 SIGNOFF_JOBS=8`` on a fresh clone
with an empty ``build/`` and no rows in ``signoff/pending``. The clone was
made at commit 91e27fe and fast-forwarded twice before its clock-tree stage,
first to 86590c3 (the reserved net slots) and then to bc3fb7b (the mirroring
session), while the make waited after placement. Neither change touches a
file that the stages up to placement read, so their databases are the ones
a clone of bc3fb7b gives: the placed database is bit for bit run 08's. The
release run, ``signoff run signoff/tsa.toml --release -j 7`` with its own
``--out``, judged the same build beside it once the final stage had written
the GDS.

The stages ran on a loaded machine: up to placement beside two clock-tree
study runs and the forced reroute above, and the route stage alone, which
still took 55 minutes against run 08's 42.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 08
     - Run 09
     - Run 09 result
   * - Synthesis to placement
     - 16 min
     - 30 min (loaded)
     - 123,654 cells; placed database equal to run 08's
   * - Clock tree and repair
     - 12 min 18 s
     - 17 min 42 s
     - 27,617 cells mirrored; SS setup +16.7, hold +5.9; FF hold -9.4 ps
   * - Route
     - 41 min 32 s
     - 54 min 34 s
     - global route SS setup +5.5, FF hold -1.6 ps; 0 violations
   * - ECO
     - 36 min 11 s (full reroute)
     - 60 min 4 s (three routes of the changed nets)
     - 4 clock drivers sized up, 1,127 hold buffers, 2,256 changed nets;
       DRT-1231 at the first two attempts
   * - Post-ECO repair
     - 39 min 0 s (with its hold round)
     - 30 min 22 s
     - 1 cell resized, 3 slew buffers, 1 leaf driver moved, 8 nets; SS setup
       +54.9, FF hold -0.9 ps
   * - Hold
     - (in the post-ECO repair)
     - 25 min 47 s
     - 49 hold cells, 98 nets; SS setup +54.5, hold +14.9; FF hold +6.2 ps
   * - Final
     - 4 min 9 s
     - 3 min 59 s
     - SS setup +54.5, hold +14.9; FF hold +6.2 ps

Each route of changed nets in a session of its own spends about five minutes
on pin access before it routes. The ECO stage's three attempts:

.. code-block:: text

   attempt 1  [ERROR DRT-1231] Pin u_lock.candidate_base\[10\]_reg/SE does not have access point
              (first iteration, 40% of the windows)
   attempt 2  [ERROR DRT-1231] Pin g_lane\[2\].u_lane.g_sum\[0\].partial\[5\]_reg/SI does not have access point
              (third iteration; 2,513 and 524 violations before it)
   attempt 3  2513  522  510  4  0 violations, clean

The first pin is the one that stopped the failed rebuild's post-ECO repair
stage, on another database with other edits. Neither flop had a new or moved
neighbour in its row. So the ECO stage is slower than release 1.0's full
reroute on this database, while the post-ECO repair and hold stages, each
clean at their first attempt (274, 197, 196, 0 and 265, 156, 156, 0
violations), cost less than release 1.0's post-ECO repair stage did.

Sign-off
--------

Every own check passed: capture latency, four-state reset, the flush of all
16 chains, the floorplan and pin check and the SLVT share (0.03%) on the
final database, the GDS layers, the clock report, the timing-model check
(2,290 figures of 1,161 ports at SS and at FF, none failed, largest difference
0.0 ps) and the LEF check. The IR report was written alongside, as ``make
signoff`` now does.

.. code-block:: text

   record run:  SIGNOFF PASS tsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   release run: SIGNOFF PASS tsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The whole ``make signoff`` took 4 h 53 min, from the clone at 09:22 to
15:17, with 32 minutes of waiting after placement. The release run took 78
minutes beside the own checks and the record run.
Its figures, which ``runs/signoff.csv`` records from the record run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08 (release 1.0)
     - Run 09 (release 1.0.1)
   * - Setup at SS
     - +53.9 ps (sym_valid to frame_row[8]_reg)
     - +54.1 ps (the same path)
   * - Hold at SS, TT, FF
     - +7.0, +6.0, +3.1 ps
     - +14.4, +12.6, +6.2 ps
   * - Worst hold path at FF
     - product_imag[7]_reg to code[106]_reg
     - code[151]_reg to g_slice[4].u_sram_even.write_data[23]_reg
   * - Clock slew at TT
     - 51.3 ps
     - 52.6 ps
   * - Clock skew at SS, port registers from the mean
     - 89.2 ps, 46.8 ps
     - 89.4 ps, 46.7 ps
   * - Data slew at SS
     - 0.287 ns
     - 0.287 ns
   * - IR drop, capture window (VDD, VSS)
     - 2.38%, 2.40%
     - 2.38%, 2.40%
   * - Power
     - 144.3 mW
     - 144.6 mW
   * - Placed cells, area
     - 128,659, 17,357 um2
     - 129,699, 17,433 um2
   * - Wire length
     - 661,652 um
     - 662,215 um
   * - DRC
     - 0 judged markers on 98 windows
     - 0 judged markers on 98 windows

The IR report gives 2.52% and 2.58% for the capture window and 2.17% and
2.02% for the search window, with 158 and 153 mW including 3 mW on each
macro.

What was not run
----------------

- The stages after the clock tree were not run a second time from one
  database, so it is not shown that the route and ECO stages repeat. The
  second run of the stages after placement stopped after its clock-tree
  stage, whose database equalled run 09's, because its route could not share
  the machine's memory with run 09's routes and sign-off runs in the time
  left.
- The DRT-1231 failure in the middle of a route, followed by a full reroute
  in the same session, was not reproduced (see above).
- The hold stage was not run on the forced case.
- No extra DRC draws were made on release 1.0.1's GDS.
- CI was not rehearsed for these commits. Of the files that CI reads they
  change the Makefile and ``flow/common.tcl``, with which run 09's stages up
  to placement wrote the same databases as run 08's.
