# Honeyeater-TSA

Honeyeater-TSA (`tsa`) is the training-sequence acquisition correlator of a
67.2 GBaud coherent DSP. It sits after the bulk CD compensator, turns each
symbol into a differential sector code, keeps one 32,768-symbol frame of codes
in sixteen 256x32 SRAMs, correlates every start offset against the TS
templates with 12 lanes in parallel, confirms the peak on later frames, and
sends the TS position to the equalizer. It is one flat block in ASAP7 on M1 to
M7 at 1.05 GHz. The method is differential phase correlation (*Differential
Phase Frame Synchronization for Coherent Transponders*, IEEE Photonics
Technology Letters, 2013).

![Routed tsa](runs/11-routed.png)

The picture is the routed block of run 11 (flops coloured by unit: front end
orange, capture teal, window green, lanes blue, peak and lock red, registers
brown; macros dark; M7 straps purple, over 58% of the area).

**Status: signed off at commit 12c5ed4 (run 11).** Run 11 made every stage
from the files of 12c5ed4 in a fresh clone with an empty `build/`, and its
`make signoff` passed every own check and ended in SIGNOFF PASS (28 passed),
writing `runs/signoff.csv`. The release run, `signoff run signoff/tsa.toml
--release`, judged the same build and ended in SIGNOFF PASS with nothing open
(29 passed). Later commits change documents and run records only, so the
checkout builds run 11's layout. The block carries no release number and is
named by its commit. The run is recorded in `runs/11-port-register-clocks.rst`.

**RTL freeze.** The RTL and the outline are frozen. The RTL has changed twice
since the freeze, for faults that bench runs show on the frozen RTL (the verify
rule, and the loads of the `PEAK` register). An RTL change needs a reason
from a report, a review or a failing test, written in its commit. The outline
is a die of 177.606 x 266.490 um (47,330 um2, width to height 1:1.5005) with a
core of 175.878 x 262.170 um, both taken from the flow settings.

## Targets and results

Every figure is run 11's, from its sign-off runs (the record run and the
release run gave the same figures) or from the own check of `make signoff`
named in the last column.

| Target | Specification | Measured (run 11) | Source |
|---|---|---|---|
| Clock | 952 ps (1.05 GHz) at SS 0.63 V 100 C, 5% OCV | setup +43.8 ps at SS; hold +10.8 ps at SS, +8.9 ps at FF | sign-off |
| Placed standard cells | about 50,000 | 129,244 at P = 12, 17,350 um2 | sign-off |
| Offsets in parallel (P) | 12 to 24 | 12 | sign-off (bench) |
| Search time | SEARCH_CYCLES x P at most 528,000 | 43,720 x 12 = 524,640 | sign-off |
| Capture latency | at most 5 cycles | 4 cycles (RTL) | `make capture-latency` |
| Starting utilization | 48% | 48.07% | `make check-floorplan` |
| Outline | width:height 1:1.5, die area at most 47,331 um2 | 177.606 x 266.490 um (1:1.5005), 47,330 um2 | sign-off, `make check-floorplan` |
| SLVT share | at most 28% of cells | 0.02% | `make final-slvt` |
| Static IR drop | at most 3% per rail at TT | 2.37% VDD, 2.39% VSS in the capture window; the IR report of the views gives 2.49% and 2.56% (capture) and 2.23% and 2.00% (search) | sign-off; `make views` |
| Layers | M1 to M7, no shape on M8, M9, V7, V8 | none on M8, M9, V7, V8 | `make gds-layers` |
| DRC, LVS | no error beyond a stock block's | 0 judged markers on the 98 of 486 windows that the run drew; LVS passes (metal and vias traced to the cells' pins, since the kit has no LVS deck) | sign-off |
| Clock tree | slew at most 60 ps at TT; port registers near the mean | slew 45.9 ps at TT; skew 91.3 ps at SS; port registers within 35.6 ps of the mean at SS (window 47.6 ps) | sign-off |
| Slew | at most 0.32 ns | 0.248 ns at SS | sign-off |
| Power | (reported) | 144.5 mW in the capture window at TT | sign-off |
| Scan | 16 chains, every one shifts | 15 of 654 or 655 flops on `clk`, 1 of 73 on `reg_clk`, all flush | `make chain-flush` |
| Bench | self-checking, every run passes | 12 of 12 runs pass, on RTL and both netlists | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | sign-off |
| Coverage | 90% lines and branches | 100% lines, 100% branches | sign-off |
| Timing model | within 2% or 3 ps of the flat block | 0.0 ps worst at SS and FF, 2,290 figures each | `make model-check` |

