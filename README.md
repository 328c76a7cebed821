# Campobasso-DPD

Campobasso-DPD is the neural-network digital predistortion engine of a radio transmit ASIC, one block per transmit chain. It runs a causal three-layer convolutional network (kernel 3, INT8 weights with a power-of-two scale per layer, ReLU6 between layers) on a 368.64 Msample/s complex stream, or 491.52 Msample/s on its speed grade. Software loads two banks of coefficients over AHB-Lite and swaps them at a sample boundary, and a capture of 4,096 output and feedback samples serves training. The block is one flat ASAP7 design with 22 SRAM macros (10 on the ten-macro derivative), closed at 1474.56 MHz with on-block ÷2 and ÷4 clocks, and it carries spare cells for metal-only fixes.

The repository builds four blocks from one RTL:

- **`dpd`, revision B** (release 2.0), with six hidden channels.
- **`dpd_h3`, the three-channel derivative** (release 2.1), for a power amplifier that needs less model depth or a chip that must cost less. It has the same ports, registers and clocks, 26,131 cells against 46,527, and a die 6.1% smaller.
- **`dpd_491`, the 491.52 Msample/s grade** (release 3.0), for carriers up to 200 MHz wide: revision B's network from clk_core at 1966.08 MHz, with one more pipeline cycle in each layer (latency 10 slots against 8) and a die 7.3% larger.
- **`dpd_m10`, the ten-macro derivative** (release 3.1), for a chip that counts its SRAM instances: each capture record in two 256x256 macros instead of eight 256x64, 10 macros against 22, with revision B's function, registers, clocks, outline and pins.

| Revision B (`dpd`) | Derivative (`dpd_h3`) | Grade (`dpd_491`) | Ten-macro derivative (`dpd_m10`) |
|---|---|---|---|
| ![Revision B](doc/layout_route.png) | ![Derivative](doc/dpd_h3/layout_route.png) | ![Grade](doc/dpd_491/layout_route.png) | ![Ten-macro derivative](doc/dpd_m10/layout_route.png) |

