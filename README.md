# Campobasso-DPD

Campobasso-DPD is the neural-network digital predistortion engine of a radio transmit ASIC, one block per transmit chain. It runs a causal three-layer convolutional network (kernel 3, INT8 weights with a power-of-two scale per layer, ReLU6 between layers) on a 368.64 Msample/s complex stream, or 491.52 Msample/s on its speed grade. Software loads two banks of coefficients over AHB-Lite and swaps them at a sample boundary, and a capture of 4,096 output and feedback samples serves training. The block is one flat ASAP7 design with 22 SRAM macros, closed at 1474.56 MHz with on-block ÷2 and ÷4 clocks, and it carries spare cells for metal-only fixes.

The repository builds four levels from one RTL:

- **`dpd`, revision B** (releases 2.0 and 3.4): six hidden channels, 47,735 cells ([layout](doc/layout_route.png)).
- **`dpd_h3`, the three-channel derivative** (releases 2.1, 3.3 and 3.4): for a PA that needs less model depth, 26,350 cells, die 6.1% smaller ([layout](doc/dpd_h3/layout_route.png)).
- **`dpd_491`, the 491.52 Msample/s grade** (releases 3.0, 3.4 and 3.5): for carriers up to 200 MHz, clk_core at 1966.08 MHz, latency 10 slots against 8, die 7.3% larger ([layout](doc/dpd_491/layout_route.png)).
- **`dpd_m10`, the ten-macro derivative** (releases 3.1 to 3.4): each capture record in two 256x256 macros, 10 macros against 22, in revision B's outline and pins ([layout](doc/dpd_m10/layout_route.png)).

<img src="doc/layout_route.png" alt="Revision B, routed" width="320">

## Targets and results

| Target | Limit | Revision B | Derivative | Grade | Ten-macro |
|---|---|---|---|---|---|
| clk_core period (ps) | 1474.56 MHz; grade 1966.08 MHz | 678.168 | 678.168 | 508.626 | 678.168 |
| Setup at SS, functional (ps) | 0; 20 ps uncertainty | +37.2 | +36.4 | +15.5 | +35.4 |
| Hold at FF, functional / scan shift (ps) | 0; 10 ps uncertainty | +9.7 / +9.7 | +13.6 / +13.2 | +12.6 / +12.6 | +13.7 / +13.7 |
| Port budgets, both modes | specification | met | met | met | met |
| Insertion at SS, clk_core / clk_div2 / clk_div4, derated latest (ps) | 380 / 450 / 450 | 267.2 / 260.8 / 262.9 | 268.6 / 261.1 / 270.5 | 288.9 / 280.5 / 284.2 | 250.0 / 243.1 / 254.5 |
| Worst skew pair, functional, with derates (ps) | 60 | 54.5 | 40.7 | 50.1 | 41.3 |
| scan_clk skew in scan shift, worst pair with derates, SS / FF (ps) | 60 | 57.8 / 41.8 | 49.8 / 33.6 | 56.4 / 41.3 | 46.6 / 36.8 |
| SLVT share of cells | 25% | 10.4% | 11.7% | 5.5% | 10.7% |
| Static IR drop at TT, VDD / VSS | 3% | 2.24% / 1.96% | 1.91% / 1.96% | 1.52% / 1.42% | 2.18% / 1.75% |
| Power at TT, whole workload run (mW) | goal in brackets | 104.4 (112) | 85.7 (95) | 138.9 (150) | 102.7 (104.4) |
| Latency (samples, spread 0); Msample/s | 11; 368.64 or 491.52 | 8; 368.73 | 8; 368.73 | 10; 492.13 | 8; 368.73 |
| Die area (um²) | 46,733; goal in brackets | 40,731.4 (40,732) | 38,236.5 (38,237) | 43,697.3 (43,698) | 40,731.4 (40,732) |
| Lines / branches; mutants all / control | 90% / 90%; 85% / 70% | 99.2 / 99.2; 96.7 / 80.0 | 99.2 / 99.2; 86.7 / 80.0 | 99.2 / 99.2; 93.3 / 80.0 | 99.0 / 98.1; 96.7 / 85.0 |
| Router / DRC violations (judged rules) | 0 | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 |