## Building and testing

The test command, which CI runs from `.ci/run`:

    make ci

It runs the bench with coverage and mutants (`signoff run signoff/tsa.toml
--only lock,design,bench,coverage,mutants`) beside the model's self-test, the
own RTL simulations (four-state reset, capture latency) and the flow through
global placement and scan stitching at `NUM_THREADS=4`, with `signoff run
--early` and the floorplan and scan target check (`make check-floorplan`) on
the placed database. CI passed at commit 41d1555 in 1,793 s (30 minutes), which
is above the 20 minutes that CI aims at. Later commits differ from 41d1555 in
documents only, and their CI time was not measured here.

`make signoff` rebuilds the block from a clean checkout to GDS and runs the own
checks and the whole sign-off run, recorded in `runs/signoff.csv`. The own
checks are capture latency, four-state reset, chain flush, the floorplan and
pin check on the final database, the SLVT share, GDS layers, the clock report,
and, on the hand-off views, the timing-model check at SS and FF and the LEF
check. The IR report for integration (`build/tsa/views/tsa.ir.txt`) is
written alongside. An own check that fails must stand in `signoff/pending` under its
target's name, a key without a colon. `make signoff RELEASE=1` applies the
release bars instead of recording the figures.

The flow's stages are also targets on their own: `make synth`, `floorplan`,
`pdn`, `place`, `cts`, `route`, `eco`, `eco-extracted`, `eco-hold` and
`final`, one database per stage under `build/tsa/`, each rerun when the content of its inputs changes. `make
views` writes the hand-off views into `build/tsa/views/` (see *Integration
notes for tsa*). `make ir` gives the static IR drop at placement in a capture
and a search window, and `make congestion`, `make images` and `make bumps` give
the congestion, the pictures and the feed points. The flow runs with 12
threads (`NUM_THREADS`); its databases repeat bit for bit through the clock
tree, and the later stages were not run twice (see the open items).
`build/` may be a link to a cache folder.

Tools the project needs: `signoff` (the sign-off command, version 1.6d),
OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with
its Python module, Python 3 with numpy, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. The seven-layer kit is
derived from it at build time by `scripts/derive_stack.py`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | the top-level bench and the SRAM model |
| `model/` | the bit-exact reference model and the template generator |
| `tests/` | test cases and the project's own simulations |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the Tcl flow library and the block's setup, floorplan, power grid, clock and ECO scripts |
| `scripts/` | the stack derivation and the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and the records of runs that decided something |

## Open items

Closed: the specification and interface, the reference model and its cases,
the full RTL at P = 12, the self-checking bench (12 runs, coverage and mutants
pass), constraints for both modes, the whole flow to GDS with scan stitching,
the north and south pins clear of every M5 strap (checked by the grid stage),
clock tree, routing, the ECO, post-ECO repair and hold stages, the hand-off
views with the timing-model and LEF checks and the IR report, the own checks,
`make signoff` from a clean checkout ending in SIGNOFF PASS, the release run,
and CI through global placement.

Open (none of these is a sign-off item, and `signoff/pending` is empty):

- The drc check draws 98 of the die's 486 windows of 10 um in a run, and run
  11's draw found no judged marker. The other windows of the present GDS were
  not drawn. The stock-rule markers that sign-off counts but does not judge
  come from the grid's via arrays (every cut under a wider strap breaks a
  via-width rule) and from the kit's own cells. Fewer cuts would cost IR
  margin (`runs/06-eco-and-drc-studies.rst`).
- Sign-off judges IR drop on the capture window only. The search window is
  analysed by `make ir` at placement and in the IR report of the views.
- The placed design holds 129,244 standard cells (run 11), 2.6 times the
  plan's estimate of 50,000, because the 128 differential units of the front
  end take about 400 cells each (run 01). P = 12 is the nearest the allowed
  range comes.
