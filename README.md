# Campobasso-DPD

Campobasso-DPD is the neural-network digital predistortion engine of a radio transmit ASIC, one block per transmit chain. It runs a causal three-layer convolutional network (kernel 3, INT8 weights with a power-of-two scale per layer, ReLU6 between layers) on a 368.64 Msample/s complex stream. Software loads two banks of coefficients over AHB-Lite and swaps them at a sample boundary, and a capture of 4,096 output and feedback samples serves training. The block is one flat ASAP7 design with 22 SRAM macros, closed at 1474.56 MHz with on-block ÷2 and ÷4 clocks, and it carries spare cells for metal-only fixes.

The repository builds two blocks from one RTL:

- **`dpd`, revision B** (release 2.0), with six hidden channels.
- **`dpd_h3`, the three-channel derivative** (release 2.1), for a power amplifier that needs less model depth or a chip that must cost less. It has the same ports, registers and clocks, 26,131 cells against 46,527, and a die 6.1% smaller.

| Revision B (`dpd`) | Derivative (`dpd_h3`) |
|---|---|
| ![Revision B](doc/layout_route.png) | ![Derivative](doc/dpd_h3/layout_route.png) |

**Status: release 2.1, both levels signed off.** The figures below come from run 25 (`signoff run signoff/dpd.toml --record` on commit `4e53b6e`, release 2.0's layout) and run 28 (`signoff run signoff/dpd_h3.toml --record` on commit `28d5f69`), each SIGNOFF PASS with 30 checks passed, and from the records made on their build folders. Release 2.1 is commit `732ffcc`: `make release` on it, from an empty build folder in a clean clone (run 29, 29 minutes), built both levels and gave SIGNOFF PASS for `dpd` and `dpd_h3` with the release bars and nothing open (30 checks passed each; the lock check had no lock beside the clone and did not apply, and runs 28 and the main checkout compared it equal). It rebuilt revision B's routed database byte for byte as release 2.0's and the derivative's as run 28's. CI (`.ci/run`, empty HOME, clean clone, both levels) passed on commit `61f1c7e`, which differs from the release only in documents and records, in 17.5 minutes. Later commits change only documents and records.

| Target | Specification | Revision B, run 25 | Derivative, run 28 | Source |
|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C, 5% OCV), functional | 0, with 20 ps uncertainty on clk_core | +44.3 ps | +36.9 ps | sign-off |
| Setup at TT and FF, functional | 0 | +99.3 and +130.8 ps | +94.2 and +124.3 ps | sign-off |
| Hold at SS, TT and FF, functional | 0, with 10 ps uncertainty | +35.3, +24.7 and +11.7 ps | +37.8, +22.9 and +16.6 ps | sign-off |
| Hold at FF, scan shift | 0 | +16.8 ps | +16.6 ps | sign-off |
| Port budgets | the specification's input and output delays | met in both modes | met in both modes | sign-off |
| Insertion delay, latest register or macro at SS | 380 ps clk_core, 450 ps clk_div2 and clk_div4 | 261.4, 250.2 and 261.1 ps | 237.5, 232.6 and 255.3 ps | `make clock-table` |
| Skew within a domain and across crossings, with derates | 60 ps at SS and FF | 41.9 ps worst pair | 45.1 ps worst pair | `make clock-table` |
| SLVT share | at most 25% | 13.8% of cells | 13.6% of cells | `make check-vt` |
| Static IR drop, VDD and VSS | at most 3% per rail | 2.19% and 1.96% at TT; 2.33% and 2.07% at SS; 2.29% and 2.08% at FF | 1.91% and 1.97% at TT; 2.34% and 2.41% at SS; 1.61% and 1.65% at FF | sign-off at TT, `make ir-corners` |
| Power, workload run, whole run | the project's goals: at most 112 mW (revision B) and 95 mW (derivative) at TT | 104.4 mW at TT; 97.9 at SS, 116.8 at FF | 85.7 mW at TT; 82.4 at SS, 92.1 at FF | sign-off, `make ir-corners` |
| Latency and throughput | at most 11 samples, fixed; 368.64 Msample/s | 8 samples, spread 0; 368.73 Msample/s | the same | sign-off bench |
| Die area | at most 46,733 um²; the project's outline goals | 254.826 x 159.840 um, 40,731 um² (goal 40,732) | 245.862 x 155.520 um, 38,236.5 um² (goal 38,237) | sign-off goals |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.1% and 99.2%; 93.3% and 85.0% | 99.1% and 99.2%; 90.0% and 85.0% | sign-off |
| Routing and DRC | no violation | 0 router violations, 0 DRC violations in the judged rules | the same | sign-off |

Power counts the specification's 48.0 mW of fixed macro figures, which the sign-off adds to the macros' own Liberty power. `runs/power-2.0.txt` gives revision B's power by class against release 1.2, and `runs/power-2.1-dpd_h3.txt` the derivative's against revision B.

