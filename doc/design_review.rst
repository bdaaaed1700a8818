Design review of tsa
====================

Before any design work the plan of ``tsa`` was checked against the
requirements by working concrete cases through it: area and pin counts against
the floorplan, timing budgets across the boundaries and corners, the clock and
power plans, and the design's own hazards. Only faults that a worked case could
show were kept. Each was fixed in the plan, and no requirement was eased.

A covering item marked "in place" exists in this repository, and one marked
"planned" does not exist yet. Whether an item passes is shown by the sign-off
run, and ``signoff/pending`` lists the checks that cannot pass yet.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 27 33

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At P = 16 a search finds offset 1001, and verify evaluates offsets 993
       to 1008. Chunk 0 then starts at alignment 33 in its double row, which the
       4:1 alignment multiplexer (0, 16, 32, 48) cannot select. The lanes score
       offsets 992 to 1007 under the wrong labels, and the block fails to lock
       for 15 of the 16 residues of the candidate.
     - High
     - Verify evaluates the aligned group that holds the candidate, with the
       candidate in lane o* mod P, plus the neighbouring group when o* - 1 or
       o* + 1 lies in it, and tests against the average kept from the search.
       A full 64:1 multiplexer, about 12,000 cells, was not taken.
     - ``+test=positions`` with ``+part=0`` to ``3``, which together lock on a
       TS at every residue of its buffer position mod P, at both group edges
       and across the buffer wrap (in place). The verify cases of the model
       self-test, ``model/test_model.py`` (in place).
   * - 2
     - On a 127 x 190 um core the planned lattices gave VDD 12 feed points and
       VSS 6, so a VSS point carried 17 to 26 mA instead of 8 to 15 and the
       farthest cell was 71 um from one. Scaling the kit's figure for a mesh up
       to M9 (2.7% at 1.6 W/mm2) to this block's 2.9 to 4.6 W/mm2 on M7 gives
       a drop of 4 to 12%, against 3%.
     - High
     - The block sits on the bump lattice so that both rails get the same
       number of points. The grid is sized from the current at each point, and
       the front end is clock-gated outside capture.
     - Sign-off's ``ir`` check on each rail of every routed run (in place, waits
       for a routed database). The placement-stage IR analysis, ``make ir``
       (in place). The run record of the grid sizing, ``runs/02-placement-and-grid.rst``
       (in place; the drop is 4.2% and 4.5% at placement, not yet within 3%).
   * - 3
     - The spine covers x of about 32 to 85 um, M5 and M7 run north to south,
       and the plan left M6 over the spine to signals. The west strip has no VSS
       point, so the front end's ground current (14 to 36 mA) had to cross
       18 um of spine through 20 um of gaps, a drop of 32 to 82 mV on that
       crossing alone.
     - High
     - M6 straps cross the spine at the same share as elsewhere. The spine's
       buses need only about 180 of the 656 M6 tracks over a pair-row.
     - The placement-stage IR analysis with its drop map of both rails,
       ``make ir`` (in place), and its run record with the map,
       ``runs/02-placement-and-grid.rst`` (in place). Sign-off's ``ir`` check (in place, waits for a routed
       database).
   * - 4
     - With ``sym_valid`` high every cycle, ``rst_n`` released inside the setup
       window of a ``clk`` edge leaves the synchronizer one cycle early or
       late. The frame row counter's origin moves by one beat and every
       reported position by 64 symbols, and the equalizer cannot tell which
       happened.
     - Medium
     - ``msg_position`` counts from the first valid beat at or after the
       message's own cycle, which both sides see (*Interface of tsa*, section
       "Message").
     - ``+test=reset_main``, which releases the main reset twice, on stream
       phases one beat apart, checks ``msg_position`` against the stream after
       each release, and checks that the internal candidate offset moves by 64
       (in place).
   * - 5
     - A register-port reset falls after the main side has raised the
       acknowledge. The bridge's synchronizer restarts at 0 and the bridge
       raises a new request. The main side never saw the old request fall, so
       its acknowledge is still high, and the bridge completes the new access
       without it being performed and returns old read data.
     - Medium
     - The acknowledge synchronizer is not reset, and after its own reset the
       bridge takes no request until it has seen the acknowledge low.
     - ``+test=reset_reg``, which asserts the register-port reset at each of
       the five phases of an access while the search runs and again while
       locked, and checks the access raised in the first ``reg_clk`` cycle
       after every reset (in place). ``+test=registers`` also reads in the
       first cycle after a register-port reset (in place).
   * - 6
     - The plan's fallback of two pair-rows of four, for cores below 185 um
       tall, starts at about 5,330 um2 of cells (P = 12). It is about 105 um
       wide and leaves 18 um for the front end. Four pair-rows on 2.16 um steps
       take about 175 um and still fit.
     - Medium
     - The fallback is dropped. The spine is always four pair-rows, with macro
       origins on multiples of 2.16 um in y.
     - The floorplan check, ``scripts/check_floorplan.tcl`` (orientation,
       2.16 um grid, inside the core, channel width, spine order, no overlap)
       (in place). The floorplan script stops when the spine does not fit the
       core (in place). Sign-off's ``macros`` check (in place, waits for a
       placed database).
   * - 7
     - Chunk 2 of group 0 reads rows 1 and 2, so the low half of the window
       comes from the odd bank. A read register ordered by bank feeds the wrong
       row for every odd R, which is half of all chunks.
     - Low
     - The read register puts the two rows in order by R mod 2 before the
       alignment multiplexer, and the window's estimate includes it.
     - The model self-test, which compares the scheduled sums read from the
       macro image with the direct correlation at P = 12, 16, 17 and 24 (in
       place). ``+test=positions``, which places the TS on rows of both
       parities (in place).
   * - 8
     - Every 16 cycles P lanes finish with eight sums each, 1,280 bits at
       P = 16. Forming 16 metrics at once costs about 3,500 cells, and taking
       one offset a cycle falls behind at P = 20 or 24.
     - Low
     - Each lane forms its own metric and template, and the peak detector
       takes ceil(P / 16) lane results a cycle from a holding register.
     - ``FIGURE search_cycles`` and ``FIGURE lanes`` from ``+test=workload``,
       held by sign-off's ``goals`` check to the specification's search-time
       goal (in place, waits for a passing workload run). The bench's check of
       ``PEAK`` after every search decision (in place).

   * - 9
     - The block is locked on a TS at 1007 when a slip of one symbol ahead of
       it moves the TS to 1008. The next verify peaks at 1008, the lane beside
       the candidate, and passes, so the candidate stays at 1007. No message
       is sent, and the equalizer stays one symbol off for as long as the lock
       holds. In the same way, a searched frame that alone peaks at 1008 is
       confirmed by later frames that peak at 1007, and 1008 is sent.
     - High
     - A verify that passes with its peak at o* - 1 or o* + 1 moves the
       candidate there, with the template the verify found, and its pass
       count starts again. When not locked, the lock message follows
       LOCK_PASSES passes at the new offset. When locked, the block stays
       locked and sends a new lock message with the moved position after
       LOCK_PASSES passes (specification, sections "Verify" and "Lock and
       loss").
     - ``+test=slip``, which slips the stream by one symbol while locked and
       starts an acquisition on a frame one symbol off (in place). The model
       self-test's slip and candidate-move cases on ``ts_01007`` and
       ``ts_01008_slip`` for every P from 12 to 24 (in place).
   * - 10
     - The main side performs a write and raises its acknowledge, which the
       bridge's first synchronizer stage samples. A main reset then restores
       the register defaults and clears the acknowledge, but the sampled 1
       still reaches the bridge, which completes the write that the reset has
       undone. After a short reset the request is still high, so the main side
       performs the access a second time. For a read, the held read data can
       change while the bridge captures them.
     - Medium
     - ``rst_n`` does not reset the acknowledge, which falls only with the
       request, and the read data change only at an access. No access is
       performed while the main domain is in reset. A pending request is
       performed after it, and an access performed before it completes with
       its write lost to the reset (*Interface of tsa*, "Main reset alone").
     - ``+test=reset_main``, with a short and a long main reset at each clk
       offset of a write and of a read (in place).
   * - 11
     - The grid was sized and checked with a search workload's average power,
       in which capture takes 512 of about 33,300 cycles. Each capture runs
       the front end for 488 ns, a steady load for the grid, and once locked
       the block captures almost all the time. The west edge then draws far
       more than the analysed current, and the drop can pass 3% in the normal
       locked state while the report shows less.
     - High
     - The IR analysis at placement takes a capture window (front end and
       capture unit clocked every cycle) and a search window, and fails if
       either passes 3%. The grid was sized on the worse, capture, and
       sign-off takes power from a window of back-to-back captures in the
       workload run. Every macro keeps its 3 mW.
     - ``make ir`` with both windows (in place). Sign-off's ``power`` and
       ``ir`` checks on the capture window of ``+test=workload`` (in place).
   * - 12
     - A TS reaches the block half a symbol late, so each received symbol is
       close to the mean of two sent ones and the TS energy splits between
       offsets 1007 and 1008. The noise of each frame decides which of the two
       peaks. With frames that peak at 1008 and 1007 in turn, every verify
       passes beside the candidate, so under the fix of row 9 the candidate
       moves at every verify, its pass count starts again each time, and the
       block never locks. Such a TS peaks at only 3 to 4.8 times the average
       at 3 to 4 dB, so the reset ratio of 8.0 already rejects it at the
       search.
     - High
     - A verify that passes at o* - 1 or o* + 1 counts as a pass of the
       candidate, and the candidate moves only when the next verify passes
       at the same neighbour again (specification, section "Verify"). A slip
       while locked now moves the candidate one verify later. The ratio test
       is unchanged, so a split TS is acquired only with ``RATIO`` lowered
       to about 12, a ratio of 3.0 (the field counts in quarters).
     - ``+test=split``, which searches one frame and then gives each capture
       the other frame of a pair in turn (``ts_01007_split`` and
       ``ts_01008_split`` at 4 dB, ``ts_20007_split_3db`` and
       ``ts_20006_split_3db`` at 3 dB, with ``RATIO`` 12 and ``LOCK_PASSES``
       2 and 3). It requires the lock message at the ``LOCK_PASSES``-th verify
       on one of the two offsets, and no message, miss or move in the eight
       verifies after it (in place). The model self-test's split case for
       every P from 12 to 24 (in place).

The design uses P = 12 instead of the plan's 16, which is a size choice within
the allowed range of 12 to 24 and changes no unit, so it has no row of its own.
Rows 9 to 12 were found after the plan was fixed. They change the verify rule,
the main reset of the register handshake and the power grid's sizing, but no
unit or port.

The bench runs named above that are in place exist in ``tb/tsa_tb.sv`` and are
listed in ``design.json``, so sign-off's bench check runs every one of them.
