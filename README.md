# Campobasso-DPD

Campobasso-DPD is the neural-network digital predistortion engine of a radio transmit ASIC, one block per transmit chain. It runs a causal three-layer convolutional network (kernel 3, INT8 weights with a power-of-two scale per layer, ReLU6 between layers) on a 368.64 Msample/s complex stream, or 491.52 Msample/s on its speed grade. Software loads two banks of coefficients over AHB-Lite and swaps them at a sample boundary, and a capture of 4,096 output and feedback samples serves training. The block is one flat ASAP7 design with 22 SRAM macros, closed at 1474.56 MHz with on-block ÷2 and ÷4 clocks, and it carries spare cells for metal-only fixes.

The repository builds four levels from one RTL:

- **`dpd`, revision B** (releases 2.0 and 3.4): six hidden channels, 47,735 cells ([layout](doc/layout_route.png)).
- **`dpd_h3`, the three-channel derivative** (releases 2.1, 3.3 and 3.4): for a PA that needs less model depth, 26,350 cells, die 6.1% smaller ([layout](doc/dpd_h3/layout_route.png)).
- **`dpd_491`, the 491.52 Msample/s grade** (releases 3.0 and 3.4): for carriers up to 200 MHz, clk_core at 1966.08 MHz, latency 10 slots against 8, die 7.3% larger ([layout](doc/dpd_491/layout_route.png)).
- **`dpd_m10`, the ten-macro derivative** (releases 3.1 to 3.4): each capture record in two 256x256 macros, 10 macros against 22, in revision B's outline and pins ([layout](doc/dpd_m10/layout_route.png)).

<img src="doc/layout_route.png" alt="Revision B, routed" width="320">

## Targets and results

| Target | Limit | Revision B, run 56 | Derivative, run 60 | Grade, not finished | Ten-macro, not finished |
|---|---|---|---|---|---|
| clk_core period (ps) | 1474.56 MHz; grade 1966.08 MHz | 678.168 | 678.168 | 508.626 | 678.168 |
| Setup at SS, functional (ps) | 0; 20 ps uncertainty | +37.2 | +36.4 | n/a | n/a |
| Hold at FF, functional / scan shift (ps) | 0; 10 ps uncertainty | +9.7 / +9.7 | +13.6 / +13.2 | n/a / n/a | n/a / n/a |
| Port budgets, both modes | specification | met | met | n/a | n/a |
| Insertion at SS, clk_core / clk_div2 / clk_div4, derated latest (ps) | 380 / 450 / 450 | 267.2 / 260.8 / 262.9 | 268.6 / 261.1 / 270.5 | 288.9 / 280.5 / 284.2 | 250.0 / 243.1 / 254.5 |
| Worst skew pair, functional, with derates (ps) | 60 | 54.5 | 40.7 | 50.1 | 41.3 |
| scan_clk skew in scan shift, worst pair with derates, SS / FF (ps) | 60 | 57.8 / 41.8 | 49.8 / 33.6 | **62.9** / 39.1 (run 59) | 46.6 / 36.8 |
| SLVT share of cells | 25% | 10.4% | 11.7% | 5.5% | 10.7% |
| Static IR drop at TT, VDD / VSS | 3% | 2.24% / 1.96% | 1.91% / 1.96% | n/a | n/a |
| Power at TT, whole workload run (mW) | goal in brackets | 104.4 (112) | 85.7 (95) | n/a (150) | n/a (104.4) |
| Latency (samples, spread 0); Msample/s | 11; 368.64 or 491.52 | 8; 368.73 | 8; 368.73 | n/a; n/a | n/a; n/a |
| Die area (um²) | 46,733; goal in brackets | 40,731.4 (40,732) | 38,236.5 (38,237) | n/a (43,698) | n/a (40,732) |
| Lines / branches; mutants all / control | 90% / 90%; 85% / 70% | 99.2 / 99.2; 96.7 / 80.0 | 99.2 / 99.2; 86.7 / 80.0 | n/a / n/a; n/a / n/a | n/a / n/a; n/a / n/a |
| Router / DRC violations (judged rules) | 0 | 0 / 0 | 0 / 0 | n/a / n/a | n/a / n/a |
Each sign-off figure comes from the run that its column names: run 60, the sign-off of the release 3.4 layout with the release bars, or for revision B run 56, the record run of the same layout, which failed only the crossing check. The grade's and the ten-macro derivative's sign-offs in run 60 had not finished when this was written. The other rows are the clock rows, which come from the clock tables of the same layouts (runs 58 to 60), and the SLVT share, which comes from `make check-vt` (run 55). The scan_clk row covers every pair that scan shift times, lockup latches included. The *Campobasso-DPD release notes* give the other corners.

