# Campobasso-DPD

Campobasso-DPD is the neural-network digital predistortion engine of a radio transmit ASIC, one block per transmit chain. It runs a causal three-layer convolutional network (kernel 3, six hidden channels, INT8 weights with a power-of-two scale per layer, ReLU6 between layers) on a 368.64 Msample/s complex stream. Software loads two banks of coefficients over AHB-Lite and swaps them at a sample boundary, and a capture of 4,096 output and feedback samples serves training. The block is one flat ASAP7 design with 22 SRAM macros, closed at 1474.56 MHz with on-block ÷2 and ÷4 clocks, and it carries 43 groups of spare cells for metal-only fixes.

![Routed layout](doc/layout_route.png)

**Status: release 2.0 (revision B), signed off.** Revision B is the block's next tapeout and a drop-in for release 1.2: the same ports, registers, interface version 2, pins, outline and abstract. CAPTURE.TRIGGER is ordinary RTL with release 1.2's behaviour, every macro is clocked through a gate that opens only when its chip enable is 1, and 18 register groups that load under one enable are gated. Power at TT on the workload run falls from 134.4 to 104.4 mW. The figures below come from run 25, `signoff run signoff/dpd.toml --record` on commit `4e53b6e` (SIGNOFF PASS, 30 checks passed, frozen, antenna and levels not applicable), and from the records made on its build folder. Release 2.0 is commit `551513a`: `make release` on it, from an empty build folder in a clean clone (run 26, 18 minutes), gave SIGNOFF PASS with the release bars and nothing open (30 checks passed; the lock check had no lock to compare beside the clone and did not apply, and run 25 compared it equal), rebuilt run 25's routed database byte for byte and repeated its figures. CI (`.ci/run`, empty HOME, clean clone) passed on that commit in 11 minutes. Later commits change only documents and records.