## Closed and open

Closed for both levels: the specification, interface and integration notes, the reference model, the RTL, the locked testbench and the derivative's testbench generated from it on the RTL and both netlists, the gating check on the RTL and the routed netlists, the four-state, scan exit and divider runs of both netlists, synthesis, the layouts with their views in `views/2.0/` and `views/2.1/`, the routed netlists proved equal to the RTL, both modes' constraints, and the whole sign-off. Revision B's scan exit test on release 1.2's routed netlist found SRAM words written after a scan test, which the integration notes give as an erratum of release 1.2 with its workaround.

Open, in short: power and IR drop are estimates that count the macros twice, the SRAM macros are black boxes in the GDS, DRC is judged on a sample of windows, coverage cannot count the derivative's padding branches (they lie in constant functions), and the netlist gating check holds register gates only to their own enables. Some RTL mutants survive, each with its cause and test in the release notes. The *Campobasso-DPD release notes* give every open item and weak spot, and the integration notes of each level give the chip team's view.

## Releases

| Release | Commit | What it is | How to rebuild |
|---|---|---|---|
| 2.1 | `732ffcc` (run 29) | the three-channel derivative `dpd_h3` in a 245.862 x 155.520 um outline, with revision B unchanged | `git checkout 732ffcc`, then `make distclean && make release` |
| 2.0 | `551513a` (run 26) | revision B: interface version 2 in RTL, clock gates on every macro and 18 register groups, release 1.1's outline, pins and abstract | `git checkout 551513a`, then `make distclean && make release` |
| 1.2 | `ffe8ac9` (run 21) | release 1.1 with CAPTURE.TRIGGER and interface version 2, in metal only: M2 to M5 and V1 to V4 change | `git checkout ffe8ac9`, then `make distclean && make release` |
| 1.1 | `7880d23` (run 17) | the frozen RTL in a 254.826 x 159.840 um outline, with spare cells | `git checkout 7880d23`, then `make distclean && make release` |
| 1.0 | `dfd55c8` (run 11) | the first sign-off, 263.844 x 177.120 um | `git checkout dfd55c8`, then `make distclean && make release` |

The repository holds no tags. Views of each release are in `views/2.1/` (the derivative), `views/2.0/`, `views/1.2/` and `views/1.1/`. On main revision B is built from release 2.0's inputs, and its routed database is release 2.0's byte for byte. The sign-off's lock check always compares the checkout with the current lock, not with the lock of that release's time, so at an older commit it reports the later lock's changes as failed items.

## Building and testing

You need the installed sign-off command `signoff`, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout, Verilator, SymbiYosys, Python 3.11 with pytest, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions. The test command, which CI runs, is

    make ci

It runs the model's tests, the check of the generated top and testbench, the scale proof and the unit benches once, and then for each level the divider phase simulation, the testbench in the simulator, the gating check with its planted faults, the sign-off bench with coverage and mutants, synthesis, the flow at full size through GDS, the floorplan and spare checks, the early sign-off run, the equivalence proofs, the scan shift simulation, the four-state, scan exit and divider runs of both netlists with their planted faults, the SLVT count, the views, the Liberty check, the closure record and the gating check of the routed netlist with its planted fault. Every result is rebuilt from the repository alone into `build/`. Each command below builds revision B, and with `LEVEL=dpd_h3` the derivative, into `build/dpd_h3/`:

| Command | What it makes |
|---|---|
| `make synth layout` | the netlist and the routed database, GDS, DEF and SPEF |
| `make gating-check`, `make gating-check-fault` | the gating check on the workload run, and its planted faults, each of which it must catch |
| `make gating-check-netlist`, `make gating-check-netlist-fault` | the gating check on the routed netlist, and its planted fault |
| `make verify` | four-state after reset and scan exit, scan exit without a port reset and the divider phase on the netlists, with their planted faults |
| `make views`, `make views-release` | the hand-off views, and the copy of the abstract, models and manifest into `views/2.0/` or `views/2.1/` |
| `make closure`, `make clock-table`, `make check-liberty` | the closure record against the baseline (release 1.1 for revision B, revision B for the derivative), the clock table and the Liberty check |
| `make ir-corners`, `make pictures` | power and IR drop at SS and FF, and the layout, clock-tree and congestion pictures |
| `make signoff` | the sign-off run of `signoff/dpd.toml` or `signoff/dpd_h3.toml` |
| `make release` | from an empty build folder (`make distclean` first), both levels and everything that their sign-off reads, then both sign-off runs with their release bars |
| `make sim-scan-exit-1.2` | revision B's scan exit test on release 1.2's routed netlist, which needs a build of release 1.2 at its own commit (not in CI) |
