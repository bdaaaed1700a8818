Runs of tsa
===========

One row for each run that decided something. Slack is the worst setup slack
at SS (0.63 V, 100 C) with 5% OCV and uncertainty, in ps; TNS in ps; hold at
FF. Area is standard cells without taps, fill or macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Slack
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells, area
     - Record
   * - 01, P = 16
     - 698ef8d
     - global placement
     - -5.9
     - -15.0
     - not run
     - not run
     - not run
     - 139,632 (synthesis)
     - `01-first-synthesis.rst`
   * - 02a, P = 12
     - ee3e9c3
     - detailed placement
     - +6.2
     - 0
     - not run
     - 0 (estimate)
     - not run
     - 119,596, 16,381 um2
     - `02-placement-and-grid.rst`
   * - 02b, grid resized
     - 454e1cd (grid)
     - detailed placement
     - +38.2
     - 0
     - not run
     - not run
     - not run
     - 120,399, 16,571 um2
     - `02-placement-and-grid.rst`
   * - 03, CI rehearsal
     - 358eada
     - detailed placement
     - +45.4
     - 0
     - not run
     - not run
     - not run
     - 120,440, 16,572 um2
     - `03-placement.rst`
   * - 04, first full pass
     - 688ff3a (RTL), 147e6ab (ECO)
     - GDS, whole sign-off run
     - +38.7
     - 0
     - +1.1
     - 0
     - 6 markers
     - 127,088, 17,193 um2
     - `04-first-full-pass.rst`
   * - 05, frozen RTL
     - 0e52349 (RTL), 5b8f52c (flow)
     - GDS, whole sign-off run
     - +42.9
     - 0
     - +2.5
     - 0
     - 0
     - 127,339, 17,204 um2
     - `05-frozen-rtl.rst`
   * - 06, make signoff on a fresh clone
     - bb3ab54
     - GDS, whole sign-off run (FAIL: clock slew, data slew)
     - +53.6
     - 0
     - +2.8
     - 0
     - 0
     - 128,639, 17,356 um2
     - `06-clean-signoff.rst`
   * - 07, post-ECO repair on run 06's build
     - 2387770
     - GDS, whole sign-off run (FAIL: hold -0.004 ps at FF)
     - +52.4
     - 0
     - -0.004
     - 0
     - 0
     - 128,642, 17,356 um2
     - `07-post-eco-repair.rst`
   * - 08, make signoff on a fresh clone, and the release run
     - a55f32d
     - GDS, whole sign-off run and release run (both SIGNOFF PASS)
     - +53.9
     - 0
     - +3.1
     - 0
     - 0
     - 128,659, 17,357 um2
     - `08-signoff-and-release.rst`
   * - 09, make signoff on a fresh clone, and the release run (release 1.0.1)
     - bc3fb7b
     - GDS, whole sign-off run and release run (both SIGNOFF PASS)
     - +54.5
     - 0
     - +6.2
     - 0
     - 0
     - 129,699, 17,433 um2
     - `09-release-1.0.1.rst`
   * - 10
     - e53cc8a
     - GDS; sign-off not run
     - +43.0
     - 0
     - +9.7
     - 0 (1 in the ECO stage)
     - not run
     - 129,106, 17,340 um2
     - `10-peak-and-pins.rst`
   * - 11
     - 12c5ed4
     - SIGNOFF PASS (record and release)
     - +43.9
     - 0
     - +8.9
     - 0
     - 0 judged markers
     - 129,244, 17,350 um2
     - `11-port-register-clocks.rst`

Run 02a also gave the static IR drop at placement, 8.37% (VDD) and 8.55%
(VSS), and run 02b 4.24% and 4.48%, both against a limit of 3%.

Before run 04, a trial of the stages after placement ran on a copy of run
02a's placement with earlier versions of the scan, clock-tree and routing
scripts. Run 04 repeats those stages with the committed flow, so the trial has
no row.

Run 05's placement gave a static IR drop of 2.41% (VDD) and 2.51% (VSS) in
the capture window and 2.15% and 1.94% in the search window (``make ir``), and
its whole sign-off run 2.37% and 2.48% on the routed database.

Studies on run 05's database, of routing the ECO's changes alone and of the
stock-rule DRC markers, are in ``06-eco-and-drc-studies.rst``.

``runs/signoff.csv`` holds the figures of the last whole sign-off run, written
by ``signoff run signoff/tsa.toml --record`` (run 11). Run 11's record and release runs ended in SIGNOFF PASS. Release 1.0.1 is
commit bc3fb7b, judged by run 09's release run. Release 1.0 was commit
a55f32d, judged by run 08's release run; a later rebuild of it stopped in the
post-ECO repair stage (``09-release-1.0.1.rst``).
