# Campobasso-DPD

Campobasso-DPD is the neural-network digital predistortion engine of a radio transmit ASIC, one block per transmit chain. It runs a causal three-layer convolutional network (kernel 3, six hidden channels, INT8 weights with a power-of-two scale per layer, ReLU6 between layers) on a 368.64 Msample/s complex stream. Software loads two banks of coefficients over AHB-Lite and swaps them at a sample boundary, and a capture of 4,096 output and feedback samples serves training. The block is one flat ASAP7 design with 22 SRAM macros, closed at 1474.56 MHz with on-block ÷2 and ÷4 clocks, and it carries 43 groups of spare cells for metal-only fixes.

![Routed layout](doc/layout_route.png)

**Status: release 1.2, signed off.** Release 1.2 adds CAPTURE.TRIGGER, a software start of the capture, and reports interface version 2, made in metal only on release 1.1's spare cells: 22 spare cells connected, 42 nets rerouted, no cell added, removed, resized or moved, and only the masks of M2 to M5 and V1 to V4 changed. Release 1.2 is commit `ffe8ac9`: `make release` on it, from an empty build folder in a clean clone (run 21, 34 minutes), rebuilt release 1.1's routed database byte for byte (the MD5 of run 17's), made the change on it, and gave SIGNOFF PASS for both configurations with their release bars: `dpd` on release 1.1 with 31 checks passed, and `dpd_eco` on release 1.2 with 32 checks passed and nothing open. The figures below come from run 20, the whole sign-off of release 1.2 (`signoff/dpd_eco.toml`, SIGNOFF PASS with 31 checks passed, antenna and levels not applicable), and from the records made on its build folder. Release 1.1 is still rebuilt byte for byte by `make layout` and signed off by `signoff/dpd.toml`.

| Target | Specification | Release 1.2 | Release 1.1, run 15 | Source |
|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C, 5% OCV), functional | 0, with 20 ps uncertainty on clk_core | +33.7 ps | +33.7 ps | sign-off |
| Setup at TT and FF, functional | 0 | +107.0 and +137.6 ps | +107.1 and +137.6 ps | sign-off |
| Hold at SS, TT and FF, functional | 0, with 10 ps uncertainty | +35.3, +23.7 and +13.6 ps | +35.3, +25.6 and +15.8 ps | sign-off |
| Hold at FF, scan shift | 0 | +13.6 ps | +13.9 ps | sign-off |
| Hold on the new flops at FF | 0 | +33.7 ps TRIGGER, +26.4 ps second synchronizer stage | none | `make eco-paths` |
| Insertion delay, latest register at SS | 380 ps clk_core, 450 ps clk_div2 and clk_div4 | 245.6, 241.0 and 240.3 ps | 241.6, 237.5 and 232.8 ps | `make eco-clock-table` |
| Skew within a domain and across crossings, with derates | 60 ps at SS and FF | 39.8 ps worst launch-capture pair (clk_core to clk_div4, SS) | 39.3 ps | `make eco-clock-table` |
| SLVT share | at most 25% | 10.0% of cells (no cell changed) | 10.0% | `make check-vt` |
| Static IR drop | at most 3% per rail | 2.52% VDD, 2.24% VSS at TT; 2.81% and 2.42% at SS; 2.58% and 2.35% at FF | 2.52% VDD, 2.24% VSS at TT; 2.81% and 2.42% at SS; 2.58% and 2.35% at FF | sign-off at TT, `make eco-ir-corners` |
| Power, sustained workload | none | 134.4 mW at TT by sign-off, about 90.6 mW with the macros counted once | 134.4 mW (90.6 mW) | sign-off |
| Latency and throughput | at most 11 samples, fixed; 368.64 Msample/s | 8 samples, spread 0; 368.73 Msample/s | the same | sign-off bench |
| Die area | at most 46,733 um² | 254.826 x 159.840 um, 40,731 um² | the same | sign-off goal |
| Cells added, removed, resized or moved | 0 (metal-only change) | 0, 0, 0 and 0 | none | sign-off goals, frozen |
| Masks changed against release 1.1 | none from M6 up (the release's aim) | M2, M3, M4, M5, V1, V2, V3, V4 | none | `make eco-masks` |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.1% and 99.1%; 29 of 30 and 18 of 20 caught | the same | sign-off |
| Routing and DRC | no violation | 0 router violations, 0 DRC violations in the judged rules | the same | sign-off |

Release 1.2's clock figures come from its layout read back from DEF, which times some clock nets a few ps later than release 1.1's router database did. Read back the same way, release 1.1 gives the same insertion but on clk_div4 (237.2 ps), whose leaf net took the two synchronizer flops, and the same worst skew pair, 39.8 ps (run 20 in the run table).

## Closed and open

Closed: the specification, interface and integration notes, the reference model, the frozen RTL and the locked bench with the patches of release 1.2, synthesis, the layout of release 1.1 and the metal-only change on its spare cells, the routed netlists proved equal to their RTL, both modes' constraints, the hand-off views, and the whole sign-off of both releases. Open, in short: power and IR drop are estimates that count the macros twice, the SRAM macros are black boxes in the GDS, DRC is judged on a sample of windows, three RTL mutants survive, and the forwarded clock's hold margins are thin. The *Campobasso-DPD release notes* give every open item and weak spot, and the integration notes give the chip team's view.

## Releases

| Release | Commit | What it is | How to rebuild |
|---|---|---|---|
| 1.2 | `ffe8ac9` (run 21) | release 1.1 with CAPTURE.TRIGGER and interface version 2, in metal only: M2 to M5 and V1 to V4 change | `git checkout ffe8ac9`, then `make distclean && make release` |
| 1.1 | `7880d23` (run 17) | the frozen RTL in a 254.826 x 159.840 um outline, with spare cells | `git checkout 7880d23`, then `make distclean && make release`; on the 1.2 commit `make layout` rebuilds its routed database byte for byte |
| 1.0 | `dfd55c8` (run 11) | the first sign-off, 263.844 x 177.120 um | `git checkout dfd55c8`, then `make distclean && make release` |

The repository holds no tags. Commits after `ffe8ac9` change only documents and records. Release 1.2's views are in `views/1.2/` and release 1.1's in `views/1.1/`.

## Building and testing

You need the installed sign-off command `signoff`, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout, Verilator, SymbiYosys, Python 3.11 with pytest, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions. The test command, which CI runs, is

    make ci

It runs the model's tests, the scale proof, the unit benches, the divider phase and four-state simulations, the sign-off bench with coverage and mutants, synthesis, the flow at full size through GDS, the floorplan and spare checks, the early sign-off run, the equivalence proofs, the scan shift simulation, the views, the Liberty check and the closure record of release 1.1, and then release 1.2's synthesis, metal-only change, equivalence proof, four-state and scan shift simulations, spare check and sign-off bench. Every result is rebuilt from the repository alone into `build/`:

| Command | What it makes |
|---|---|
| `make synth layout` | release 1.1's netlist and routed database, GDS, DEF and SPEF |
| `make eco-synth eco-layout` | release 1.2's changed RTL, its synthesis (the reference for equivalence) and the metal-only change on release 1.1's database, with the changed masks counted (`runs/masks-1.2.tsv`) |
| `make views`, `make eco-views` | the hand-off views of each release; `views-release` and `eco-views-release` copy them into `views/1.1/` and `views/1.2/` |
| `make closure`, `make eco-closure` | the closure record by class; release 1.2's compares with release 1.1 |
| `make eco-clock-table`, `make eco-spare-list`, `make eco-pin-list`, `make eco-pictures` | release 1.2's clock table, spare list, pin list and pictures |
| `make signoff` | both sign-off runs, `signoff/dpd.toml` on release 1.1 and `signoff/dpd_eco.toml` on release 1.2 |
| `make release` | from an empty build folder (`make distclean` first), everything that the sign-off reads, then both sign-off runs with their release bars |