The sign-off figures come from run 63, the record sign-off (`make signoff SIGNOFF_ARGS=--record`) of each level of release 3.5, which gave SIGNOFF PASS on all four. The clock rows come from the clock tables of the same layouts (`runs/clock-table-3.4*.txt` and `runs/clock-table-3.5-dpd_491.txt`, runs 58, 60 and 62), and the SLVT share from `make check-vt` (runs 55 and 62). The scan_clk row covers every pair that scan shift times, lockup latches included. The *Campobasso-DPD release notes* give the other corners.

## Status

Release 3.5 is commit `24640b0`, and all four levels are signed off (SIGNOFF PASS, run 63). Revision B, `dpd_h3` and `dpd_m10` are release 3.4's layouts, which mend six defects in the reset and handshake paths of the shared RTL, with their views in `views/3.4/LEVEL/`. The grade's layout is new from its ECO stage on, because the threshold recovery there had moved its hclk tree after the tree's delay was chosen, and its views are in `views/3.5/dpd_491/`. Later commits change only documents and records.

## Closed and open

Closed on every level: the documents, the reference model, the RTL and constraints, the testbenches on the RTL and both netlists, the reset race bench, the gating, four-state, scan exit, divider and capture map tests, the reset path check of both netlists, synthesis, layout and views, the routed netlists proved equal to the RTL, the functional and scan shift skew against the specification's limit, and the sign-off. Open:

- `make release` on a clean clone of release 3.5 (run 64) rebuilt all four routed databases byte for byte and their clock tables unchanged, and its sign-offs with the release bars gave SIGNOFF PASS on revision B and `dpd_h3`. Those of the grade and `dpd_m10` had passed 25 checks each, with none failed, and were still running when this was written. CI passed on a clean clone of the same commit in 3,231 s (run 65).
- The grade's worst scan shift pair is 3.6 ps within the limit at SS and revision B's 2.2 ps, so a change that moves either tree must be judged again by `make clock-table`.
- Chip-level timing with the release 3.4 and 3.5 models was not run, and power and IR drop at SS and FF (`make ir-corners`) were not redone on these layouts.
- Power and IR drop are estimates that count the macros twice, the SRAM macros are black boxes in the GDS, DRC is judged on sampled windows, a few test gaps remain, and some RTL mutants survive the locked testbench, each caught by a project bench where it touches release 3.4's lines.
- The sign-off's mutant run once failed to start a bench on a loaded CI machine.

The *Campobasso-DPD release notes* give every open item and surviving mutant, and the integration notes the chip team's view.

## Releases

| Release | Commit | What it is |
|---|---|---|
| 3.5 | `24640b0` (runs 62 and 63) | the grade's clock muxes kept at their threshold in its ECO stage, so its scan shift skew is within 60 ps, and all four levels signed off |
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

To rebuild a release, check out its commit and run `make distclean && make release`. Release 1.2's metal-only change (its RTL and testbench patches, spare cell connections and ECO stages) is not on the main line, since revision B carries the same function in its RTL, and it runs at commit `ffe8ac9`. The current layouts need no ECO beyond the hold and threshold stages of their own flow.

## Building and testing

You need the installed sign-off command `signoff`, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout, Verilator, SymbiYosys, Python 3.11 with pytest, and the synthesis, layout, simulation and equivalence tools that [`tools/README.rst`](tools/README.rst) names with their versions. CI runs the test command `make ci`, which builds and checks the four levels side by side. `make release` builds every level from an empty build folder and signs each off with its release bars. `make signoff` runs the whole sign-off of one level. The *Campobasso-DPD build guide* ([`doc/build.rst`](doc/build.rst)) lists every command and what it makes.
