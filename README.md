# Campobasso-DPD

Campobasso-DPD is the neural-network digital predistortion engine of a radio transmit ASIC, one block per transmit chain. It runs a causal three-layer convolutional network (kernel 3, six hidden channels, INT8 weights with a power-of-two scale per layer, ReLU6 between layers) on a 368.64 Msample/s complex stream. Software loads two banks of coefficients over AHB-Lite and swaps them at a sample boundary, and a capture of 4,096 output and feedback samples serves training. The block is one flat ASAP7 design with 22 SRAM macros, closed at 1474.56 MHz with on-block ÷2 and ÷4 clocks, and it carries 43 groups of spare cells for metal-only fixes.

![Routed layout](doc/layout_route.png)

**Status: release 1.1, signed off.** Release 1.1 is commit `7880d23`. `make release` rebuilt it from an empty build folder in a clean clone and ran the whole sign-off command with its release bars on it (run 17, 17 minutes): SIGNOFF PASS with 31 checks passed, nothing open, and frozen, antenna and levels not applicable. It rebuilt run 15's layout byte for byte and repeated its recorded figures. Release 1.1 packs the same frozen RTL into a smaller outline, 254.826 x 159.840 um (40,731 um², 12.8% less than release 1.0), with the core at 72.9% by the floorplan's own sum against the specification's 66%, and adds the spare cells. Run 15 is `make signoff SIGNOFF_ARGS=--record` from an empty build folder in a clean clone of commit `5bd238e`: SIGNOFF PASS with 30 checks passed, frozen, antenna and levels not applicable, and the record written. The figures below come from run 15; the closure record, clock table, pin list, spare list, pictures, IR corners and SLVT count were made from its build folder. Release 1.0 stays buildable from its commit (see Releases).