## Status

Release 3.4 is commit `ddb8433`. It mends six defects in the reset and handshake paths of the shared RTL and writes the grade's functional hand-off constraints from its own clocks, so every level has a new layout and new views in `views/3.4/LEVEL/`. The four levels were built from an empty build folder on a clean clone (runs 58 and 60), and CI passed on a clean clone of commit 0ec81d5 (run 57). The sign-offs with the release bars (run 60) failed only the record check on `dpd_h3` (30 checks passed). Revision B's had passed 29 checks, and the grade's and `dpd_m10`'s 26 each, with none failed, when this was written. Later commits change only documents and records.

## Closed and open

Closed on every level: the documents, the reference model, the RTL and constraints, the testbenches on the RTL and both netlists, the reset race bench, the gating, four-state, scan exit, divider and capture map tests, the reset path check of both netlists, synthesis, layout and views, the routed netlists proved equal to the RTL, and the functional skew against the specification's limit. Open:

- Release 3.4 is not signed off. Its sign-offs with the release bars fail the record check, because `runs/signoff.csv` still holds release 3.3's figures: the record runs of release 3.4 failed on a crossing that is now listed (run 56), and none has been run since.
- The grade's scan_clk skew in scan shift is 62.9 ps at SS on one pair, chain 7's lockup latch into layer 1's weight_select[7], against the specification's 60 ps (run 59). Every other pair of every level is within the limit. `make clock-table LEVEL=dpd_491` fails on it, so `make release` stops there.
- The integration notes' figures are those of the releases that they name and were not redone for release 3.4.
- Power and IR drop are estimates that count the macros twice, the SRAM macros are black boxes in the GDS, DRC is judged on sampled windows, a few test gaps remain, and some RTL mutants survive the locked testbench, each caught by a project bench where it touches release 3.4's lines.
- The sign-off's mutant run once failed to start a bench on a loaded CI machine.

The *Campobasso-DPD release notes* give every open item and surviving mutant, and the integration notes the chip team's view.

## Releases

| Release | Commit | What it is |
|---|---|---|
| 3.4 | `ddb8433` (runs 58 and 60) | six reset and handshake defects mended in the RTL, the grade's hand-off constraints from its own clocks, and a new layout and views of every level |
| 3.3 | `d10da17` (run 52) | scan_clk's skew in scan shift measured on every level and within 60 ps, with `dpd_h3`'s and `dpd_m10`'s hclk tree delay chosen again on the routed layout, and revision B and the grade unchanged |
| 3.2 | `91de591` (run 45) | the ten-macro derivative's scan_clk root kept out of timing repair, an honest dry run of make and a short README, with revision B, the derivative and the grade unchanged |
| 3.1 | `d6e12bc` (run 40) | the ten-macro derivative `dpd_m10`, with revision B, the derivative and the grade unchanged |
| 3.0 | `9b2e0cd` (run 35) | the grade `dpd_491`, with revision B and the derivative unchanged |
| 2.1 | `732ffcc` (run 29) | the three-channel derivative `dpd_h3`, with revision B unchanged |
| 2.0 | `551513a` (run 26) | revision B: interface version 2 in RTL, clock gates, release 1.1's outline, pins and abstract |
| 1.2 | `ffe8ac9` (run 21) | release 1.1 with CAPTURE.TRIGGER and interface version 2, in metal only (M2 to M5, V1 to V4) |
| 1.1 | `7880d23` (run 17) | the frozen RTL in a 254.826 x 159.840 um outline, with spare cells |
| 1.0 | `dfd55c8` (run 11) | the first sign-off, 263.844 x 177.120 um |

To rebuild a release, check out its commit and run `make distclean && make release`.

## Building and testing

You need the installed sign-off command `signoff`, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout, Verilator, SymbiYosys, Python 3.11 with pytest, and the synthesis, layout, simulation and equivalence tools that [`tools/README.rst`](tools/README.rst) names with their versions. CI runs the test command `make ci`, which builds and checks the four levels side by side. `make release` builds every level from an empty build folder and signs each off with its release bars. `make signoff` runs the whole sign-off of one level. The *Campobasso-DPD build guide* ([`doc/build.rst`](doc/build.rst)) lists every command and what it makes.