- Sign-off adds 3 mW to each macro on top of its own Liberty power (about 3 mW),
  as `macro_mw` is defined. If the specification's 3 mW is the whole macro
  power, power and IR drop are about 48 mW high.
- The TS templates come from the specification's generator until the product's
  TS is supplied (see *Integration notes for tsa*).
- Hold at FF is met by +8.9 ps (run 11). The hold stage repairs to 10 ps,
  buffers in a second round any endpoint still under 6 ps after its route,
  and fails if one is left, which leaves room for the few picoseconds by which
  the chip's flat timing reads worse than the block alone. The chip's flat
  timing of the block's netlist and SPEF must still check hold with its own
  clock arrival at the pins.
- The hold stage's hop buffers (108 in run 11, and one in its second round)
  sit in front of scan inputs and of some front-end and SRAM data inputs.
  Sign-off's timing judges the paths through them.
- The hold stage's second round writes its log under the name that its
  extraction then writes over (`7_2_eco.floor.log`), so in run 11 the
  round's edits (one hop buffer) are known from the database alone.
- The clock-tree stage's hold repair stops short (RSZ-0064) and leaves hold
  for the route stage to mend. In run 11 it left -30.5 ps at FF, and global
  routing reached +1.8 ps. Runs 06 and 08 traced such stops to scan-enable
  pins that sign-off never times, and with the scan enable held at 0 the same
  repair reached +5.0 ps on run 06's database. The flow was not changed.
- The post-ECO repair stage's clock procedures repeat the tree walks of the
  clock-tree stage (`flow/cts.tcl`) instead of sharing one file. Sharing them
  would change the clock-tree stage's inputs and rerun it.
- The post-ECO repair predicts the shift of a clock-unit move to within about
  5 ps where the move loads a trunk net, and aims 10 ps inside sign-off's
  window. That margin held in run 11 as measured, with no proof that it
  always will.
- Every ECO stage routes only the nets it changed, each route in a session of
  its own. Such a route can still stop on DRT-1231 at a pin that no edit
  touched, where an existing wire meets a pin whose access points all lie
  outside the router's window. The tool names one pin per stop, so each stop
  costs a new attempt. Run 09's ECO stage met two such stops and took 60
  minutes in three attempts (`runs/09-release-1.0.1.rst`). No way was found
  to name such pins before the route. In run 11 every ECO route passed at its
  first attempt.
- A second clock-tree run from one placed database wrote the same database,
  bit for bit at a fixed thread count (run 09). That was not repeated for run
  11's flow, and the route and ECO stages were never run twice from one
  database, so it is not shown that they repeat.
- The derived kit's key and `kit.tcl` hold the checkout's absolute path, so
  a checkout at another path derives the kit again and reruns every stage.
- Three mutants survive the bench, within the allowance, and no test at the
  ports is known to catch them: bit 7 of the lock's cycle counter inverted
  (`tsa_lock.sv`, a search has one length at P = 12), the even bank's chip
  enable stuck at 1 (`tsa_capture.sv`, drawn twice, extra idle reads only), and
  the window's `lane_first` reset stuck (`tsa_window.sv`, high for one cycle
  inside a reset while the lanes are gated). A control mutant in the lock's
  candidate-template load (`tsa_lock.sv`) also survives, since the peak detector
  gives no decision while idle or capturing.
- A TS received half a symbol late peaks at only 3 to 4.8 times the average at
  3 to 4 dB. `THRESHOLD.RATIO` counts in quarters, so its reset value of 32 is
  a ratio of 8.0, and such a TS is acquired only with the field lowered to
  about 12, a ratio of 3.0 (*Honeyeater-TSA specification*, section "Verify").
  A ratio of 3.0 lies below that of the noise-only peak, about 160 over an
  average of about 45 or 3.6 (same document, section "Search result"), so at
  that setting a search on noise alone passes the ratio test and only the
  verifies keep the block from locking. The testbench runs its frame without
  TS at the reset value only.
- The four-state reset test ties `reg_req` low and does not see the register
  acknowledge. If only `rst_n` is applied at power-up, the acknowledge stays
  unknown until `reg_rst_n` is applied, as the specification states.
