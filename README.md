# Campobasso-DPD

Campobasso-DPD is the neural-network digital predistortion engine of a radio transmit ASIC, one block per transmit chain. It runs a causal three-layer convolutional network (kernel 3, six hidden channels, INT8 weights with a power-of-two scale per layer, ReLU6 between layers) on a 368.64 Msample/s complex stream. Software loads two banks of coefficients over AHB-Lite and swaps them at a sample boundary, and a capture of 4,096 output and feedback samples serves training. The block is one flat ASAP7 design with 22 SRAM macros, closed at 1474.56 MHz with on-block ÷2 and ÷4 clocks.

![Routed layout](doc/layout_route.png)

**Status: release 1.0, signed off.** Release 1.0 is commit `dfd55c8` (tag `v1.0`). `make release` rebuilt it from an empty build folder and ran the whole sign-off command with its release bars on it (run 11, 42 minutes), which gave SIGNOFF PASS with 31 checks passed, nothing open, and frozen, antenna and levels not applicable. The figures below come from run 10, the whole sign-off run (`--record`) on the layout of commit `306da08`, whose inputs differ from the release commit's only in the recorded figures and the CI target. Run 11 rebuilt the same layout byte for byte and repeated them. The RTL is frozen with the outline below. The one change since the freeze (review row 20) is named in the design review.

| Target | Specification | Measured, run 10 | Source |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C, 5% OCV), functional | 0, with 20 ps uncertainty on clk_core | +30.8 ps | sign-off |
| Setup at TT and FF, functional | 0 | +124.0 and +153.8 ps | sign-off |
| Hold at SS, TT and FF, functional | 0, with 10 ps uncertainty | +28.6, +22.8 and +13.9 ps | sign-off |
| Hold at FF, scan shift | 0 | +13.9 ps | sign-off |
| Insertion delay, latest register at SS | 380 ps clk_core, 450 ps clk_div2 and clk_div4 | 241.7, 237.2 and 237.0 ps (151.1, 146.7 and 146.3 ps at FF) | `make clock-table` |
| Skew within a domain and across crossings | 60 ps at SS and FF | 30.9 ps by sign-off; 56.0 ps worst launch-capture pair with derates (clk_core, SS) by the project's clock table | sign-off, `make clock-table` |
| SLVT share | at most 25% | 9.0% of cells | `make check-vt` |
| Static IR drop | at most 3% per rail | 2.31% VDD, 2.12% VSS at TT; 2.82% and 2.56% at SS; 2.08% and 1.99% at FF | sign-off at TT, `make ir-corners` on the same layout at SS and FF |
| Power, sustained workload | none | 127.3 mW at SS, 134.8 mW at TT, 147.9 mW at FF (estimates) | sign-off at TT, `make ir-corners` at SS and FF |
| Latency | at most 11 samples, fixed | 8 samples in every run, spread 0 | sign-off bench |
| Throughput | 368.64 Msample/s | 368.73 Msample/s | sign-off bench |
| Outline, frozen | die area at most 46,733 um² | 263.844 x 177.120 um, 46,732 um² | sign-off goal |
| Size | about 81,000 cells | 47,363 cells after synthesis at `HIDDEN` = 6, the top of its range | sign-off |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.1% and 99.1%; 29 of 30 and 18 of 20 caught | sign-off |
| Routing and DRC | no violation | 0 router violations, 0 DRC violations in the judged rules | sign-off |

## Clock trees at SS and FF

From `make clock-table` on the layout of runs 10 and 11 (commits `306da08` and `dfd55c8`, `runs/clock-table.txt`). Insertion is from the clock pin to the latest register or macro clock pin, with derates. Skew is the worst pair of launch and capture registers that a timed path joins, with the 5% derates and the reconvergence pessimism taken back, in the direction that hold sees (capture later) and that setup sees (launch later). The limit is 60 ps everywhere.