| Target | Specification | Release 1.1, run 15 | Release 1.0, run 10 | Source |
|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C, 5% OCV), functional | 0, with 20 ps uncertainty on clk_core | +33.7 ps | +30.8 ps | sign-off |
| Setup at TT and FF, functional | 0 | +107.1 and +137.6 ps | +124.0 and +153.8 ps | sign-off |
| Hold at SS, TT and FF, functional | 0, with 10 ps uncertainty | +35.3, +25.6 and +15.8 ps | +28.6, +22.8 and +13.9 ps | sign-off |
| Hold at FF, scan shift | 0 | +13.9 ps | +13.9 ps | sign-off |
| Insertion delay, latest register at SS | 380 ps clk_core, 450 ps clk_div2 and clk_div4 | 241.6, 237.5 and 232.8 ps (148.4, 139.4 and 143.6 ps at FF) | 241.7, 237.2 and 237.0 ps | `make clock-table` |
| Skew within a domain and across crossings | 60 ps at SS and FF | 41.0 ps by sign-off; 39.3 ps worst launch-capture pair with derates (clk_core to clk_div4, SS) by the clock table | 30.9 ps; 56.0 ps (clk_core, SS) | sign-off, `make clock-table` |
| SLVT share | at most 25% | 10.0% of cells | 9.0% | `make check-vt` |
| Static IR drop | at most 3% per rail | 2.52% VDD, 2.24% VSS at TT; 2.81% and 2.42% at SS; 2.58% and 2.35% at FF | 2.31/2.12%, 2.82/2.56%, 2.08/1.99% | sign-off at TT, `make ir-corners` at SS and FF |
| Power, sustained workload | none | 134.4 mW at TT by sign-off, 90.6 mW with the macros counted once; 126.9 (83.2) mW at SS, 147.3 (103.6) mW at FF (estimates) | 134.8 mW at TT by sign-off | sign-off at TT, `make ir-corners` at SS and FF |
| Latency | at most 11 samples, fixed | 8 samples in every run, spread 0 | 8, spread 0 | sign-off bench |
| Throughput | 368.64 Msample/s | 368.73 Msample/s | 368.73 Msample/s | sign-off bench |
| Die area | at most 46,733 um² (the 1.0 outline) | 254.826 x 159.840 um, 40,731 um² | 263.844 x 177.120 um, 46,732 um² | sign-off goal |
| Core by the floorplan's sum | 66% at the start | 72.9% (250.506 x 155.520 um) | 63.2% | `make check-floorplan` |
| Spare cells | none; release 1.1 aims at about 1% of the cell area | 43 groups, 559 cells, 72 um² (1.0% of the cells' area) | none | `make spare-list` |
| Size | about 81,000 cells | 47,363 cells after synthesis at `HIDDEN` = 6, the top of its range | 47,363 | sign-off |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.1% and 99.1%; 29 of 30 and 18 of 20 caught | the same | sign-off |
| Routing and DRC | no violation | 0 router violations, 0 DRC violations in the judged rules | the same | sign-off |

The power with the macros counted once is the sign-off figure less the macros' Liberty power (see Open). Setup at TT and FF and the SLVT share moved against 1.0 without a limit near. The closure record (`runs/closure-record.txt`) compares the worst of every class with 1.0 and says why each class that lost margin did (the forwarded clock's hold in scan shift, scan_in's functional setup, the worst risk path and the capacitance margin); it fails when such a reason is missing.

## Clock trees at SS and FF

From `make clock-table` on the layout of run 15 (`runs/clock-table.txt`). Insertion is from the clock pin to the latest register or macro clock pin, with derates. Skew is the worst pair of launch and capture registers that a timed path joins, with the 5% derates and the reconvergence pessimism taken back, in the direction that hold sees (capture later) and that setup sees (launch later). The limit is 60 ps everywhere.

| Clock or crossing | Insertion SS | Insertion FF | Skew SS, hold / setup | Skew FF, hold / setup |
|---|---|---|---|---|
| clk_core | 241.6 | 148.4 | 36.9 / 33.1 | 21.4 / 22.8 |
| clk_div2 | 237.5 | 139.4 | 6.4 / 6.4 | 4.1 / 4.1 |
| clk_div4 | 232.8 | 143.6 | 31.2 / 30.9 | 19.8 / 20.4 |
| hclk | 205.7 | 131.0 | 11.8 / 12.7 | 13.2 / 14.2 |
| clk_core to clk_div2 | | | 24.9 / 25.4 | 11.2 / 21.0 |
| clk_core to clk_div4 | | | 26.1 / 39.3 | 18.0 / 23.1 |
| clk_div2 to clk_core | | | 21.3 / 25.6 | 19.9 / 11.6 |
| clk_div4 to clk_core | | | 35.3 / 27.2 | 22.5 / 19.6 |
| clk_div4 to clk_div2 | | | 37.6 / 18.0 | 16.0 / 17.6 |
| clk_div2 to clk_div4 | | | 18.3 / 31.6 | 17.7 / 9.9 |

The pairs between clk_div2 and clk_div4 (five in all) are joined only through scan inputs. The clk_core skew at SS is still set by the coefficient macros, whose clock pins are reached before the registers that take their read data, but it fell from 56.0 ps to 36.9 ps with the new placement.

## Pictures

| Picture | What it shows |
|---|---|
| `doc/layout_route.png` | the routed layout (above) |
| `doc/layout_place.png` | the placed layout |
| `doc/clock_trees.png` | the clk_core, clk_div2 and clk_div4 trees over the floorplan |
| `doc/congestion.png` | global-route demand over the free tracks on the fullest layer |

The coefficient macros stand along the north edge in three pairs, each pair facing its pins into a 17 um channel; the logic fills a T between them and the two corners of capture macros in the south. The routing is tightest in the west and east coefficient channels beside the macros' pins (full M4 windows around (214, 139) um), along the south edge of the coefficient band where the read buses leave it, and in the 2 um gap between the rows of capture macros (M2 and M4 at 100% around y = 45.6 um), by the global router's demand on the routed layout. Detailed routing ends with 0 violations. `runs/010-outline-candidates.rst` gives the outline candidates and why this one was taken.

## Spare cells

Each of the 43 groups holds two NAND2, two NOR2, two inverters, two BUFx2, an AO22 (a 2-input multiplexer with one of the inverters, since the kit has none), an XOR2 and two SDFH scan flops, with every input, the flops' clocks included, tied low through the group's own TIELO cell and every output open. The groups sit among the registers of their region: 10 in layer 1, 11 in layer 2, 6 in layer 3, 2 each in the feature, activation and output stages, 4 in the control and AHB-Lite slave and 4 in the capture logic. Every cell is named `spare_*`. `make spare-list` checks the groups on the routed database and writes `doc/spares.rst`; the integration notes say how a metal-only fix uses them.

## What is closed and what is open

Closed: the specification, interface, review record and integration notes, the reference model and its vectors, the RTL (frozen), the self-checking bench (10 runs, locked with its vectors), synthesis and the routed netlist proved equal to the RTL, the constraints of both modes, floorplan at 72.9%, pins, power grid with its feed points for the new outline, the spare cells, 16 scan chains with a shift simulation through every chain, clock trees, routing, a hold ECO stage on the routed database, GDS, the hand-off views held equal to each rebuild, the Liberty models checked against the flat routed timing at SS, TT and FF, the closure record by class, the clock table, 23 planted faults of the specification's rules, constraints and views, all caught, and the whole sign-off run.

Open, estimated or left out, in the sign-off command's words where it gives them:

- **Power and IR drop are estimates, and count the macros twice.** "The power of fakeram_256x64, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything", and "activity comes from a run without cell delays, so glitch power is left out". The sign-off's macro power (91.7 mW at TT) is the macros' Liberty power (43.7 mW) plus the specification's macro powers (48.0 mW), which the locked limits give as the power section's macro powers and which the sign-off command adds to each macro, as its help says. The macros are therefore counted twice: with the specification's figure alone the block draws 90.6 mW at TT, not 134.4 mW, and the IR drop is pessimistic. The command does what it states, so this is not a 'tool:' item, and since no power limit fails there is nothing to list in the pending file (review row 31).
- **The IR analysis assumes a bump grid.** The feed points are a 50 um checkerboard of bumps over the block (105 VDD and 120 VSS points under 10 bumps each, `signoff/dpd.power.toml`, from `make power-sources`). Real bump positions need the analysis again, and the chip's own grid shares the 3% limit with the block. At SS the block leaves the chip 1.2 mV of VDD drop. A narrower block with 8 bumps a rail failed the limit at SS (run 14).
- **DRC is judged on a sample and on the rules that stock blocks keep.** "The deck ran on 84 of the die's 416 windows", and "67589 markers lie in 16 rules that stock blocks break too, and are not judged". `runs/drc-summary.txt` lists them by rule (V7.M8.AUX.2 20,426, V5.M6.AUX.2 10,566, V4.M5.AUX.2 9,528, V6.M7.AUX.2 7,763, M1.S.2 6,106, LIG.S.4-5 5,706, V2.M3.AUX.2 4,449, M4.S.5 2,065, M5.S.5 558, GATE.S.1 220 and six rules with 2 to 108) and the box of every window. GATE.S.1 was not among 1.0's rules; where its markers lie was not traced.
- **The SRAM macros are black boxes.** "Black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x64", in DRC and LVS. The chip's GDS merge must supply their layouts. "asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted." Timing "paths that touch fakeram7_64x256, fakeram_256x64 are estimates: the timing views are typical only".
- **Antennas are not checked.** "The kit has no antenna rules" (not applicable).
- **Crossings in scan shift are not searched.** "Mode scan_shift only shifts scan chains, and was not searched." The crossing check is "structure only: Gray coding, pulse widths and the data's stability are left to the bench".
- **The routed netlist's proof against the RTL is not complete.** "Not a full proof: 30 of 29598 compare points rest on 20000 random cycles", and it is "compared only with scan_en = 0". The project's own proof of the routed netlist runs with control_rule off, so glitches on clocks and resets are not checked. The spare cells drive nothing, so the proofs do not reach them.
- **Three mutants survive.** Mutant 2 raises the command acknowledge one clk_core cycle early. Port traces of all bench runs and a core reset swept across an activation show it only moving a response by one hclk cycle, which the interface leaves free, so no test can reject it without pinning the command path's latency. Mutants 105 and 114 change the enable of the scale sample register in layers 1 and 2. `make prove-scale` proves that the layer's result register sees the same scale in every cycle in which it is read, so they cannot reach the ports; the proof is seen to fail on a wrong shadow. The layer-3 twin (111) was judged equivalent by the sign-off command.
- **One RC corner.** "One set of RC rules serves the slow and the fast corner", so the TT, SS and FF SPEF files are one extraction.
- **Not applicable:** frozen (the configuration freezes nothing, since the release is not an ECO of a frozen database) and levels (no hardened sub-block).
- **Size.** The design has 47,363 cells after synthesis against the planned 81,000, because layers 2 and 3 take narrower operands and the multipliers keep carry-save sums. Nothing was added to reach the count. Any RTL edit may move the count by up to 3% and the worst path with it, since synthesis responds to gate order (review row 30).
- **Margins.** The forwarded clock's scan-shift hold at FF reads +7.4 ps in the closure record, counted from the mean clock arrival as the integration notes give the port budgets, and +18.8 ps by sign-off, which counts from the reference register's early edge (review row 29). Its delay chain has one cell in this layout, and the routed port edge lies 8.2 ps (SS) and 9.0 ps (FF) after the late register mean, below the 10 ps that the clock-tree stage aims for by estimated wires. A neighbour clocked from `clk_div4_out` has about 19 ps of hold margin on `tx_out_*` at FF for its wires, insertion and flop hold (review row 35). The static IR drop at SS is 2.81% on VDD against 3%.
- **Weak spots of the project's own checks.** The Liberty check uses the same timer for the models and for the flat reference, so it shows that the models were written faithfully, not that the timer is right, and it reads each table at one point. The closure record times with the router's timer, which reads a few ps differently from sign-off, and it skips the edge check on paths that end at the lockup latch. The spare check reads the routed database with the router's timer, which judges the clock pins. Bench run core_reset_activate bounds SWAP_SLOT only to a window of a few slots, so a B that is wrong by one or two slots would pass. Two planted faults are caught narrowly: a STATUS that shows an active bank in reset by one read that lands in a one-cycle window, and a command started on a raised acknowledge by 1 of the 40 release offsets of the bench (the unit bench catches it broadly).
- **Not run.** Chip-level timing with the block's Liberty models, a GDS merge with real macro layouts, a flat timing run of eight copies, and a metal-only fix that uses the spare cells.

## Releases

| Release | Commit | Outline | How to rebuild |
|---|---|---|---|
| 1.1 | `7880d23` (run 17) | 254.826 x 159.840 um | `git checkout 7880d23`, then `make distclean && make release` |
| 1.0 | `dfd55c8` (run 11; the repository holds no tags) | 263.844 x 177.120 um | `git checkout dfd55c8`, then `make distclean && make release` |

Release 1.0's figures are the run 10 column above; its README and release notes at `dfd55c8` give the rest. The *Campobasso-DPD release notes* list what changed in 1.1 and why.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, pin list, spare cell list, release notes, pictures |
| `model/` | bit-accurate reference model and the generator of the bench's vectors |
| `rtl/` | SystemVerilog RTL, one module per file; `sim/` behavioural SRAM models |
| `tb/` | self-checking top-level testbench, and the pending list of sign-off items (empty) |
| `tests/` | model tests, unit benches, divider phase, four-state and scan shift simulations, the scale proof, planted faults (`tests/faults/`), vectors in `tests/cases/` |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | layout stages and the hold ECO (OpenROAD Tcl), and the project's own reports and checks of the layout, spare cells and views |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configuration, the locked limits, the IR-drop feed points, the rebuilt views and the planted faults |
| `views/` | the hand-off LEF and Liberty models, and the manifest of the larger views |
| `runs/` | table of runs, a record of each run that decided something, the closure record, clock table, Liberty check, DRC summary and the recorded sign-off figures |

## Building and testing

You need the installed sign-off command `signoff`, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout, Verilator, SymbiYosys, Python 3.11 with pytest, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names.

The test command, which CI runs, is

    make ci

It runs the model's tests, checks the committed vectors against the model, the scale proof, the unit benches and the divider phase and four-state simulations, the sign-off bench with coverage and mutants, synthesis, the flow at full size through detailed routing, the hold ECO and GDS, the floorplan check, the spare cell check, the early sign-off run on the placed design, the equivalence proofs of the synthesized and routed netlists, the scan shift simulation, the SLVT count, the hand-off views, the Liberty check against the committed models and the closure record.

Every result is rebuilt from the repository alone, and each command below builds what it reads from an empty build folder:

| Command | What it makes |
|---|---|
| `make synth layout` | netlist, routed database, GDS, DEF, SPEF, under `build/` |
| `make check-floorplan` | the floorplan check: fails when the floorplan's sum is under 66% of the core or the die leaves 1.4 to 1.6:1 |
| `make spare-list` | checks the spare groups on the routed database and writes `doc/spares.rst` |
| `make views` | LEF, Liberty at SS, TT, FF and scan shift at SS, netlist, SPEF, GDS, DEF, both modes' SDC and the manifest, in `build/layout/views/` |
| `make views-release` | copies the LEF, the models and the manifest into `views/` |
| `make check-liberty` | compares the models with the flat routed timing (`runs/liberty-check.txt`) |
| `make closure CLOSURE_EXCERPT=runs/closure-record.txt` | the closure record by class |
| `make clock-table` | insertion and skew at SS and FF (`runs/clock-table.txt`) |
| `make pictures`, `make pin-list` | the pictures in `doc/` and the pin list |
| `make power-sources` | the IR-drop feed points of the routed grid (`signoff/dpd.power.toml`) |
| `make ir-corners` | power and IR drop at SS and FF |
| `make signoff` | the whole sign-off run (about 15 minutes after the layout) |
| `make release` | from an empty build folder (`make distclean` first), everything above that the sign-off reads, then the sign-off with its release bars |

Build products go to `build/`.
