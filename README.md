# Campobasso-DPD

Campobasso-DPD is the neural-network digital predistortion engine of a radio transmit ASIC, one block per transmit chain. It runs a causal three-layer convolutional network (kernel 3, INT8 weights with a power-of-two scale per layer, ReLU6 between layers) on a 368.64 Msample/s complex stream, or 491.52 Msample/s on its speed grade. Software loads two banks of coefficients over AHB-Lite and swaps them at a sample boundary, and a capture of 4,096 output and feedback samples serves training. The block is one flat ASAP7 design with 22 SRAM macros, closed at 1474.56 MHz with on-block ÷2 and ÷4 clocks, and it carries spare cells for metal-only fixes.

The repository builds four levels from one RTL:

- **`dpd`, revision B** (release 2.0): six hidden channels, 46,527 cells ([layout](doc/layout_route.png)).
- **`dpd_h3`, the three-channel derivative** (releases 2.1 and 3.3): for a PA that needs less model depth, 26,131 cells, die 6.1% smaller ([layout](doc/dpd_h3/layout_route.png)).
- **`dpd_491`, the 491.52 Msample/s grade** (release 3.0): for carriers up to 200 MHz, clk_core at 1966.08 MHz, latency 10 slots against 8, die 7.3% larger ([layout](doc/dpd_491/layout_route.png)).
- **`dpd_m10`, the ten-macro derivative** (releases 3.1 to 3.3): each capture record in two 256x256 macros, 10 macros against 22, in revision B's outline and pins ([layout](doc/dpd_m10/layout_route.png)).

<img src="doc/layout_route.png" alt="Revision B, routed" width="320">

## Targets and results

| Target | Limit | Revision B, run 25 | Derivative, run 49 | Grade, run 34 | Ten-macro, run 50 |
|---|---|---|---|---|---|
| clk_core period (ps) | 1474.56 MHz; grade 1966.08 MHz | 678.168 | 678.168 | 508.626 | 678.168 |
| Setup at SS, functional (ps) | 0; 20 ps uncertainty | +44.3 | +36.9 | +22.4 | +30.8 |
| Hold at FF, functional / scan shift (ps) | 0; 10 ps uncertainty | +11.7 / +16.8 | +16.6 / +16.6 | +14.5 / +14.9 | +16.1 / +16.4 |
| Port budgets, both modes | specification | met | met | met | met |
| Insertion at SS, clk_core / clk_div2 / clk_div4 (ps) | 380 / 450 / 450 | 261.4 / 250.2 / 261.1 | 237.5 / 232.6 / 255.3 | 269.3 / 255.6 / 262.0 | 271.0 / 255.0 / 265.4 |
| Worst skew pair, with derates (ps) | 60 | 41.9 | 45.1 | 52.5 | 52.4 |
| scan_clk skew in scan shift, worst pair with derates, SS / FF (ps) | 60 | 52.5 / 36.6 (run 46) | 53.7 / 37.5 | 59.7 / 41.0 (run 46) | 55.4 / 42.6 |
| SLVT share of cells | 25% | 13.8% | 13.6% | 4.1% | 10.0% |
| Static IR drop at TT, VDD / VSS | 3% | 2.19% / 1.96% | 1.91% / 1.97% | 1.65% / 1.42% | 2.15% / 1.78% |
| Power at TT, whole workload run (mW) | goal in brackets | 104.4 (112) | 85.7 (95) | 139.0 (150) | 102.3 (104.4) |
| Latency (samples, spread 0); Msample/s | 11; 368.64 or 491.52 | 8; 368.73 | 8; 368.73 | 10; 492.13 | 8; 368.73 |
| Die area (um²) | 46,733; goal in brackets | 40,731 (40,732) | 38,236.5 (38,237) | 43,697 (43,698) | 40,731 (40,732) |
| Lines / branches; mutants all / control | 90% / 90%; 85% / 70% | 99.1 / 99.2; 93.3 / 85.0 | 99.1 / 99.2; 90.0 / 85.0 | 99.2 / 99.2; 93.3 / 85.0 | 98.9 / 98.0; 96.7 / 90.0 |
| Router / DRC violations (judged rules) | 0 | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 |

Each run is the level's whole sign-off with `--record` (SIGNOFF PASS, 30 checks passed). Insertion and skew come from the clock table of the run's layout. The scan_clk row covers every pair that scan shift times, lockup latches included; for revision B and the grade it comes from run 46, which timed scan shift on the layouts of runs 25 and 34. The *Campobasso-DPD release notes* give the other corners.

## Status

Release 3.3 is commit `d10da17`: `make release` from an empty build folder gave SIGNOFF PASS with the release bars on all four levels (run 52), with revision B's and the grade's routed databases byte for byte as release 3.2's, and CI passed on a clean clone of it in 21.6 minutes (run 53). Release 3.3 measures scan_clk's skew in scan shift on every level; `dpd_h3` and `dpd_m10` were over the 60 ps limit at SS and now choose their hclk tree's delay cell on the routed layout, and revision B and the grade are unchanged. Later commits change only documents and records.

## Closed and open

Closed on every level: the documents, the reference model, the RTL and constraints, the testbenches on the RTL and both netlists, the gating, four-state, scan exit, divider and capture map tests, synthesis, layout and views, the routed netlists proved equal to the RTL, the skew of both modes against the specification's limit, and the whole sign-off. Open: power and IR drop are estimates that count the macros twice, the SRAM macros are black boxes in the GDS, DRC is judged on sampled windows, a few test gaps remain, some RTL mutants survive, and the sign-off's mutant run once failed to start a bench on a loaded CI machine. The *Campobasso-DPD release notes* give every open item and surviving mutant, and the integration notes the chip team's view.

## Releases

| Release | Commit | What it is |
|---|---|---|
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