| Target | Specification | Release 2.0, run 25 | Release 1.2, run 20 | Source |
|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C, 5% OCV), functional | 0, with 20 ps uncertainty on clk_core | +44.3 ps | +33.7 ps | sign-off |
| Setup at TT and FF, functional | 0 | +99.3 and +130.8 ps | +107.0 and +137.6 ps | sign-off |
| Hold at SS, TT and FF, functional | 0, with 10 ps uncertainty | +35.3, +24.7 and +11.7 ps | +35.3, +23.7 and +13.6 ps | sign-off |
| Hold at FF, scan shift | 0 | +16.8 ps | +13.6 ps | sign-off |
| Port budgets | the specification's input and output delays | met in both modes | met | sign-off |
| Insertion delay, latest register or macro at SS | 380 ps clk_core, 450 ps clk_div2 and clk_div4 | 261.4, 250.2 and 261.1 ps | 245.6, 241.0 and 240.3 ps | `make clock-table` |
| Skew within a domain and across crossings, with derates | 60 ps at SS and FF | 41.9 ps worst launch-capture pair (clk_div4 to clk_core, SS) | 39.8 ps | `make clock-table` |
| SLVT share | at most 25% | 13.8% of cells | 10.0% | `make check-vt` |
| Static IR drop | at most 3% per rail | 2.19% VDD, 1.96% VSS at TT; 2.33% and 2.07% at SS; 2.29% and 2.08% at FF | 2.52% and 2.24% at TT; 2.81% and 2.42% at SS; 2.58% and 2.35% at FF | sign-off at TT, `make ir-corners` |
| Power, workload run, whole run | at most 112 mW at TT (the project's goal) | 104.4 mW at TT; 97.9 mW at SS, 116.8 mW at FF | 134.4 mW at TT | sign-off, `make ir-corners` |
| Latency and throughput | at most 11 samples, fixed; 368.64 Msample/s | 8 samples, spread 0; 368.73 Msample/s | the same | sign-off bench |
| Die area | at most 46,733 um², and release 1.1's outline (goal at most 40,732 um²) | 254.826 x 159.840 um, 40,731 um²; abstract equal to release 1.1's | the same | sign-off goal, rebuilt |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.1% and 99.2%; 93.3% and 85.0% caught | 99.1%; 29 of 30 and 18 of 20 | sign-off |
| Routing and DRC | no violation | 0 router violations, 0 DRC violations in the judged rules | the same | sign-off |

Power counts the specification's 48.0 mW of fixed macro figures, which the sign-off adds to the macros' own Liberty power. `runs/power-2.0.txt` breaks 104.4 mW into classes against release 1.2: the macro clock pins fall from 39.7 to 11.7 mW, and every other class moves by less than 1 mW.

## Closed and open

Closed: the specification, interface and integration notes, the reference model, the RTL of revision B with its clock gates, the locked bench of release 1.2 on the RTL, the synthesized and the routed netlist, the gating check, the four-state and scan exit simulations of both netlists, synthesis, the layout in release 1.1's outline with the views in `views/2.0/`, the routed netlist proved equal to the RTL, both modes' constraints, and the whole sign-off. Open, in short: power and IR drop are estimates that count the macros twice, the SRAM macros are black boxes in the GDS, DRC is judged on a sample of windows, five RTL mutants survive, each with its cause and its test in the release notes, and the forwarded clock's hold margins are thin. The *Campobasso-DPD release notes* give every open item and weak spot, and the integration notes give the chip team's view.

## Releases

| Release | Commit | What it is | How to rebuild |
|---|---|---|---|
| 2.0 | `551513a` (run 26) | revision B: interface version 2 in RTL, clock gates on every macro and 18 register groups, release 1.1's outline, pins and abstract | `git checkout 551513a`, then `make distclean && make release` |
| 1.2 | `ffe8ac9` (run 21) | release 1.1 with CAPTURE.TRIGGER and interface version 2, in metal only: M2 to M5 and V1 to V4 change | `git checkout ffe8ac9`, then `make distclean && make release` |
| 1.1 | `7880d23` (run 17) | the frozen RTL in a 254.826 x 159.840 um outline, with spare cells | `git checkout 7880d23`, then `make distclean && make release` |
| 1.0 | `dfd55c8` (run 11) | the first sign-off, 263.844 x 177.120 um | `git checkout dfd55c8`, then `make distclean && make release` |

The repository holds no tags. Views of each release are in `views/2.0/`, `views/1.2/` and `views/1.1/`. The sign-off's lock check always compares the checkout with the current lock, not with the lock of that release's time. At an older commit it therefore reports the later lock's changes as failed items: the current lock holds release 1.2's bench with its two trigger runs and no longer holds the metal-only change's limits.

## Building and testing

You need the installed sign-off command `signoff`, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout, Verilator, SymbiYosys, Python 3.11 with pytest, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions. The test command, which CI runs, is

    make ci

It runs the model's tests, the scale proof, the unit benches, the divider phase simulation, the bench in the simulator, the gating check with its planted faults, the sign-off bench with coverage and mutants, synthesis, the flow at full size through GDS, the floorplan and spare checks, the early sign-off run, the equivalence proofs, the scan shift simulation, the four-state, scan exit and divider runs of both netlists with their planted faults, the SLVT count, the views, the Liberty check and the closure record. Every result is rebuilt from the repository alone into `build/`:

| Command | What it makes |
|---|---|
| `make synth layout` | the netlist and the routed database, GDS, DEF and SPEF |
| `make gating-check`, `make gating-check-fault` | the gating check on the workload run, and its planted faults, each of which it must catch |
| `make verify` | four-state after reset and scan exit, scan exit without a port reset and the divider phase on the netlists, with their planted faults |
| `make views`, `make views-release` | the hand-off views, and the copy of the abstract, models and manifest into `views/2.0/` |
| `make closure`, `make clock-table`, `make check-liberty` | the closure record against release 1.1, the clock table and the Liberty check |
| `make signoff` | the sign-off run of `signoff/dpd.toml` |
| `make release` | from an empty build folder (`make distclean` first), everything that the sign-off reads, then the sign-off with its release bars |