**Status: release 3.1, all four levels signed off.** The figures below come from run 25 (`signoff run signoff/dpd.toml --record` on commit `4e53b6e`, release 2.0's layout), run 28 (`signoff/dpd_h3.toml` on commit `28d5f69`), run 34 (`signoff/dpd_491.toml` on commit `43719a7`) and run 38 (`signoff/dpd_m10.toml` on commit `45ad149`), each SIGNOFF PASS with 30 checks passed, and from the records made on their build folders. Release 3.1 is commit `d6e12bc`: `make release` on it, from an empty build folder in a clean clone (run 40, 57 minutes), built all four levels and gave SIGNOFF PASS for `dpd`, `dpd_h3`, `dpd_491` and `dpd_m10` with the release bars and nothing open (30 checks passed each; the lock check had no lock beside the clone and did not apply, and the main checkout compared it equal). It rebuilt the routed databases of revision B, the derivative and the grade byte for byte as releases 2.0's, 2.1's and 3.0's, and the ten-macro derivative's as run 38's. CI (`.ci/run`, empty HOME, clean clone, the four levels side by side) passed on the same commit in 17.7 minutes alone on the machine (run 39). Later commits change only documents and records.

| Target | Specification | Revision B, run 25 | Derivative, run 28 | Grade, run 34 | Ten-macro derivative, run 38 | Source |
|---|---|---|---|---|---|---|
| Clocks | clk_core 1474.56 MHz; the grade 1966.08 MHz | 678.168 ps | 678.168 ps | 508.626 ps | 678.168 ps | constraints |
| Setup at SS (0.63 V, 100 C, 5% OCV), functional | 0, with 20 ps uncertainty on clk_core | +44.3 ps | +36.9 ps | +22.4 ps | +21.5 ps | sign-off |
| Setup at TT and FF, functional | 0 | +99.3 and +130.8 ps | +94.2 and +124.3 ps | +71.3 and +90.6 ps | +84.1 and +119.1 ps | sign-off |
| Hold at SS, TT and FF, functional | 0, with 10 ps uncertainty | +35.3, +24.7 and +11.7 ps | +37.8, +22.9 and +16.6 ps | +31.8, +22.6 and +14.5 ps | +26.3, +19.6 and +15.4 ps | sign-off |
| Hold at FF, scan shift | 0 | +16.8 ps | +16.6 ps | +14.9 ps | +15.4 ps | sign-off |
| Port budgets | the specification's input and output delays | met in both modes | met in both modes | met in both modes | met in both modes | sign-off |
| Insertion delay, latest register or macro at SS | 380 ps clk_core, 450 ps clk_div2 and clk_div4 | 261.4, 250.2 and 261.1 ps | 237.5, 232.6 and 255.3 ps | 269.3, 255.6 and 262.0 ps | 270.7, 254.1 and 265.0 ps | `make clock-table` |
| Skew within a domain and across crossings, with derates | 60 ps at SS and FF | 41.9 ps worst pair | 45.1 ps worst pair | 52.5 ps worst pair | 52.2 ps worst pair | `make clock-table` |
| SLVT share | at most 25% | 13.8% of cells | 13.6% of cells | 4.1% of cells | 9.7% of cells | `make check-vt` |
| Static IR drop, VDD and VSS | at most 3% per rail | 2.19% and 1.96% at TT; 2.33% and 2.07% at SS; 2.29% and 2.08% at FF | 1.91% and 1.97% at TT; 2.34% and 2.41% at SS; 1.61% and 1.65% at FF | 1.65% and 1.42% at TT; 1.71% and 1.52% at SS; 1.77% and 1.46% at FF | 2.08% and 1.78% at TT; 2.20% and 1.94% at SS; 2.18% and 1.88% at FF | sign-off at TT, `make ir-corners` |
| Power, workload run, whole run | the project's goals at TT: 112 mW, 95 mW, 150 mW, 104.4 mW | 104.4 mW at TT; 97.9 at SS, 116.8 at FF | 85.7 mW at TT; 82.4 at SS, 92.1 at FF | 139.0 mW at TT; 129.4 at SS, 156.4 at FF | 102.2 mW at TT; 95.3 at SS, 114.7 at FF | sign-off, `make ir-corners` |
| Latency and throughput | at most 11 samples, fixed; 368.64 or 491.52 Msample/s | 8 samples, spread 0; 368.73 Msample/s | the same | 10 samples, spread 0; 492.13 Msample/s | 8 samples, spread 0; 368.73 Msample/s | sign-off bench |
| Die area | at most 46,733 um²; the project's outline goals | 254.826 x 159.840 um, 40,731 um² (goal 40,732) | 245.862 x 155.520 um, 38,236.5 um² (goal 38,237) | 259.362 x 168.480 um, 43,697 um² (goal 43,698) | 254.826 x 159.840 um, 40,731 um² (goal 40,732) | sign-off goals |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.1% and 99.2%; 93.3% and 85.0% | 99.1% and 99.2%; 90.0% and 85.0% | 99.2% and 99.2%; 93.3% and 85.0% | 98.9% and 98.0%; 96.7% and 90.0% | sign-off |
| Routing and DRC | no violation | 0 router violations, 0 DRC violations in the judged rules | the same | the same | the same | sign-off |

The grade's targets are the specification's absolute figures at its own clocks, and its IR analysis counts 5.333 mW per coefficient macro and 2.0 mW per capture macro, four thirds of the specification's figures. Power counts these fixed macro figures (48.0 mW, and 64.0 mW on the grade) on top of the macros' own Liberty power. The ten-macro derivative counts 4.0 mW per coefficient macro and 6.0 mW per 256x256 capture macro, a figure derived from four 256x64 macros, not given by the specification. `runs/power-2.0.txt` gives revision B's power by class against release 1.2, and `runs/power-2.1-dpd_h3.txt`, `runs/power-3.0-dpd_491.txt` and `runs/power-3.1-dpd_m10.txt` the other levels' against revision B.

## Closed and open

Closed for all four levels: the specification, interface and integration notes, the reference model, the RTL, the locked testbench and the testbenches generated from it on the RTL and both netlists, the capture map test, the gating check on the RTL and the routed netlists, the four-state, scan exit and divider runs of both netlists, synthesis, the layouts with their views in `views/2.0/`, `views/2.1/`, `views/3.0/` and `views/3.1/`, the routed netlists proved equal to the RTL, both modes' constraints, and the whole sign-off. The ten-macro derivative's abstract has revision B's outline, pins and pin order (`make check-abstract`). Revision B's scan exit test on release 1.2's routed netlist found SRAM words written after a scan test, which the integration notes give as an erratum of release 1.2 with its workaround.

Open, in short: power and IR drop are estimates that count the macros twice, and the ten-macro derivative's 6.0 mW capture macro figure is derived rather than specified; the SRAM macros are black boxes in the GDS; DRC is judged on a sample of windows; coverage cannot count the derivative's padding branches (they lie in constant functions); the locked vectors reach the ReLU6 threshold weakly (a unit testbench covers it) and never read a staged capture pair (the capture map test covers it, in the project's simulator only); and one planted fault is seen on the grade only by the unit testbench. Some RTL mutants survive, each with its cause and test in the release notes. The derivative's mutant 28, which release 3.0 left untraced, and a mutant of the ten-macro derivative's first sign-off are proved equivalent (`make prove-bias`, `make prove-start`), and the capture map test kills revision B's mutant 105. The *Campobasso-DPD release notes* give every open item and weak spot, and the integration notes of each level give the chip team's view.

## Releases

| Release | Commit | What it is | How to rebuild |
|---|---|---|---|
| 3.1 | `d6e12bc` (run 40) | the ten-macro derivative `dpd_m10` in revision B's outline and pins, with revision B, the derivative and the grade unchanged | `git checkout d6e12bc`, then `make distclean && make release` |
| 3.0 | `9b2e0cd` (run 35) | the 491.52 Msample/s grade `dpd_491` in a 259.362 x 168.480 um outline, with revision B and the derivative unchanged | `git checkout 9b2e0cd`, then `make distclean && make release` |
| 2.1 | `732ffcc` (run 29) | the three-channel derivative `dpd_h3` in a 245.862 x 155.520 um outline, with revision B unchanged | `git checkout 732ffcc`, then `make distclean && make release` |
| 2.0 | `551513a` (run 26) | revision B: interface version 2 in RTL, clock gates on every macro and 18 register groups, release 1.1's outline, pins and abstract | `git checkout 551513a`, then `make distclean && make release` |
| 1.2 | `ffe8ac9` (run 21) | release 1.1 with CAPTURE.TRIGGER and interface version 2, in metal only: M2 to M5 and V1 to V4 change | `git checkout ffe8ac9`, then `make distclean && make release` |
| 1.1 | `7880d23` (run 17) | the frozen RTL in a 254.826 x 159.840 um outline, with spare cells | `git checkout 7880d23`, then `make distclean && make release` |
| 1.0 | `dfd55c8` (run 11) | the first sign-off, 263.844 x 177.120 um | `git checkout dfd55c8`, then `make distclean && make release` |

The repository holds no tags. Views of each release are in `views/3.1/` (the ten-macro derivative), `views/3.0/` (the grade), `views/2.1/` (the derivative), `views/2.0/`, `views/1.2/` and `views/1.1/`. On main revision B, the derivative and the grade are built to the routed databases of releases 2.0, 2.1 and 3.0 (their RTL has pipeline and capture-word parameters whose defaults elaborate them unchanged), and `make release` compares the three by MD5. The sign-off's lock check always compares the checkout with the current lock, not with the lock of that release's time, so at an older commit it reports the later lock's changes as failed items.

## Building and testing

You need the installed sign-off command `signoff`, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout, Verilator, SymbiYosys, Python 3.11 with pytest, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions. The test command, which CI runs, is

    make ci

It runs the model's tests, the check of the generated tops and testbenches, the scale, bias and start proofs and the unit benches with the ReLU6 boundary faults once, and then for the four levels side by side, each on 3 threads in its own build folder, the divider phase simulation, the testbench in the simulator, the gating check with its planted faults, the sign-off bench with coverage and mutants, synthesis, the flow at full size through GDS, the floorplan and spare checks, the early sign-off run, the equivalence proofs, the scan shift simulation, the four-state, scan exit and divider runs of both netlists with their planted faults, the SLVT count, the views, the Liberty check, the closure record and the gating check of the routed netlist with its planted faults, the capture map test with its planted faults and, on revision B and the ten-macro derivative, the abstract check with its planted fault. Every result is rebuilt from the repository alone into `build/`. Each command below builds revision B, with `LEVEL=dpd_h3` the derivative into `build/dpd_h3/`, with `LEVEL=dpd_491` the grade into `build/dpd_491/`, and with `LEVEL=dpd_m10` the ten-macro derivative into `build/dpd_m10/`:

| Command | What it makes |
|---|---|
| `make synth layout` | the netlist and the routed database, GDS, DEF and SPEF |
| `make gating-check`, `make gating-check-fault` | the gating check on the workload run, and its planted faults, each of which it must catch |
| `make gating-check-netlist`, `make gating-check-netlist-fault` | the gating check on the routed netlist, and its planted faults (a macro clock pin and a register gate) |
| `make verify` | four-state after reset and scan exit, scan exit without a port reset and the divider phase on the netlists, with their planted faults |
| `make views`, `make views-release` | the hand-off views, and the copy of the abstract, models and manifest into `views/2.0/`, `views/2.1/`, `views/3.0/` or `views/3.1/` |
| `make closure`, `make clock-table`, `make check-liberty` | the closure record against the baseline (release 1.1 for revision B, revision B for the other levels), the clock table and the Liberty check |
| `make ir-corners`, `make pictures` | power and IR drop at SS and FF, and the layout, clock-tree and congestion pictures |
| `make capture-test`, `make capture-test-fault` | the capture map test, and its planted faults |
| `make check-abstract`, `make check-abstract-fault` | the abstract against release 2.0's outline and pins, and a pin moved by one M5 pitch |
| `make signoff` | the sign-off run of `signoff/LEVEL.toml` |
| `make release` | from an empty build folder (`make distclean` first), all four levels and everything that their sign-off reads, the MD5 comparison of revision B's, the derivative's and the grade's routed databases with releases 2.0, 2.1 and 3.0, then the four sign-off runs with their release bars |
| `make sim-scan-exit-1.2` | revision B's scan exit test on release 1.2's routed netlist, which needs a build of release 1.2 at its own commit (not in CI) |