| Clock or crossing | Insertion SS | Insertion FF | Skew SS, hold / setup | Skew FF, hold / setup |
|---|---|---|---|---|
| clk_core | 241.7 | 151.1 | 56.0 / 46.5 | 29.7 / 24.2 |
| clk_div2 | 237.2 | 146.7 | 8.2 / 8.2 | 7.0 / 7.0 |
| clk_div4 | 237.0 | 146.3 | 31.3 / 31.1 | 16.7 / 16.7 |
| hclk | 214.3 | 133.8 | 14.9 / 17.5 | 10.8 / 11.1 |
| clk_core to clk_div2 | | | 34.5 / 21.3 | 17.9 / 16.2 |
| clk_core to clk_div4 | | | 30.3 / 27.4 | 14.7 / 24.3 |
| clk_div2 to clk_core | | | 22.0 / 35.7 | 17.2 / 18.2 |
| clk_div4 to clk_core | | | 34.9 / 30.4 | 24.4 / 15.6 |
| clk_div4 to clk_div2 | | | 31.6 / 19.0 | 17.8 / 11.1 |
| clk_div2 to clk_div4 | | | no timed path | no timed path |

## Pictures

| Picture | What it shows |
|---|---|
| `doc/layout_route.png` | the routed layout (above) |
| `doc/layout_place.png` | the placed layout |
| `doc/clock_trees.png` | the clk_core, clk_div2 and clk_div4 trees over the floorplan |
| `doc/congestion.png` | global-route demand over the free tracks on the fullest layer |

The routing is tightest at the pin edge of the east corner's first capture macro (120% of what detailed routing can fill, by the global router), in the 2 um gap between the two rows of capture macros and at the mouths of the three coefficient channels. Detailed routing ends with 0 violations. `runs/009-release.rst` says what would relieve them.

## What is closed and what is open

Closed: the specification, interface, review record and integration notes, the reference model and its vectors, the RTL (frozen), the self-checking bench (10 runs), synthesis and the routed netlist proved equal to the RTL, the constraints of both modes, floorplan, pins, power grid, 16 scan chains with a shift simulation through every chain, clock trees, routing, a hold ECO stage on the routed database, GDS, the hand-off views held equal to each rebuild, the Liberty models checked against the flat routed timing at SS, TT and FF, the closure record by class (`runs/closure-record.txt`), 22 planted faults of the specification's rules and constraints, all caught (a 23rd, a Liberty model with one arc moved, was added after the release and caught in run 12), and the whole sign-off run with its release bars.

Open, estimated or left out, in the sign-off command's words where it gives them:

- **Power and IR drop are estimates.** "The power of fakeram_256x64, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything", and "activity comes from a run without cell delays, so glitch power is left out". The sign-off run takes power at TT. The macro power it reports (91.7 mW) appears to hold both the macros' Liberty power and the specification's macro powers; this was inferred from the figures and not checked.
- **The IR analysis assumes a bump grid.** The feed points are a 50 um checkerboard of bumps over the block (126 VDD and 108 VSS points, `signoff/dpd.power.toml`, from `make power-sources`). Real bump positions need the analysis again, and the chip's own grid shares the 3% limit with the block.
- **DRC is judged on a sample and on the rules that stock blocks keep.** "The deck ran on 98 of the die's 486 windows", and "67707 markers lie in 15 rules that stock blocks break too, and are not judged". `runs/drc-summary.txt` lists the markers by rule (V7.M8.AUX.2 22,716, V4.M5.AUX.2 10,242, V5.M6.AUX.2 8,840, V6.M7.AUX.2 8,752, M1.S.2 5,190, LIG.S.4-5 4,816, V2.M3.AUX.2 4,809, M4.S.5 1,739, M5.S.5 545 and six rules with 2 to 23) and the box of every window.
- **The SRAM macros are black boxes.** "Black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x64", in DRC and LVS. The chip's GDS merge must supply their layouts. "asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted." Timing "paths that touch fakeram7_64x256, fakeram_256x64 are estimates: the timing views are typical only".
- **Antennas are not checked.** "The kit has no antenna rules" (not applicable).
- **Crossings in scan shift are not searched.** "Mode scan_shift only shifts scan chains, and was not searched." The crossing check is "structure only: Gray coding, pulse widths and the data's stability are left to the bench".
- **The routed netlist's proof against the RTL is not complete.** "Not a full proof: 30 of 29598 compare points rest on 20000 random cycles", and it is "compared only with scan_en = 0". The project's own proof of the routed netlist runs with control_rule off, so glitches on clocks and resets are not checked.
- **Three mutants survive.** Mutant 2 raises the command acknowledge one clk_core cycle early. Port traces of all bench runs and a core reset swept across an activation show it only moving a response by one hclk cycle, which the interface leaves free, so no test can reject it without pinning the command path's latency. Mutants 105 and 114 change the enable of the scale sample register in layers 1 and 2. `make prove-scale` proves that the layer's result register sees the same scale in every cycle in which it is read, so they cannot reach the ports; the proof is seen to fail on a wrong shadow. The layer-3 twin (111) was judged equivalent by the sign-off command.
- **One RC corner.** "One set of RC rules serves the slow and the fast corner", so the TT, SS and FF SPEF files are one extraction.
- **Not applicable:** frozen (the configuration freezes nothing, since the release is not an ECO of a frozen database) and levels (no hardened sub-block).
- **Size.** The design has 47,363 cells after synthesis against the planned 81,000, because layers 2 and 3 take narrower operands and the multipliers keep carry-save sums. Nothing was added to reach the count.
- **Margins.** The clk_core launch-capture skew with derates reaches 56.0 ps at SS against 60 ps (review row 25). The forwarded clock's hold in scan shift at FF reads +7.7 ps by the project's closure record and +24.7 ps by sign-off.
- **Weak spots of the project's own checks.** The Liberty check uses the same timer for the models and for the flat reference, so it shows that the models were written faithfully, not that the timer is right, and it reads each table at one point. The closure record times with the router's timer, which reads a few ps differently from sign-off, and it skips the edge check on paths that end at the lockup latch. Bench run core_reset_activate bounds SWAP_SLOT only to a window of a few slots, so a B that is wrong by one or two slots would pass. Two planted faults are caught narrowly: a STATUS that shows an active bank in reset by one read that lands in a one-cycle window, and a command started on a raised acknowledge by 1 of the 40 release offsets of the bench (the unit bench catches it broadly).
- **Not run.** Chip-level timing with the block's Liberty models, a GDS merge with real macro layouts and a flat timing run of eight copies.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, pin list, release notes, pictures |
| `model/` | bit-accurate reference model and the generator of the bench's vectors |
| `rtl/` | SystemVerilog RTL, one module per file; `sim/` behavioural SRAM models |
| `tb/` | self-checking top-level testbench |
| `tests/` | model tests, unit benches, divider phase, four-state and scan shift simulations, the scale proof, planted faults (`tests/faults/`), vectors in `tests/cases/` |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | layout stages and the hold ECO (OpenROAD Tcl), and the project's own reports and checks of the layout and views |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configuration, the locked limits, the IR-drop feed points, the rebuilt views and the planted faults |
| `views/` | the hand-off LEF and Liberty models, and the manifest of the larger views |
| `runs/` | table of runs, a record of each run that decided something, the closure record, clock table, Liberty check, DRC summary and the recorded sign-off figures |

## Building and testing

You need the installed sign-off command `signoff`, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout, Verilator, SymbiYosys, Python 3.11 with pytest, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names.

The test command, which CI runs, is

    make ci

It runs the model's tests, checks the committed vectors against the model, the scale proof, the unit benches and the divider phase and four-state simulations, the sign-off bench with coverage and mutants, synthesis, the flow at full size through detailed routing, the hold ECO and GDS, the floorplan check, the early sign-off run on the placed design, the equivalence proofs of the synthesized and routed netlists, the scan shift simulation, the SLVT count, the hand-off views, the Liberty check against the committed models and the closure record.

Every result is rebuilt from the repository alone:

| Command | What it makes |
|---|---|
| `make synth layout` | netlist, routed database, GDS, DEF, SPEF, under `build/` |
| `make views` | LEF, Liberty at SS, TT, FF and scan shift at SS, netlist, SPEF, GDS, DEF, both modes' SDC and the manifest, in `build/layout/views/` |
| `make views-release` | copies the LEF, the models and the manifest into `views/` |
| `make check-liberty` | compares the models with the flat routed timing (`runs/liberty-check.txt`) |
| `make closure CLOSURE_EXCERPT=runs/closure-record.txt` | the closure record by class |
| `make clock-table` | insertion and skew at SS and FF (`runs/clock-table.txt`) |
| `make pictures`, `make pin-list` | the pictures in `doc/` and the pin list |
| `make ir-corners` | power and IR drop at SS and FF |
| `make signoff` | the whole sign-off run (about 30 minutes) |
| `make release` | from an empty build folder (`make distclean` first), everything above that the sign-off reads, then the sign-off with its release bars (about 45 minutes) |

Build products go to `build/`.
