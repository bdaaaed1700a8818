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

![Routed tsa](runs/04-routed.png)

The picture is the routed block of run 04 (flops coloured by unit: front end
orange, capture teal, window green, lanes blue, peak and lock red, registers
brown; macros dark; M7 straps purple).

**Status: not signed off.** Run 04 took the trial RTL to GDS and through a
whole sign-off run in both modes. Every check passed but four: static IR
drop, one DRC rule at two feed-point pins, clock slew at nine register pins,
and twelve unread register-port inputs that were not yet listed. The fixes
are in the flow and the configuration, and run 05, the frozen RTL with the
resized grid, is on its way through the flow (see "Open items").

**RTL freeze.** The RTL is frozen at commit 0e52349 (files of `design.json`),
with the outline: die 177.606 x 266.490 um (47,330 um2, width to height
1:1.5005), core 175.878 x 262.170 um (run 05's floorplan; run 04, on the RTL
before the freeze, was 0.108 um wider). From here on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

## Targets and results

Figures come from run 04 (RTL of commit 688ff3a, flow of 147e6ab, sign-off
`signoff run signoff/tsa.toml`) unless a row names another run or commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 952 ps (1.05 GHz) at SS 0.63 V 100 C, 5% OCV | setup slack +38.7 ps at SS; hold +11.4 ps at SS, +1.1 ps at FF; both modes pass | 04 |
| Placed standard cells | about 50,000 | 127,088 (115,017 logic) at P = 12, 17,193 um2 | 04 |
| Offsets in parallel (P) | 12 to 24 | 12 | 01 |
| Search time | SEARCH_CYCLES x P at most 528,000 | 43,720 x 12 = 524,640 | 04; bench of d2af998 |
| Capture latency | at most 5 cycles | 4 cycles (RTL) | `make capture-latency`, d2af998 |
| Starting utilization | 48% | 48.01% | 04 |
| Outline | width:height 1:1.5 | 177.714 x 266.490 um (1:1.4995) | 04 |
| SLVT share | at most 28% of cells | 0.03% | 04, `scripts/check_slvt.tcl` |
| Static IR drop | at most 3% per rail at TT | 3.52% VDD, 3.05% VSS (first grid, whole workload); 2.41% and 2.51% at placement on the resized grid, capture window | 04; 05 (`make ir`) |
| Layers | M1 to M7, no shape on M8, M9, V7, V8 | none on M8, M9, V7, V8 | 04, `scripts/check_gds_layers.py` |
| DRC, LVS | no error beyond a stock block's | 6 markers of M7.AUX.3 at two feed-point pins; LVS passes | 04 |
| Clock tree | slew at most 60 ps at TT; port registers near the mean | 67.2 ps at 9 of 9,878 pins; skew 91.7 ps at SS, port registers within 39 ps of the mean | 04 |
| Power | (reported) | 143.9 mW, whole workload run | 04 |
| Scan | 16 chains, every one shifts | 15 of 653 or 654 flops on `clk`, 1 of 73 on `reg_clk`, all flush | 04, `tests/chain_flush/run.sh` |
| Bench | self-checking, every run passes | 11 of 11 runs pass | signoff `bench`, d2af998 |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | signoff `mutants`, d2af998 |
| Coverage | 90% lines and branches | 100% lines, 100% branches | signoff `coverage`, d2af998 |

## Building and testing

The test command, which CI runs from `.ci/run`:

    make ci

It runs the bench with coverage and mutants (`signoff run signoff/tsa.toml
--only lock,design,bench,coverage,mutants`) beside the model's self-test, the
own RTL simulations (four-state reset, capture latency) and the flow to the
floorplan with `signoff run --early` on it. On a fresh clone of commit 1a6b716
with an empty HOME and `NUM_THREADS=4`, `.ci/run` passed in 13 minutes.

`make signoff` rebuilds the block from a clean checkout to GDS and runs the own
checks (capture latency, four-state reset, chain flush, floorplan and pin
check on the final database, SLVT share, GDS layers, clock report) and the
whole sign-off run, recorded in `runs/signoff.csv`. An own check that fails
must stand in `signoff/pending` as `own:NAME`. The flow's stages are also
targets on their own: `make synth`, `floorplan`, `pdn`, `place`, `cts`,
`route`, `eco` and `final`, one database per stage under `build/tsa/`, each
rerun when the content of its inputs changes. `make views` writes the hand-off
views (LEF, netlist, a timing model per corner, each mode's SDC, SPEF and GDS)
into `build/tsa/views/`. `make ir` gives the static IR drop at placement in a
capture and a search window, and `make congestion`, `make images` and `make
bumps` give the congestion, the pictures and the feed points. The flow runs
with 8 threads (`NUM_THREADS`). `build/` may be a link to a cache folder.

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
the full RTL at P = 12 (frozen), the self-checking bench (11 runs, coverage and
mutants pass), constraints for both modes, the whole flow to GDS with scan
stitching, clock tree, routing and ECO, the hand-off views, the own checks,
`make signoff`, and a whole sign-off run in both modes (run 04).

Open, each with its figure in `signoff/pending`:

- Run 05, the frozen RTL with the resized grid and the ECO stage's clock
  sizing, has not reached a whole sign-off run. Until it does, the figures
  above are those of the trial RTL, and the IR, DRC and clock-slew fixes are
  not shown to work on a routed database.
- Static IR drop was 3.52% (VDD) and 3.05% (VSS) in run 04 on the first grid,
  with the whole workload's power. The resized grid gives 2.41% and 2.51% at
  placement in the capture window, which sign-off now takes its power from.
- DRC found 6 markers of M7.AUX.3 at two VSS feed-point pins in run 04, on the
  98 of 486 windows that the deck sampled. The pins are now strap crossings.
- Clock slew reached 67.2 ps at TT on 9 register pins in run 04, against 60.
  The ECO stage now sizes up the drivers of slow leaf nets.
- Sign-off judges IR drop on one window. The search window is analysed only at
  placement (`make ir`).
- The placed design holds about 127,000 standard cells, 2.5 times the plan's
  estimate of 50,000, because the 128 differential units of the front end take
  about 400 cells each (run 01). P = 12 is the nearest the allowed range comes.
- Sign-off adds 3 mW to each macro on top of its own Liberty power (about 3 mW),
  as `macro_mw` is defined. If the specification's 3 mW is the whole macro
  power, power and IR drop are about 48 mW high.
- The TS templates come from the specification's generator until the product's
  TS is supplied (see *Integration notes for tsa*).
- The timing models have not been read back into a timing run at the top.
- Three mutants survive the bench, within the allowance, and no test at the
  ports is known to catch them: bit 7 of the lock's cycle counter inverted
  (`tsa_lock.sv`, a search has one length at P = 12), the even bank's chip
  enable stuck at 1 (`tsa_capture.sv`, drawn twice, extra idle reads only), and
  the window's `lane_first` reset stuck (`tsa_window.sv`, high for one cycle
  inside a reset while the lanes are gated). A control mutant in the lock's
  candidate-template load (`tsa_lock.sv`) also survives, since the peak detector
  gives no decision while idle or capturing.
- A candidate whose verify peak alternates between two neighbouring offsets
  keeps moving and does not lock. This was not seen at the noise level of the
  test frames and is not tested at lower signal-to-noise.
- The four-state reset test ties `reg_req` low and does not see the register
  acknowledge. If only `rst_n` is applied at power-up, the acknowledge stays
  unknown until `reg_rst_n` is applied, as the specification states.
