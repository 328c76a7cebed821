Campobasso-DPD release notes
============================

Release 3.5
-----------

Release 3.5 brings the grade's scan_clk skew in scan shift within the specification's 60 ps and signs off all four levels. The grade ``dpd_491`` has a new layout from its ECO stage on and new views in ``views/3.5/dpd_491/``. Revision B, ``dpd_h3`` and ``dpd_m10`` keep release 3.4's layouts and views in ``views/3.4/<level>/``. The RTL, the constraints, the floorplans, the abstracts and every limit are release 3.4's. Release 3.5 is commit 24640b0, and its figures come from run 63, ``make signoff SIGNOFF_ARGS=--record`` on each level, which gave SIGNOFF PASS with 30 checks passed on every level. ``make release`` on a clean clone of that commit rebuilt the four routed databases byte for byte and the clock tables unchanged, and its sign-offs with the release bars gave SIGNOFF PASS on revision B and ``dpd_h3``; the grade's and ``dpd_m10``'s had passed 25 checks each, with none failed, when this was written (run 64). CI passed on a clean clone of it in 3,231 s (run 65).

What changed and why
~~~~~~~~~~~~~~~~~~~~

- **The grade's threshold recovery keeps the clock muxes.** The grade's ECO stage returns SLVT cells to LVT where setup allows, after the hclk delay choice and the hold rounds. It kept the clock tree's buffers but swapped the hclk mux and the forwarded clock's output buffer to LVT, which delayed the hclk tree by about 7 ps at SS against the core tree that the delay choice had balanced it with. Chain 7's lockup latch pair then read 62.9 ps in scan shift at SS where the choice had estimated 56.5 ps. Every cell that drives a clock now keeps its threshold, and the pair reads 56.3 ps. The worst pair of scan shift at SS is 56.4 ps, from a coefficient read register into a line buffer word, and 41.3 ps at FF.
- **Sign-off record.** ``runs/signoff.csv`` holds the four levels' figures of run 63 in place of release 3.3's, so the sign-offs with the release bars compare against the current layouts.

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures come from run 63, the record sign-off of each level. The clock figures are in ``runs/clock-table-3.4.txt``, ``runs/clock-table-3.4-dpd_h3.txt``, ``runs/clock-table-3.5-dpd_491.txt`` and ``runs/clock-table-3.4-dpd_m10.txt``, and the SLVT shares come from ``make check-vt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B
     - ``dpd_h3``
     - ``dpd_491``
     - ``dpd_m10``
   * - setup at SS / TT / FF, functional (ps)
     - +37.2 / +131.4 / +186.0
     - +36.4 / +115.3 / +141.7
     - +15.5 / +81.8 / +108.7
     - +35.4 / +118.4 / +142.0
   * - hold at SS / TT / FF, functional (ps)
     - +28.2 / +17.1 / +9.7
     - +36.6 / +22.8 / +13.6
     - +36.3 / +22.9 / +12.6
     - +29.3 / +22.7 / +13.7
   * - hold at FF, scan shift (ps)
     - +9.7
     - +13.2
     - +12.6
     - +13.7
   * - worst skew pair at SS, functional / scan shift (ps, limit 60)
     - 54.5 / 57.8
     - 40.7 / 49.8
     - 50.1 / 56.4
     - 41.3 / 46.6
   * - clk_core insertion at SS, derated latest (ps, limit 380)
     - 267.2
     - 268.6
     - 288.9
     - 250.0
   * - cells after synthesis
     - 47,735
     - 26,350
     - 53,685
     - 49,807
   * - SLVT share of cells (limit 25%)
     - 10.4%
     - 11.7%
     - 5.5%
     - 10.7%
   * - power at TT (mW)
     - 104.4
     - 85.7
     - 138.9
     - 102.7
   * - static IR drop at TT, VDD / VSS
     - 2.24% / 1.96%
     - 1.91% / 1.96%
     - 1.52% / 1.42%
     - 2.18% / 1.75%
   * - lines / branches; mutants all / control (%)
     - 99.2 / 99.2; 96.7 / 80.0
     - 99.2 / 99.2; 86.7 / 80.0
     - 99.2 / 99.2; 93.3 / 80.0
     - 99.0 / 98.1; 96.7 / 85.0
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS

Known limitations
~~~~~~~~~~~~~~~~~

Release 3.4's limitations hold, except the grade's scan shift skew and the missing sign-off. In short:

- **Margins.** The grade's worst scan shift pair is 3.6 ps within the limit at SS, and revision B's is 2.2 ps within it. Revision B's hold at FF is +9.7 ps, on the synchronizer stages that the hold ECO leaves alone. A change that moves either level's trees must be judged again by ``make clock-table``.
- **The domain reset registers sample the asynchronous request**, and **hresetn withdraws a capture read request**, as release 3.4 describes.
- **Mutants.** The survivors are those of release 3.4, listed in the run record of run 63. ``make sim-rtl-faults`` shows the project's benches catching the four in release 3.4's lines.
- **Not run.** Chip-level timing with the release 3.4 and 3.5 models, and ``make ir-corners`` (power and IR drop at SS and FF) on the release 3.4 and 3.5 layouts.

Release 3.4
-----------

Release 3.4 mends six defects in the reset and handshake paths of the RTL that the four levels share, and writes the grade's functional hand-off constraints from its own clocks. Every level has a new layout from synthesis on and new views in ``views/3.4/<level>/``, with two changes to the flow: spare groups kept clear of the macros, and the grade's hclk delay chosen on the routed trees. The interface, registers and timing of normal operation are unchanged, and so are the architecture, the floorplans, the abstracts and every limit. Release 3.4 is commit ddb8433. ``make release`` on a clean clone built revision B and ``dpd_h3`` byte for byte as CI did and stopped at the grade's scan shift skew (run 58). The same commands then built the grade and ``dpd_m10`` in that build folder, and the four sign-offs with the release bars ran on it (run 60).

What changed and why
~~~~~~~~~~~~~~~~~~~~

- **Write line and core reset.** The core acknowledged a write line on the edge that issued it, two edges before the macro wrote, so a core reset between the two could end the command with OKAY and the word unwritten. The acknowledge now comes on the edge on which the macro writes, and the SRAM hold is ``rst_core`` itself, so the write and the OKAY happen on the same edge or neither does.
- **Commands and hresetn.** ``hresetn`` withdrew the command request, the core's acknowledge of a withdrawn request lasted one clk_core cycle, and SWAP_SLOT and LINE loaded only in the bus state that ``hresetn`` resets. An activation cut by ``hresetn`` could therefore be carried out with SWAP_SLOT still holding the boundary before it. The request is now a four-phase handshake that ``hresetn`` does not cut, and SWAP_SLOT and LINE load on the acknowledge's first synchronized edge in any bus state. The scan reset and a core reset with no bus transfer waiting still clear the request.
- **CAPTURE_ARMED with CAPTURE_RUNNING.** STATUS could read both for one hclk cycle at a start by TRIGGER. ARMED is now masked by the synchronized running bit.
- **Arm after a short core reset.** A core reset shorter than the hclk side's view of it left the arm request high, and the capture armed from it after the reset, so the kept TRIGGER started a record with no new ARM. An arm request that is high on the last clk_div4 edge of a reset is now blocked until it is seen low, and the hclk side clears a blocked request. The capture also does not start while the SRAM hold is on.
- **Output after a short core reset.** A pulse of ``rst_core_n`` between two clk_core edges made the divider counter load before the first clk_div4 edge after the fall, and the output register took a valid sample from the lengthened slot with wrong data. The output stage now drops the sample of a slot that the load lengthened.
- **SRAM hold.** The asynchronous fall of ``rst_core_n`` reached every SRAM clock-gate enable and chip enable through logic, so a fall inside a gate latch's window could give a macro a runt clock. ``sram_hold`` is now ``rst_core`` or a flop that ``scan_mode`` sets, which covers the first edge after scan exit, and the grade's capture hold copies are set by ``scan_mode``. ``make check-reset-paths`` walks the synthesized and routed netlists from ``rst_core_n`` and fails on any path without a flop to a clock-gate enable or a macro pin. On release 3.3's RTL it listed 188 such pins on revision B and on the grade. A write whose macro edge is the first clk_core edge after ``rst_core_n`` falls is now carried out, and the *Campobasso-DPD interface* says so.
- **The grade's hclk tree delay is chosen on the routed layout.** On the grade's new layout, scan_clk's worst pair in scan shift at SS was 94.9 ps, from the lockup latch of chain 7 on the hclk tree into layer 1's weight_select[7], and 64.8 ps over the other pairs (run 58). The ECO stage's hclk delay choice (``flow/scan_balance.tcl``), which release 3.3 gave ``dpd_h3`` and ``dpd_m10``, now also runs on the grade. It kept HB1xp67 (RVT) as the chain's last cell, for 56.4 ps at SS on the routed trees. The eco stage records the setting, so a change of it reruns the stage.
- **The grade's functional hand-off constraints** were written from revision B's constraints, with clk_core at 678.168 ps. Each level's functional view now comes from its own constraints, and ``make views`` checks every clock period of both written views against them. Release 3.0's ``dpd_491_func.sdc`` was wrong in this way.
- **Documents.** The *Campobasso-DPD interface* and the *Campobasso-DPD specification* give the TRIGGER start window from the first data cycle of the CAPTURE write (3 to 5 slots), the release on the second phase-0 edge after the counter load, hclk at most 400 MHz, BUSY's tail, the registers that a reset keeps, the first address phase after scan exit, the least low time of ``rst_core_n``, and the outcomes of the mended paths.
- **Tests.** ``tests/reset_races_tb.sv`` (``make sim-reset-races``) drives the five simulated races on each level and fails every case on release 3.3's RTL. The control unit bench checks SWAP_SLOT after an activation that a core reset cuts and HRDATA through an ERROR. ``make sim-rtl-faults`` plants the four mutants that the locked testbench leaves alive in the mended lines and requires the project's benches to catch each. The locked testbench passes unchanged on the mended RTL, with no test changed.

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures come from the run that each column names: run 60, ``signoff run signoff/LEVEL.toml --release`` on the layout of release 3.4 built from an empty build folder in a clean clone (runs 58 and 60), or for revision B run 56, the record run of the same layout. The grade's and ``dpd_m10``'s sign-offs of run 60 had not finished when this was written. The clock figures are in ``runs/clock-table-3.4*.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B, run 56
     - ``dpd_h3``, run 60
     - ``dpd_491``, not finished
     - ``dpd_m10``, not finished
   * - setup at SS / TT / FF, functional (ps)
     - +37.2 / +131.4 / +186.0
     - +36.4 / +115.3 / +141.7
     - n/a / n/a / n/a
     - n/a / n/a / n/a
   * - hold at SS / TT / FF, functional (ps)
     - +28.2 / +17.1 / +9.7
     - +36.6 / +22.8 / +13.6
     - n/a / n/a / n/a
     - n/a / n/a / n/a
   * - hold at FF, scan shift (ps)
     - +9.7
     - +13.2
     - n/a
     - n/a
   * - cells after synthesis
     - 47,735
     - 26,350
     - n/a
     - n/a
   * - power at TT (mW)
     - 104.4
     - 85.7
     - n/a
     - n/a
   * - static IR drop at TT, VDD / VSS
     - 2.24% / 1.96%
     - 1.91% / 1.96%
     - n/a
     - n/a
   * - lines / branches; mutants all / control (%)
     - 99.2 / 99.2; 96.7 / 80.0
     - 99.2 / 99.2; 86.7 / 80.0
     - n/a / n/a; n/a / n/a
     - n/a / n/a; n/a / n/a
   * - verdict with the release bars
     - FAIL
     - FAIL
     - not finished
     - not finished

Known limitations
~~~~~~~~~~~~~~~~~

- **The grade's scan_clk skew in scan shift** is 62.9 ps at SS on one pair, from chain 7's lockup latch on the hclk tree into layer 1's weight_select[7], against the specification's 60 ps (run 59). The hclk root delay that the ECO stage chooses cannot bring that pair and the pairs from the core tree into the hclk tree within the limit together, and the choosing step's estimate of the pair is 6.4 ps lower than the clock table's, which was not traced. ``make clock-table LEVEL=dpd_491`` fails on it, so ``make release`` stops at the grade, and run 60 went on by hand. Functional timing and every other pair of every level are within their limits.
- **The domain reset registers sample the asynchronous request.** ``rst_core``, the divided resets and the grade's capture hold copies take the next-reset term on a clock edge while the raw reset can change it at any time, as in every earlier release. A fall of ``rst_core_n`` inside a flop's window can leave it metastable for part of a cycle. The write line rule rests on one flop, ``rst_core``, which both the command machine and the SRAM hold read. On the grade the capture macros take their hold from copies, so at that one edge a capture write may or may not be blocked. No failure rate was computed.
- **Capture reads and hresetn.** ``hresetn`` still withdraws a capture read request, since a read changes nothing, and the read's acknowledge can then be too short for the hclk side to see.
- **Not signed off.** The record sign-offs of release 3.4 failed on the unlisted arm block crossing (run 56), so ``runs/signoff.csv`` keeps release 3.3's figures, and the sign-offs with the release bars (run 60) then fail the record check, which holds each figure to the recorded one. Every other check passed where run 60 finished. A record run of each level and a new release run are the next step.
- **Mutants.** The sign-off's mutant run, which uses the locked testbench only, leaves alive mutants in release 3.4's lines (``swap_load`` inverted and the arm block's clear stuck on every level, and two in the command request and read data load on ``dpd_h3``). ``make sim-rtl-faults`` shows each caught by a project bench. The other survivors are those of release 3.3.
- **The integration notes** keep the figures of the releases that they name. Chip-level timing with release 3.4's models was not run.
- **BUSY after power-up and scan exit.** The command request, which ``hresetn`` no longer clears, takes a value at power-up only once the core reset has reached the hclk side, so hold ``rst_core_n`` low at power-up as the integration notes' power-up sequence does.

Release 3.3
-----------

Release 3.3 measures scan_clk's skew in scan shift against the specification's 60 ps skew limit on all four levels, and closes it. It changes no architecture, no RTL and no limit. Revision B (release 2.0) and ``dpd_491`` (release 3.0) are unchanged. ``dpd_h3`` and ``dpd_m10`` have new layouts from the ECO stage on, because the pairs between their core and hclk trees were over the limit at SS in scan shift. Their figures come from runs 49 and 50, ``signoff run signoff/dpd_h3.toml --record`` on commit 0d698be and ``signoff run signoff/dpd_m10.toml --record`` on commit f1d2f57, which gave SIGNOFF PASS with 30 checks passed each. Release 3.3 is commit d10da17, which adds records, documents, a script's header comment and a pinned core count for the sign-off runs to the commits that runs 49 and 50 signed off. ``make release`` on a clean clone of it, from an empty build folder, gave SIGNOFF PASS with the release bars on all four levels, 31 checks passed each, in 89 minutes (run 52). It rebuilt revision B's (81533e56…) and ``dpd_491``'s (26d3a7d9…) routed databases byte for byte as release 3.2's, and ``dpd_h3``'s (9021c0e7…) and ``dpd_m10``'s (834bc128…) as run 48's. CI passed on a clean clone of commit 47bc415 in 1,543 s (25.7 minutes, run 51) and of commit d10da17 in 1,293 s (21.6 minutes, run 53).

What changed and why
~~~~~~~~~~~~~~~~~~~~

- **scan_clk's skew is measured.** ``make clock-table`` times scan shift too, at SS and FF, and writes both modes into one table per level (``runs/clock-table-3.3*.txt``). It gives scan_clk's insertion (earliest, mean and latest) to every clocked register and lockup latch, and the skew with derates and plain over four groups of pairs: chain neighbours through SI, flop to lockup latch (at the latch's rising, closing edge), lockup latch to flop (from the latch's falling, opening edge, less half the period), and every other pair that the shift constraints time, through D or SE. The limit holds on each group. The specification now states this under Scan shift. The spread from the earliest to the latest pin is reported and not judged, since no timed path joins those pins. ``make check-clock-table-fault`` puts three delay cells ahead of one chain flop's clock on a copy of the routed layout, and the table must fail at both corners on that flop's chain pair (run 47).
- **Two levels were over the limit** on release 3.2's layouts (run 46): ``dpd_h3`` at 60.7 ps at SS, from its lockup latch on the hclk tree, launching on its falling edge, into a core flop, and ``dpd_m10`` at 66.6 ps at SS, from a coefficient read register at the late end of the core tree into a line-buffer word at the early end of the hclk tree. Revision B reached 52.5 ps and ``dpd_491`` 59.7 ps.
- **The hclk tree's delay is chosen again on the routed layout.** The clock tree stage delays the hclk tree by whole HB4xp67 cells until the mean arrivals of clk_core and hclk meet, in the functional constraints and on placement estimates. Pairs between the two trees in scan shift join registers at the ends of both trees, and the delay that would serve them best moved by up to 13 ps between the placement estimates and the routed trees, more than the 8 to 9 ps that the limit leaves above the 51 ps that each level could reach. On ``dpd_h3`` and ``dpd_m10`` the ECO stage (``flow/scan_balance.tcl``) now tries the hclk root's delay cell as HB1xp67 to HB4xp67 in each threshold flavour on the extracted wires, keeps the one with the least worst skew over the pairs between the trees at SS and FF, and reroutes it before the hold rounds. It chose HB3xp67 (SLVT) on ``dpd_h3`` and HB4xp67 (LVT) on ``dpd_m10``, which gives 53.7 and 55.4 ps at SS. In the functional mode only hclk moved, 12.6 ps earlier on ``dpd_h3`` and 14.2 ps later on ``dpd_m10``, and the clock table's other figures are line for line those of the earlier releases. Revision B and ``dpd_491`` do not run the step, since their layouts are within the limit, and stay byte for byte.
- **Views.** ``dpd_h3``'s and ``dpd_m10``'s views of release 3.3 are in ``views/3.3/dpd_h3`` and ``views/3.3/dpd_m10``, a folder each, since both manifests are named ``MANIFEST.txt``. Their abstracts are those of releases 2.1 and 3.2 byte for byte.
- **make signoff** starts the sign-off without make's flags. With ``make LEVEL=dpd_m10 signoff``, a planted fault's own ``make sim-units`` took ``LEVEL=dpd_m10`` from them, the unit benches lacked revision B's 256x64 wrapper, and the fault could not run (run 50's first attempt).
- **make release** compares each level's routed database with release 3.2's and prints the four clock tables.
- **Sign-off runs take a pinned core count**, ``SIGNOFF_THREADS``: 8, and in CI 3 for each of the four levels that run side by side. CI of commit 99517bf failed when the sign-off's mutant run on ``dpd_m10`` could not start one bench script ("Text file busy"), while four sign-off runs each took every core beside three levels' layout (run 53).

Targets and results
~~~~~~~~~~~~~~~~~~~

Every target of the specification holds on all four levels in both modes at SS, TT and FF. scan_clk's worst skew with derates in scan shift:

.. list-table::
   :header-rows: 1

   * - SS / FF (ps)
     - Revision B (run 46)
     - ``dpd_h3`` (run 48)
     - ``dpd_491`` (run 46)
     - ``dpd_m10`` (run 48)
   * - chain neighbours
     - 41.5 / 29.3
     - 52.0 / 37.3
     - 40.6 / 33.2
     - 49.4 / 36.7
   * - flop to lockup latch
     - 7.4 / 4.6
     - 10.4 / 6.2
     - 6.3 / 4.0
     - 18.3 / 10.2
   * - lockup latch to flop
     - 52.5 / 25.9
     - 42.8 / 22.9
     - 41.5 / 33.1
     - 55.4 / 23.3
   * - other pairs
     - 52.4 / 36.6
     - 53.7 / 37.5
     - 59.7 / 41.0
     - 54.7 / 42.6
   * - scan_clk insertion at SS, earliest / mean of late / latest
     - 233.9 / 285.3 / 296.3
     - 204.0 / 251.8 / 276.1
     - 228.9 / 282.9 / 295.9
     - 228.8 / 274.9 / 293.6
   * - spread at SS, derated (not judged)
     - 62.4
     - 72.1
     - 67.0
     - 64.9

The figures of the two rebuilt levels against their earlier releases:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dpd_h3``, release 2.1 (run 28)
     - ``dpd_h3``, run 49
     - ``dpd_m10``, release 3.2 (run 42)
     - ``dpd_m10``, run 50
   * - setup at SS / TT / FF, functional
     - +36.9 / +94.2 / +124.3 ps
     - +36.9 / +93.9 / +124.3 ps
     - +30.8 / +92.0 / +125.4 ps
     - +30.8 / +92.0 / +125.4 ps
   * - hold at SS / TT / FF, functional
     - +37.8 / +22.9 / +16.6 ps
     - +37.8 / +22.9 / +16.6 ps
     - +20.6 / +20.2 / +16.1 ps
     - +20.6 / +20.2 / +16.1 ps
   * - hold at FF, scan shift
     - +16.6 ps
     - +16.6 ps
     - +16.4 ps
     - +16.4 ps
   * - hclk mean arrival at its port registers, SS
     - 216.5 ps
     - 204.7 ps
     - 223.7 ps
     - 236.9 ps
   * - scan_clk's worst skew pair in scan shift, SS / FF
     - 60.7 / 37.5 ps
     - 53.7 / 37.5 ps
     - 66.6 / 47.0 ps
     - 55.4 / 42.6 ps
   * - insertion at SS, clk_core / clk_div2 / clk_div4; worst functional skew pair
     - 237.5 / 232.6 / 255.3 ps; 45.1 ps
     - the same
     - 271.0 / 255.0 / 265.4 ps; 52.4 ps
     - the same
   * - power at TT / SS / FF, workload run
     - 85.7 / 82.4 / 92.1 mW
     - 85.7 / 82.4 / 92.1 mW
     - 102.3 / 95.3 / 114.7 mW
     - 102.3 / 95.3 / 114.7 mW
   * - IR drop VDD and VSS at TT
     - 1.91% and 1.97%
     - 1.91% and 1.97%
     - 2.15% and 1.78%
     - 2.15% and 1.78%
   * - SLVT share of cells
     - 13.6%
     - 13.6%
     - 10.0%
     - 10.0%

The synthesized netlists, the testbench results, coverage and mutants are those of the earlier releases. The views of both levels pass the Liberty check (``runs/liberty-check-3.3-dpd_h3.txt``, ``runs/liberty-check-3.3-dpd_m10.txt``), and their closure records (``runs/closure-record-3.3-*.txt``) moved by a few tenths of a ps at most; ``dpd_m10``'s ``clk_div4_out`` hold in scan shift at FF is +13.5 ps there against +13.7 ps.

Surviving mutants
~~~~~~~~~~~~~~~~~

The RTL is unchanged. Run 50 left ``dpd_m10``'s survivors of run 42 (5, 105 and 111), whose causes and tests are given under release 3.1. Run 49 left six on ``dpd_h3`` (4, 26, 28, 102, 105 and 109; 90.0% and 85.0% caught, as in run 28). The draw follows the RTL's lines, so these numbers are not release 2.1's; mutant 28 is traced under release 3.1, and the list was not compared mutant by mutant with release 3.2's run, which no record itemizes.

Known limitations
~~~~~~~~~~~~~~~~~

Release 3.2's limitations hold, except scan_clk's spread, which is now reported beside the skew of the pairs that scan shift times. These are new:

- **dpd_491 at the limit.** Its other pairs reach 59.7 ps at SS in scan shift, 0.3 ps within the limit, across the core and hclk trees. It was not rebalanced, since it passes and its layout is release 3.0's.
- **The balance is per level.** Only ``dpd_h3`` and ``dpd_m10`` run the hclk delay choice, so a change that moves revision B's or ``dpd_491``'s trees must be judged again by the scan shift table.
- **The choice is on one cell.** The ECO tries twelve masters for the last cell of the hclk root's chain and adds none. If no master brings a level within the limit, the table fails and the layout needs another cause found.
- **dpd_h3's spread grew** from 64.8 to 72.1 ps at SS (derated), since the hclk tree now ends earlier. The spread is not a limit.
- **The sign-off's mutant run can fail to start a bench.** Once, in CI on a loaded machine, it found its own bench script still open for writing ("Text file busy") and failed the mutants check without running a bench (run 53). The fault is in the sign-off command; the pinned core count makes it less likely and does not rule it out. It is not on the pending list, since no check of the design fails on it; a repeat shows as a failed CI run.
- **Not run.** Chip-level timing with ``dpd_h3``'s and ``dpd_m10``'s views of release 3.3, whose hclk arrivals moved by 12.6 and 14.2 ps.
- **CI is slower.** It took 25.7 minutes alone in run 51 and 21.6 minutes in run 53, with pinned sign-off cores, against 17.5 in release 3.2, since ``dpd_h3`` and ``dpd_m10`` now run the delay choice and a further incremental detailed route in their ECO stage; ``dpd_491`` was the last level, at 24 and 20 minutes.

Release 3.2
-----------

Release 3.2 is a hand-off clean-up of release 3.1. It changes no architecture, no RTL and no limit. The ten-macro derivative ``dpd_m10`` has a new layout from the clock tree stage on, because its scan_clk root is now kept out of timing repair, and revision B (release 2.0), ``dpd_h3`` (release 2.1) and ``dpd_491`` (release 3.0) are unchanged. The derivative's figures come from run 42, ``signoff run signoff/dpd_m10.toml --record`` on commit 705bca6, which gave SIGNOFF PASS with 30 checks passed. Release 3.2 is commit 91de591. ``make release`` on it, from an empty build folder in a clean clone (run 45), built all four levels in 67 minutes and gave SIGNOFF PASS for ``dpd``, ``dpd_h3``, ``dpd_491`` and ``dpd_m10``, each with the release bars and nothing open (30 checks passed each; the lock check found no lock beside the clone and did not apply, and the main checkout compared it equal). It rebuilt the routed databases of revision B (MD5 81533e56861ba7cdd060b326566019ff), ``dpd_h3`` (d72ef6e222f688c262e0d621c273feca) and ``dpd_491`` (26d3a7d9d06a6f516506587f82360e12) byte for byte as their releases', and printed that ``dpd_m10``'s (5753508810c12af278430be55815e0a3) differs from release 3.1's (103bee3262e87991fb6c4555039995fa), as it must. CI took 17.5 minutes alone on the machine (run 44, ``.ci/run`` with an empty HOME on a clean clone of the same commit).

What changed and why
~~~~~~~~~~~~~~~~~~~~

- **scan_clk's root on dpd_m10.** In release 3.1 the scan_clk port drove a BUFx2 and two INVx1 in series ahead of the two clock muxes, and scan_clk reached its registers about 110 ps later than on revision B. The clock tree stage's setup repair had put them there (run 41). The tree builder moves the clock muxes about 90 um into the core, and in functional mode, the only mode that the stage reads, scan_clk is no clock, so repair took its root for an untimed data net. No slew, capacitance or fanout limit was broken, on either level, and its sizing for area chose the inverters on ``dpd_m10`` and a BUFx4 on revision B. The flow now holds the nets from the clock ports to the clock mux inputs as don't-touch during the repairs of the clock tree and routing stages (``flow/clock_roots.tcl``), and clears the flag before it writes the database. The root is now one BUFx8, and scan_clk's mean arrival at its port registers is 254.7 ps at SS against 378.2 ps (revision B 268.1 ps). Revision B's, ``dpd_h3``'s and ``dpd_491``'s routed databases stay byte for byte their releases'.
- **Forwarded clock in scan shift.** The hold of ``clk_div4_out`` at FF in scan shift counts from the mean register arrival, which moved with the root, so it changed little: +13.7 ps in the closure record against +11.2 ps, and +24.8 ps in the sign-off against +25.6 ps.
- **make's dry run.** Each stage's checksum list now has a stamp that depends on the stage's inputs, and the check runs in a dry run too. After a complete build ``make -n`` lists nothing, and after a changed input it lists that stage (run 43). A stage still reruns only when the content of an input changes.
- **README.** The README is a third of its former length. The commands, what CI runs, the levels' build folders and how to rebuild a release moved into the *Campobasso-DPD build guide*, and the figures that left its table are in these notes.
- **Records.** ``make release`` compares ``dpd_m10``'s routed database with release 3.1's as well and prints that it differs. ``make scan-clock`` times scan_clk in scan shift. The reasons in ``dpd_m10``'s closure record against revision B were rewritten for the new layout.

Targets and results
~~~~~~~~~~~~~~~~~~~

Every target of the specification holds on the derivative in both modes at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (run 38)
     - Release 3.2 (run 42)
   * - setup at SS / TT / FF, functional
     - +21.5 / +84.1 / +119.1 ps
     - +30.8 / +92.0 / +125.4 ps
   * - hold at SS / TT / FF, functional
     - +26.3 / +19.6 / +15.4 ps
     - +20.6 / +20.2 / +16.1 ps
   * - hold at FF, scan shift
     - +15.4 ps
     - +16.4 ps
   * - insertion at SS, clk_core / clk_div2 / clk_div4
     - 270.7 / 254.1 / 265.0 ps
     - 271.0 / 255.0 / 265.4 ps
   * - worst skew pair with derates
     - 52.2 ps
     - 52.4 ps
   * - scan_clk mean arrival at SS, scan shift
     - 378.2 ps
     - 254.7 ps
   * - power at TT / SS / FF, workload run
     - 102.2 / 95.3 / 114.7 mW
     - 102.3 / 95.3 / 114.7 mW
   * - IR drop VDD and VSS, TT / SS / FF
     - 2.08 and 1.78% / 2.20 and 1.94% / 2.18 and 1.88%
     - 2.15 and 1.78% / 2.26 and 1.96% / 2.25 and 1.88%
   * - SLVT share of cells
     - 9.7%
     - 10.0%

The die, the synthesized netlist (49,017 cells), the testbench results, coverage (98.9% of lines and 98.0% of branches) and the mutants (96.7% and 90.0%) are release 3.1's. ``runs/power-3.2-dpd_m10.txt`` gives each power class against release 3.1, ``runs/clock-table-3.2-dpd_m10.txt`` the clock table and ``runs/closure-record-3.2-dpd_m10.txt`` the closure record.

Surviving mutants
~~~~~~~~~~~~~~~~~

The RTL and the sign-off's draw are release 3.1's, and run 42 left the same survivors on the derivative: 5, 105 and 111, each with the cause and the test given under release 3.1.

Views
~~~~~

The derivative's views of release 3.2 are in ``views/3.2/``, held equal to the rebuilt ones by the sign-off. Its abstract still has release 2.0's outline, pins and pin order (``make check-abstract LEVEL=dpd_m10``), and its models pass the Liberty check (``runs/liberty-check-3.2-dpd_m10.txt``). The other levels' views are unchanged.

Known limitations
~~~~~~~~~~~~~~~~~

Release 3.1's limitations hold, except the scan_clk root. These are new:

- **scan_clk's spread** within its tree is 76.4 ps at SS against revision B's 62.4 ps (``make scan-clock``). Scan shift checks no spread, and its hold is met.
- **A dry run writes files.** ``make -n`` writes the stamps and, where a sum changed, the checksum list. A later stage whose input an earlier stage will rebuild is named, not listed, since it reruns only if that output changes. ``make -n views`` still prints the command of its check.
- **Not run.** Chip-level timing with the derivative's views of release 3.2, in which the forwarded clock's hold at the neighbours should be checked again.

Release 3.1
-----------

Release 3.1 adds a fourth product, the ten-macro derivative ``dpd_m10``, and keeps revision B (release 2.0), ``dpd_h3`` (release 2.1) and ``dpd_491`` (release 3.0) released and buildable. The derivative holds each capture record in two 256x256 SRAM macros instead of eight 256x64 macros, so the block has 10 macros against 22, with revision B's function, ports, registers, INFO, clocks, latency, outline and pins. Its figures come from run 38, ``signoff run signoff/dpd_m10.toml --record`` on commit 45ad149, which gave SIGNOFF PASS with 30 checks passed. Release 3.1 is commit d6e12bc: ``make release`` on it, from an empty build folder in a clean clone (run 40), built all four levels in 57 minutes and gave SIGNOFF PASS for ``dpd``, ``dpd_h3``, ``dpd_491`` and ``dpd_m10``, each with the release bars and nothing open (30 checks passed each; the lock check found no lock beside the clone and did not apply, and the main checkout compared it equal). It rebuilt the routed databases of revision B (MD5 81533e56861ba7cdd060b326566019ff), ``dpd_h3`` (d72ef6e222f688c262e0d621c273feca) and ``dpd_491`` (26d3a7d9d06a6f516506587f82360e12) byte for byte as releases 2.0's, 2.1's and 3.0's, and the derivative's as run 38's (103bee3262e87991fb6c4555039995fa), and repeated their figures.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- **Capture RTL.** A parameter ``PAIRS_PER_WORD`` of the shared capture (2 elaborates revision B unchanged) builds, at 8, a staging register per lane, one 256-bit word written on the edge after lane 7 is taken, one clock gate per macro and per lane, and a bypass that serves a taken but unwritten pair from its staging register. ``rtl/dpd_m10.sv`` is generated from revision B's top. The new wrapper ``dpd_sram_256x256`` has a behavioural model. CAPTURE_DONE rises on edge c + 4,096, the same edge as on revision B, not one slot later as the plan had expected. Only the record that a core reset leaves when it stops a capture differs (up to eight staged pairs lost, against two).
- **Layout.** The derivative holds revision B's outline and places every signal pin on release 2.0's abstract, and ``make check-abstract`` finds no difference in outline, pin order or pin shapes (a pin moved by one M5 pitch fails it). Each capture record is one mirrored pair flush with the south edge around a 17 um channel. Channels of 14, 17 and 21 um showed no overflow and no full window in the channel or its mouth at global route (runs 36 and 37). 17 um gave the better routed setup. After revision B's hold ECO, a setup recovery swaps cells on paths under 15 ps one threshold faster, keeping footprints and routing. On the hclk to clk_core command path, which carries four hold delay cells, and on a scan input driven by a delay cell, it took the router's worst setup at SS from -24.8 ps to +25.0 ps.
- **Constraints.** Every SRAM macro of the kit now takes the 10% derate of a typical-only view, by pattern. The 256x256 macros had been left at 5%, which the sign-off's sdc check refused in the first whole sign-off (run 36). Revision B's, ``dpd_h3``'s and ``dpd_491``'s synthesized netlists, routed databases and views are byte for byte unchanged.
- **RTL reader.** The staging lanes are packed arrays. As unpacked arrays of registers the sign-off's RTL reader took them for a memory and its rtl check could not run (run 36).
- **Capture map test.** ``make capture-test`` runs on every level. It reads every address of both windows after a full capture and after one stopped by a core reset, every lane at every slot of one word during a capture, and a read that meets a write at every lane, and on ``dpd_m10`` it runs revision B's top beside the derivative and compares every read and its wait states. It fails on two lanes swapped in the read select, a lane staged one slot late and the bypass removed. The locked workload never reads a staged pair, so the bypass branch (``rtl/dpd_capture.sv`` line 348) is one of the five lines that the sign-off's coverage leaves uncovered on the derivative. The capture test covers it.
- **Checks of revision B on the derivative.** The gating check on the RTL and the routed netlist takes the capture windows and lane gates from ``PAIRS_PER_WORD`` and catches the derivative's own planted faults (a macro gate tied open, a read that enables both macros of its record, a lane gate tied open, a 256x256 macro clock pin moved onto the ungated clock, a lane gate's enable tied high). The four-state, scan exit, divider, scan shift and equivalence runs pass on both netlists, and scan exit writes no SRAM word, which a netlist with a capture macro's write enable tied high fails.
- **Findings of release 3.0.** The grade's closure record now says why it reads +12.8 ps of setup at SS where the sign-off reads +22.4 ps: 9.30 ps come from the router's SPEF, which holds 7.3% more net capacitance than the sign-off's own extraction, and 0.34 ps from the two timers. The README quotes the sign-off's figure. ``dpd_h3``'s surviving mutant 28 is traced (see Surviving mutants). CI runs the four levels side by side on 3 threads each, since the netlists and routed databases do not depend on the thread count (``dpd_h3`` at 3 threads gave release 2.1's database byte for byte). CI took 17.7 minutes alone on the otherwise idle machine (run 39, ``.ci/run`` with an empty HOME on a clean clone of commit d6e12bc), within the 30-minute aim, with the four levels' part in 16 minutes.
- **A planted fault that no longer applied.** ``rtl_capture_read_first``, in the fault lists of revision B, ``dpd_h3`` and ``dpd_491``, no longer patched the shared capture after the parameter was added. It is rewritten against the current RTL and fails revision B's capture run with 124 errors, as before.

Targets and results
~~~~~~~~~~~~~~~~~~~

Every target of the specification holds on the derivative in both modes at SS, TT and FF. Setup is +21.5 ps at SS, hold at FF +15.4 ps in both modes. Setup at TT and FF is +84.1 ps and +119.1 ps, and functional hold at SS and TT +26.3 ps and +19.6 ps. The power at TT on the whole workload run is 102.2 mW against the goal of 104.4 mW, revision B's figure, and 95.3 mW at SS and 114.7 mW at FF. The static IR drop is at most 2.20% (VDD at SS). On VDD and VSS it is 2.08% and 1.78% at TT, 2.20% and 1.94% at SS, and 2.18% and 1.88% at FF. Insertion is at most 270.7 ps on clk_core and 265.0 ps on clk_div4, and the worst skew pair is 52.2 ps. SLVT is 9.7% of cells. The die is revision B's, 40,731 um² against the goal of 40,732 um². The testbench passes all 12 runs on the RTL, the synthesized and the routed netlist, with latency 8 samples and 368.73 Msample/s, coverage of 98.9% of lines and 98.0% of branches, and 96.7% of mutants caught (90.0% in the control logic). The first synthesis gave 48,936 cells, against about 48,000 expected, and the signed-off netlist 49,017.

``runs/power-3.1-dpd_m10.txt`` gives each class against revision B. The capture macros' clock pins draw 0.19 mW against 0.75 mW, because each macro is clocked once in eight slots, and leakage falls from 2.95 to 1.38 mW, because the kit gives a 256x256 macro the leakage of a 256x64 and there are 4 capture macros against 16. The closure record (``runs/closure-record-3.1-dpd_m10.txt``) compares each class with revision B and gives the reason for each class that lost margin. The 1,024 capture data inputs keep +18.4 ps of hold at FF there, at the hold ECO's aim.

Surviving mutants
~~~~~~~~~~~~~~~~~

The sign-off draws 30 mutants from the whole RTL and 20 from the control logic. In run 38 one and two survive the derivative's testbench, and the bars are met (96.7% and 90.0%).

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Cause, and the test that covers it
   * - ``dpd_m10``, 5
     - the command's acknowledge in ACTIVATING does not wait for the pending flag
     - As on revision B: the acknowledge rises one clk_core cycle early, which moves only the AHB-Lite response, as the interface allows.
   * - ``dpd_m10``, 105
     - layer 2 reads bank A on every cycle
     - The function is unchanged. With the bank's gate tied open the gating check fails.
   * - ``dpd_m10``, 111
     - the scale sample register of layer 1 loads on the other phases
     - ``make prove-scale`` proves that this enable cannot reach the layer's result.
   * - ``dpd_m10``, 100 (run 36's draw)
     - the phase term of layer 1's switch start stuck at 1
     - Equivalent. The layer takes a switch start only where its own copy of the phase is 0, so a start held over the whole slot sequences the sets as one in phase 0. ``make prove-start`` proves this at both sizes and on the grade, and fails on a start moved to phase 1.
   * - ``dpd_h3``, 28 (release 3.0)
     - layer 3's bias constant of output 1, bit 5, inverted
     - Equivalent. The sign-off's mutant inverts the register's output for every reader, the hold path of its own enable included, so the stored bit flips on every edge outside phase 0 and the phase-2 preload, one hold edge after the load, reads the true constant. A phase load can break that order only while the core is held in reset. ``make prove-bias`` proves that the accumulator reads the true constant outside reset, in every layer at both sizes, and fails on the inversion at the accumulator alone (the hand-made copy of release 3.0's notes, which fails seven runs of the testbench), without its reset guard, and on the grade, whose bias register has no hold edge between load and preload.
   * - revision B, 105 (release 3.0)
     - a capture read enables macro 3 whatever the address
     - The read data are unchanged, since the addressed macro's word is still selected. The capture map test checks that each capture read enables only the macro that holds the pair, as the specification's gating rule asks, and fails on this mutant with every data check passing (``make capture-test-fault``).

Views
~~~~~

The derivative's views are in ``views/3.1/``, named for ``dpd_m10``. ``views/3.1/MANIFEST.txt`` lists the large views with their checksums, and the sign-off holds it equal to the one that the release run rebuilds. Its flat netlist shares no module name with the other three levels'.

Known limitations
~~~~~~~~~~~~~~~~~

Revision B's limitations hold for the derivative too: power and IR drop are estimates that count the macros twice, the SRAM macros are black boxes, DRC is judged on a sample of windows, antennas are not checked and one set of RC rules serves every corner. These are new or particular to release 3.1:

- **The 6.0 mW figure of a capture macro is derived**, from four 256x64 macros' bits at the same write rate per bit, and is not a datasheet figure.
- **The locked workload does not read a staged pair.** The bypass line is uncovered in the sign-off's coverage and is covered by the capture map test alone, which the sign-off does not run.
- **The capture map test runs in the project's simulator only**, not in Verilator, which the sign-off uses for the locked testbench.
- **scan_clk's root** carries two inverters that timing repair put on its input net, so it arrives about 110 ps later than on revision B at SS (378.2 ps). It clocks scan shift alone, and its budgets are met: ``clk_div4_out`` keeps +25.6 ps of hold at FF in the sign-off and +11.2 ps in the closure record.
- **Thin margins.** Setup at SS is +21.5 ps, on a ``scan_in`` path through three hold delay cells.
- **Not run.** Chip-level timing with the derivative's models, a memory test of the 256x256 macros, and a chip holding more than one of the blocks.

Release 3.0
-----------

Release 3.0 adds a third product, the speed grade ``dpd_491``, and keeps revision B (release 2.0) and the derivative ``dpd_h3`` (release 2.1) released and buildable. The grade runs revision B's network at 491.52 Msample/s, from clk_core at 1966.08 MHz, for carriers up to 200 MHz wide. Its figures come from run 34, ``signoff run signoff/dpd_491.toml --record`` on commit 43719a7, which gave SIGNOFF PASS with 30 checks passed. Release 3.0 is commit 9b2e0cd: ``make release`` on it, from an empty build folder in a clean clone (run 35), built all three levels in 48 minutes and gave SIGNOFF PASS for ``dpd``, ``dpd_h3`` and ``dpd_491``, each with the release bars and nothing open (30 checks passed each; the lock check found no lock beside the clone and did not apply, and the main checkout compared it equal). It rebuilt revision B's routed database byte for byte as release 2.0's (MD5 81533e56861ba7cdd060b326566019ff), the derivative's as release 2.1's (d72ef6e222f688c262e0d621c273feca) and the grade's as run 34's (26d3a7d9d06a6f516506587f82360e12), and repeated their figures.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- **Measured first.** Revision B's RTL, synthesized, placed and routed at the grade's clocks (run 30), met every class but ``scan_in`` and the SLVT limit: the repair stages had made 35.7% of the cells SLVT, and the accumulator-to-result path kept +2.1 ps. The plan's table had estimated failures of 100 to 130 ps in six classes.
- **Revision C in the shared RTL.** A parameter ``PIPELINE`` (0 elaborates revision B and ``dpd_h3`` unchanged) decodes each accumulator group's takes and preload a cycle ahead into its own registers, registers the resolved tap-0 sum before the scale shift, starts layer 2 on the next clk_div2 edge, and derives the valid delay, the switch schedule and a non-wrapping network-enable compare from the latency. The accumulator-to-result class went from +2.1 ps to +301.5 ps. The latency is 10 slots. ``rtl/dpd_491.sv`` is generated from ``dpd.sv`` (module name and ``PIPELINE`` default). INFO bits 23:16 give the added pipeline cycles and read 0 on the other levels.
- **Power.** Each layer's bias constants, resolved sums and results, which load in one phase of four, are clocked through gates of their own. The grade has no read-word register per bank, so there is no idle bank's register to gate; the weight registers take the selected bank on every cycle, as on revision B.
- **Reset.** Each capture corner takes its SRAM hold from a copy of its own, a flop outside the scan chains that the synchronized reset request sets at once, since the shared hold reached the far capture macros with +1.8 ps.
- **Constraints.** The grade's functional constraints are revision B's at the new periods, with no exception among the three core clocks. hclk into clk_core is bounded at two clk_core periods, because the command fields are first taken on the edge after the synchronized request rises (at one period they missed by 61 ps), and ``scan_in`` has a quarter of a clk_core period in the functional mode.
- **Threshold recovery.** After its hold ECO the grade returns SLVT cells to LVT wherever every path keeps 25 ps of setup at SS. The routed grade has 4.1% SLVT cells, against 32.9% before the recovery.
- **Grid and outline.** M8 and M9 are twice as dense as on revision B, which took the static IR drop from 3.32% to under 2.1% (run 33). Of three outlines, revision B's, release 1.0's and one between, the one between was taken, 259.362 x 168.480 um: revision B's met timing with the least margin and the most full routing windows, and release 1.0's is under the specification's 66% starting utilization with this netlist.
- **Testbench.** ``tb/dpd_491_tb.sv`` is generated from the locked testbench by ``tb/make_dpd_491_tb.py`` with the changes that the rate and the pipeline imply, each listed there with its reason: the module, the clock period, the latency constant and its two messages, INFO, and one hresetn case. At the grade's rate a clk_div4 period is shorter than an hclk period, so the case "CAPTURE = 0x3, hresetn in the next cycle, no clk_div4 edge in that cycle" cannot be built, and it runs with the edge. CI compares the file with its generator's output.
- **Findings of release 2.1.** The routed-netlist gating check now holds every register gate output to the window of the same gate in the RTL copy, and a netlist with a register gate's enable tied high fails it while the testbench passes (all three levels). A unit testbench of the ReLU6 clamp checks 6143, 6144 and 6145 and the rounding step into each at two scales, through a loaded layer, at both pipeline depths, and fails on a raised or a lowered threshold.

Targets and results
~~~~~~~~~~~~~~~~~~~

Every target of the specification holds on the grade in both modes at SS, TT and FF, in its absolute figures at the new clocks. Setup is +22.4 ps at SS, hold at FF +14.5 ps (functional) and +14.9 ps (scan shift). Setup at TT and FF is +71.3 ps and +90.6 ps, and functional hold at SS and TT +31.8 ps and +22.6 ps. The power at TT on the grade's whole workload run is 139.0 mW against the goal of 150 mW, and 129.4 mW at SS and 156.4 mW at FF. The static IR drop is at most 1.77% (VDD at FF). On VDD and VSS it is 1.65% and 1.42% at TT, 1.71% and 1.52% at SS, and 1.77% and 1.46% at FF. Insertion is at most 269.3 ps on clk_core and 262.0 ps on clk_div4, and the worst skew pair is 52.5 ps. SLVT is 4.1% of cells. The testbench passes all 12 runs on the RTL, the synthesized and the routed netlist, with latency 10 samples and 492.13 Msample/s (the testbench rounds the core period to 0.508 ns), coverage of 99.2% of lines and 99.2% of branches, and 93.3% of mutants caught (85.0% in the control logic). The first synthesis gave 52,446 cells, against about 55,000 expected, and the signed-off netlist 53,733.

``runs/power-3.0-dpd_491.txt`` gives each class against revision B: 16.0 mW are the larger fixed macro figures, and the rest follows the four-thirds clock rate, with 559 more registers. The closure record (``runs/closure-record-3.0-dpd_491.txt``) compares each class with revision B and gives the reason for each class that lost margin.

Surviving mutants
~~~~~~~~~~~~~~~~~

The sign-off draws 30 mutants from the whole RTL and 20 from the control logic. Two and three survive the grade's testbench, and the bars are met (93.3% and 85.0%).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Cause, and the test that covers it
   * - 5
     - the command's acknowledge in ACTIVATING does not wait for the pending flag
     - As on revision B: the acknowledge rises one clk_core cycle early, which moves only the AHB-Lite response, as the interface allows.
   * - 21 (new)
     - bit 1 of the zero arm of layer 3's first take select, in accumulator group 2
     - That group's first multiplier lane holds four of its own products, so its take is 1 in every phase and the zero arm is never chosen. No test can see it. At ``PIPELINE`` = 0 synthesis folds the constant select away; the grade's select register keeps it.
   * - 92 (new)
     - the feedback corner's hold copy stuck at 0
     - The hold only matters on the first edge after scan exit, when enables hold shifted bits, which no RTL simulation has. The scan exit run of the routed netlist counts every SRAM write from the shift on (``make verify LEVEL=dpd_491``, no write).
   * - 103 (revision B: 101)
     - layer 2 reads bank A on every cycle
     - The function is unchanged. With the bank's gate tied open the gating check fails.
   * - 107 (revision B: 104)
     - a capture read enables macro 3 whatever the address
     - The function is unchanged. The gating check catches it as the planted fault ``rtl_capture_read_every_macro``.

Revision B and the derivative on main
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shared RTL changed, with ``PIPELINE`` at 0 for both levels. Their synthesized netlists are byte for byte those of releases 2.0 and 2.1, and ``make release`` compares their routed databases with the releases' by MD5. The sign-off's mutants are drawn from the RTL's lines, so on main they are other mutants than those of releases 2.0 and 2.1. In run 35 revision B caught 96.7% of them (85.0% in the control logic) and the derivative 90.0% (85.0%). Three planted faults were rewritten against the changed lines (``rtl_output_enable_early``, ``rtl_capture_read_first``, ``rtl_capture_read_every_macro``) and still fail on revision B.

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Cause, and the test that covers it
   * - both, 4 and 5
     - the command's acknowledge in ACTIVATING does not wait for the pending flag
     - As in releases 2.0 and 2.1.
   * - ``dpd_h3``, 26
     - the read data register also loads on an access that ends in an ERROR response
     - As in release 2.1: ``ahb_hrdata`` is undefined there.
   * - ``dpd_h3``, 28 (new)
     - layer 3's bias constant of output 1, bit 5, inverted
     - Not traced. At layer 3's exponent of 6 in the realistic sets, bit 5 is the rounding constant, so the output's last bit should change in some slots. A copy of the RTL with that bit inverted where the accumulator reads it fails the derivative's workload, swap and invalid runs (``tx_out`` off by one LSB from slot 16), so the testbench sees the change. Why the sign-off's mutant of the register's output survives was not found. This is open.
   * - both, 102
     - layer 2 reads bank A on every cycle
     - The function is unchanged, and the gating check fails with the bank's gate tied open.
   * - both, 105
     - a capture read enables macro 3 whatever the address
     - The gating check's planted fault ``rtl_capture_read_every_macro``.
   * - both, 109
     - the scale sample register of layer 1 loads on the other phases
     - ``make prove-scale`` proves that this enable cannot reach the layer's result, at all three sizes.

Views
~~~~~

The grade's views are in ``views/3.0/``, named for ``dpd_491``. ``views/3.0/MANIFEST.txt`` lists the large views with their checksums, and the sign-off holds it equal to the one that the release run rebuilds.

Known limitations
~~~~~~~~~~~~~~~~~

Revision B's limitations hold for the grade too: power and IR drop are estimates that count the macros twice, the SRAM macros are black boxes, DRC is judged on a sample of windows, antennas are not checked and one set of RC rules serves every corner. These are new or particular to release 3.0:

- **The locked testbench reaches the ReLU6 threshold weakly.** In a model emulation only layer 1 channel 3 of revision B's locked vectors lands just above 6.0, and a raised threshold survived the derivative's first mutation run. The locked vectors stay as they are. The unit testbench of the clamp boundary covers the threshold on every level.
- **One planted fault is not seen by the testbench on the grade.** A command started again while its acknowledge is high repeats an identical line write or activation. Revision B's core_reset run sees it through its timing, but no run of the grade's testbench does, so the grade's fault list claims only the unit testbench, which catches it on every level.
- **Thin margins.** Setup at SS is +22.4 ps in a 508.6 ps period, and the capture corners' hold copies to the capture macros (clk_core into clk_div4) keep +21.6 ps.
- **The gating check on the netlist** checks the grade's nine new register gates from the second edge after the power-on reset's phase load, because the netlist's phase counter starts from a random value until then. The RTL check covers those edges.
- **The workload's throughput** is measured at the testbench's clk_core period of 0.508 ns, 0.1% faster than 508.626 ps, and gives 492.13 Msample/s. At the exact period the same count gives 491.52 Msample/s, the grade's rate, above the floor of 491.5.
- **Not run.** Chip-level timing with the grade's models, and a chip holding more than one of the blocks.

Release 2.1
-----------

Release 2.1 adds a second product, the three-channel derivative ``dpd_h3``, and keeps revision B (release 2.0) released and buildable. The derivative is revision B's RTL at three hidden channels, for a radio unit whose power amplifier needs less model depth or whose chip must cost less. Its figures come from run 28, ``signoff run signoff/dpd_h3.toml --record`` on commit 28d5f69, which gave SIGNOFF PASS with 30 checks passed. Release 2.1 is commit 732ffcc: ``make release`` on it, from an empty build folder in a clean clone (run 29), built both levels in 29 minutes and gave SIGNOFF PASS for ``dpd`` and for ``dpd_h3``, each with the release bars and nothing open (30 checks passed each; the lock check found no lock beside the clone and did not apply, and runs 28 and the main checkout compared it equal). It rebuilt revision B's routed database byte for byte as release 2.0's (MD5 81533e56861ba7cdd060b326566019ff) and the derivative's as run 28's (d72ef6e222f688c262e0d621c273feca), and repeated their figures.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- **A second level.** The build takes ``LEVEL=dpd`` (the default) or ``LEVEL=dpd_h3``. Revision B keeps its build folders, scripts and stage inputs, and its routed database is release 2.0's byte for byte. The derivative builds under ``build/dpd_h3`` with its own design file, sign-off configuration, floorplan script and floorplan targets.
- **RTL.** ``rtl/dpd_h3.sv`` is written by ``rtl/make_dpd_h3.py`` from revision B's top, with the module name and the default of ``HIDDEN`` changed and nothing else, so every instance path that the constraints and the sign-off configuration name stays the same. No unit was edited. The layers hold 9, 7 and 5 multipliers, against 18, 27 and 9. INFO reads 0x0000_0203.
- **Vectors and testbench.** The vector generator takes the channel count. It sets the layer exponents per size, so that every limit that a run reaches at six channels it also reaches at three, at both ends, and it fills every lane and multiplier slot that three channels leave empty with random non-zero bytes, which must not reach the result. The derivative's testbench is written by ``tb/make_dpd_h3_tb.py`` from the locked one with three changes: HIDDEN, the module and the vector folder. CI checks both generated files against their generators.
- **Outline.** Three routed candidates were judged at placement, at global route and by static IR drop at TT, SS and FF (run 27). The least outline, 245.862 x 155.520 um, met every target with the lowest IR drop. Its die is 38,236.5 um², 6.1% under revision B, and it is the derivative's sign-off goal. The pins keep revision B's edges, layers and order.
- **Checks of both levels.** The gating check now also runs on the routed netlists, and a macro clock pin moved onto the ungated clock is caught. The scale proof runs at both sizes. The views check shows that the derivative's flat netlist shares no module name with revision B's.
- **Erratum of release 1.2.** Revision B's scan exit test, run on release 1.2's own routed netlist, found SRAM words written after scan exit (see Release 1.2, Known limitations).

Targets and results
~~~~~~~~~~~~~~~~~~~

Every target of the specification holds on the derivative in both modes at SS, TT and FF. Setup is +36.9 ps at SS, hold at FF +16.6 ps in both modes. Setup at TT and FF is +94.2 ps and +124.3 ps, and functional hold at SS and TT +37.8 ps and +22.9 ps. The power at TT on the derivative's whole workload run is 85.7 mW against the goal of 95 mW (revision B: 104.4 mW), and 82.4 mW at SS and 92.1 mW at FF. The static IR drop is at most 2.41% (VSS at SS). On VDD and VSS it is 1.91% and 1.97% at TT, 2.34% and 2.41% at SS, and 1.61% and 1.65% at FF. Insertion is at most 237.5 ps on clk_core and 255.3 ps on clk_div4, and the worst skew pair is 45.1 ps. SLVT is 13.6% of cells. The testbench passes all 12 runs on the RTL, the synthesized and the routed netlist, with latency 8 samples and 368.73 Msample/s, coverage of 99.1% of lines and 99.2% of branches, and 90.0% of mutants caught (85.0% in the control logic).

``runs/power-2.1-dpd_h3.txt`` gives each class against revision B. Registers fall by 10.3 mW, other logic by 7.1 mW and the clock tree by 2.4 mW, and the macro clock pins do not move. The coefficient macros' other power rises by 1.1 mW, because the derivative's workload words carry random padding in every unused lane, which a real coefficient image would leave at zero. The closure record (``runs/closure-record-2.1-dpd_h3.txt``) compares each class with revision B and gives the reason for each class that lost margin. The transfer of layer 3's result into the output registers keeps +93.9 ps of setup against revision B's +209.1 ps, because synthesis builds the output word's select as four OR3 cells at three channels.

Revision B on main
~~~~~~~~~~~~~~~~~~

On main revision B builds from the same inputs as release 2.0. Its routed database equals release 2.0's (MD5 81533e56861ba7cdd060b326566019ff), which ``make release`` reports, and its committed views in ``views/2.0/`` are held equal by the sign-off.

Views
~~~~~

The derivative's views are in ``views/2.1/``, named for ``dpd_h3``. The manifest below is ``views/2.1/MANIFEST.txt``, which the sign-off holds equal to the one that the release run rebuilt.

::

    # Written by make views (flow/views_manifest.py)
    Folder: build/dpd_h3/layout/views

    File                         Bytes  SHA-256
    dpd_h3.gds                53828646  2980ef85852d83e7486d315076cb63400e019869a847e32e31929652457e876c
    dpd_h3_ss.spef            58240562  d4515b5af9ebcc7a4662cc3232fe6190052d5cf64e7d21fc7e4e4c7131ef9af8
    dpd_h3_tt.spef            58240562  d4515b5af9ebcc7a4662cc3232fe6190052d5cf64e7d21fc7e4e4c7131ef9af8
    dpd_h3_ff.spef            58240562  d4515b5af9ebcc7a4662cc3232fe6190052d5cf64e7d21fc7e4e4c7131ef9af8
    dpd_h3.def                48615230  04039afce33eb8f49718efe9b02d9e3a62f231fb6544c44ef197db4a1d740080
    dpd_h3.v                   9430123  3bb2ebb7ff256022781de4de696e30b6ba43073ad56ea4532b48d58b6e420a5a
    dpd_h3_func.sdc              97928  b22becaa61578b4a888746319fc3ca386c05b2b2226abd0023ed491ea3e83769
    dpd_h3_scan_shift.sdc       107376  984243c99e620eee7133eb16a01020ce3b42221368a5a9d6180df119c225fb66

Surviving mutants
~~~~~~~~~~~~~~~~~

The sign-off draws 30 mutants from the whole RTL and 20 from the control logic. Three of each survive the derivative's testbench, and the bars are met (90.0% and 85.0%). Five of the six are survivors of revision B's run too, under another number.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Cause, and the test that covers it
   * - 4 (revision B: 5)
     - the command's acknowledge in ACTIVATING does not wait for the pending flag
     - The acknowledge rises one clk_core cycle early, which moves only the AHB-Lite response by one hclk cycle, as the interface allows.
   * - 15 (revision B: 16)
     - the capture writes during the SRAM hold
     - Only a shifted running bit at scan exit makes the difference, which no RTL simulation has. The scan exit run of the routed netlist counts every SRAM write from the shift on (``make sim-scan-exit LEVEL=dpd_h3``, no write).
   * - 26 (new)
     - the read data register also loads on an access that ends in an ERROR response
     - ``ahb_hrdata`` is defined only at the end of an OKAY read, and the testbench samples it only there. The registers run checks every ERROR response, but no run can see the data of one. The control RTL is revision B's, whose draw did not pick this line.
   * - 100 (revision B: 101)
     - layer 2 reads bank A on every cycle
     - The function is unchanged. The layer's own assertion reports it in the simulator, and with the bank's gate tied open the gating check fails.
   * - 103 (revision B: 104)
     - a capture read enables macro 3 whatever the address
     - The function is unchanged. The gating check catches it as the planted fault ``rtl_capture_read_every_macro``.
   * - 106 (revision B: 107)
     - the scale sample register of layer 1 loads on the other phases
     - ``make prove-scale`` proves at both sizes that the register's enable cannot reach the layer's result.

Known limitations
~~~~~~~~~~~~~~~~~

Revision B's limitations hold for the derivative too: power and IR drop are estimates that count the macros twice, the SRAM macros are black boxes, DRC is judged on a sample of windows, antennas are not checked and one set of RC rules serves every corner. These are new or particular to release 2.1:

- **The padding branches are not counted by coverage.** The branches of the lane and group maps that place an empty slot lie in constant functions, which the coverage tool evaluates while elaborating and does not count. The runs fill every empty slot with non-zero bytes and check the result, and a leak of the empty-slot products planted in a copy of the RTL failed the workload and swap runs, but no coverage figure shows these branches run.
- **The derivative's workload is padded.** Its power includes about 1.1 mW of read-data toggling from the random padding bytes, so it is pessimistic against a coefficient image with zero padding.
- **Fewer bumps over the derivative.** The IR analysis lays revision B's 50 um bump grid over a narrower die, which places 8 bumps of each rail on the block against 10. Its drop at SS on VSS is 2.41%, against revision B's 2.07%.
- **The netlist gating check holds register gates only to their own enables,** so a register gate tied open in a netlist would pass it. The RTL check catches that case. Release 3.0 holds them to the RTL copy's windows.
- **Margins.** Functional hold at FF is +16.6 ps, and the forwarded clock's scan-shift hold at FF is +24.6 ps in the closure record (revision B: +15.6 ps).
- **Not run.** Chip-level timing with the derivative's models, and a chip holding both blocks.

Release 2.0
-----------

Release 2.0 is revision B, the block's next tapeout, and a drop-in for release 1.2. Its figures come from run 25, ``signoff run signoff/dpd.toml --record`` on commit 4e53b6e, which gave SIGNOFF PASS with 30 checks passed. Release 2.0 is commit 551513a: ``make release`` on it, from an empty build folder in a clean clone (run 26), gave SIGNOFF PASS with the release bars and nothing open, rebuilt run 25's routed database byte for byte (MD5 81533e56861ba7cdd060b326566019ff) and repeated its figures.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- **Interface version 2 in RTL.** CAPTURE.TRIGGER, its own two-flop synchronizer, the start on a strobe rise or the synchronized TRIGGER, its hardware clear and INFO version 2 are ordinary RTL with release 1.2's behaviour. The locked bench is release 1.2's, with its 12 runs, and it passes on the RTL, the synthesized and the routed netlist.
- **Clock gates.** Release 1.2 spent 28.0 mW of its 134.4 mW on macro clock edges with the chip enable off (run record *Release 1.2's power by class*). Every macro is now clocked through a gate whose enable is its own chip enable, and 18 register groups that load under one enable are gated with ``scan_en`` as test enable, each enable being its group's whole next-state condition. The datapath's operand, weight and accumulator registers and the capture's sample registers load every cycle and stay ungated (review rows 54 to 56).
- **SRAM hold.** The first layout of the gated RTL failed sign-off gatesim from random starts: at scan exit, shifted enable bits wrote SRAM words on the first clk_core edge. Every SRAM is now held off from the core reset request until ``rst_core`` falls (review row 57). Releases 1.0 to 1.2 have the same enables, and release 1.2's own routed netlist makes the same writes (see the erratum under Release 1.2).
- **Outline, pins and abstract.** The floorplan holds release 1.1's core height instead of sizing it by area, so the die, pins and abstract are release 1.1's, and the sign-off holds the abstract equal to ``views/1.1/dpd.lef``. The gates are set beside their macros' clock pins or at the centre of their registers, and the clock trees are built through them. The spare groups are placed anew, and none is used.
- **Port buffers.** Setup repair after the tree removed ``rst_core_n``'s buffer in run 24. The tree stage now buffers again every input port that repair left on logic.
- **Checks.** The gating check holds each gate to the edges that the workload run implies and is seen to fail on four planted faults. The four-state run checks every gated group after reset and after scan exit, the scan exit run shifts through every gated register and counts SRAM writes, and the closure record times the gate enables as a class of their own.

Targets and results
~~~~~~~~~~~~~~~~~~~

Every target of the specification holds in both modes at SS and FF. Setup is +44.3 ps at SS, hold at FF +11.7 ps (functional) and +16.8 ps (scan shift). Setup at TT and FF is +99.3 ps and +130.8 ps, and functional hold at SS and TT +35.3 ps and +24.7 ps. The static IR drop on VDD and VSS is 2.19% and 1.96% at TT, 2.33% and 2.07% at SS, and 2.29% and 2.08% at FF. The power at TT on the workload run is 104.4 mW against the goal of 112 mW (release 1.2: 134.4 mW), and 97.9 mW at SS and 116.8 mW at FF. ``runs/power-2.0.txt`` gives each class against release 1.2: the macro clock pins fall from 39.7 to 11.7 mW, the shadow banks' share to zero and the capture macros' from 15.9 to 0.7 mW, the hclk registers from 0.20 to 0.04 mW, and the clock tree from 6.4 to 5.8 mW, while leakage rises by 0.03 mW with the gates. The fixed macro figures (48.0 mW) do not move.

The closure record (``runs/closure-record-2.0.txt``) compares each class with release 1.1 on its router database and gives the reason for each class that lost margin. The accumulator-to-result path, release 1.1's tightest at +26.8 ps, is +46.9 ps. The macro clocks still arrive 9 to 14 ps before the mean clk_core register at SS (release 1.1: 13 to 16 ps), and the weight read path that this serves keeps +163.3 ps (release 1.1: +174.9 ps). The coefficient read word, release 1.1's worst SRAM path at +88.6 ps, is +72.5 ps, because its registers now sit behind their own gate, whose branch the tree builder made early. The gate enables keep +69.6 ps of setup at SS and +90.0 ps of hold at FF or more. The clock table (``runs/clock-table-2.0.txt``) gives insertion up to 261.4 ps on clk_core and a worst skew pair of 41.9 ps.

Views
~~~~~

The views are rebuilt into ``views/2.0/``. The abstract equals release 1.1's and 1.2's. The manifest below is ``views/2.0/MANIFEST.txt``, which sign-off holds equal to the one that the release run rebuilt.

::

    # Written by make views (flow/views_manifest.py)
    Folder: build/layout/views

    File                      Bytes  SHA-256
    dpd.gds                72393026  0fb167fdd5dbcfa410f52c348b99943cca9302a53e971ee24d1ecdf8492131a2
    dpd_ss.spef            79075453  e5dc894f4a9a6c400a3f07140d120b4deab7e48c0bff58c7e1b791f3b065e5fb
    dpd_tt.spef            79075453  e5dc894f4a9a6c400a3f07140d120b4deab7e48c0bff58c7e1b791f3b065e5fb
    dpd_ff.spef            79075453  e5dc894f4a9a6c400a3f07140d120b4deab7e48c0bff58c7e1b791f3b065e5fb
    dpd.def                64413510  ea38ac5bf4c1e6ecba1a99b0ff3a0e0c4be0b940aa20afe98b6554c997d2d881
    dpd.v                  10390298  91d1346098e25a5d48ad712062aac7774947a16f7b35f38ec251a0a7b9ffce99
    dpd_func.sdc              98286  869ceecc7d52444123d9a4689db8ab41dc2ab20e51cd8d049834431b2cd0e37a
    dpd_scan_shift.sdc       102420  ffd618176fe5fec75d416f45053533c837a6de69e222f7e44998441f8d77ba4f

Surviving mutants
~~~~~~~~~~~~~~~~~

Five of the sign-off's mutants survive the bench, and the bars are met (93.3% and 85.0%).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Cause, and the test that covers it
   * - 5
     - the command's acknowledge in ACTIVATING does not wait for the pending flag
     - The acknowledge rises one clk_core cycle early, which moves only the AHB-Lite response by one hclk cycle, as the interface allows.
   * - 16
     - the capture writes during the SRAM hold
     - Only a shifted running bit at scan exit makes the difference, which no RTL simulation has. The scan exit run of the routed netlist counts every SRAM write from the shift on, and it counted a capture pair before the hold was added.
   * - 101
     - layer 2 reads bank A on every cycle
     - The function is unchanged, but a command then reaches a bank that is read, which the layer's own assertion reports in the simulator (seen on the workload run); the sign-off's mutation run did not report it. With the bank's gate tied open instead, the gating check fails.
   * - 104
     - a capture read enables macro 3 whatever the address
     - The function is unchanged, and the gate opens outside its window. The gating check catches it as the planted fault ``rtl_capture_read_every_macro``.
   * - 107
     - the scale sample register of layer 1 loads on the other phases
     - ``make prove-scale`` proves that the register's enable cannot reach the layer's result.

Known limitations
~~~~~~~~~~~~~~~~~

These stand at release 2.0, in the sign-off command's words where it gives them. Items marked new are new in this release.

- **Power and IR drop are estimates, and count the macros twice.** "The power of fakeram_256x64, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything", and "activity comes from a run without cell delays, so glitch power is left out". The sign-off adds the specification's macro figures (48.0 mW) to the macros' own Liberty power, so the gating's saving is real but the totals are pessimistic by that count (review row 31).
- **The IR analysis assumes a bump grid** of 50 um, 105 VDD and 120 VSS points under 10 bumps each (``signoff/dpd.power.toml``).
- **DRC is judged on a sample and on the rules that stock blocks keep.** 65,175 markers lie in rules that stock blocks break too, which are not judged.
- **The SRAM macros are black boxes** in DRC, LVS and the GDS, and "paths that touch fakeram7_64x256, fakeram_256x64 are estimates: the timing views are typical only".
- **Antennas are not checked** ("the kit has no antenna rules"), **one set of RC rules** serves every corner, and **crossings in scan shift are not searched**.
- **The proofs of the routed netlist are not complete.** They compare only with scan_en = 0, and the project's own proof runs with control_rule off (glitches on clocks and resets unchecked), so a gate's enable in scan shift is covered by the scan exit and scan shift simulations, not by a proof.
- **New: the gating check ran on the RTL only at this release.** Since release 2.1 it also runs on the routed netlist (``make gating-check-netlist``). On release 2.0's routed netlist, which release 2.1 rebuilds byte for byte, no edge of 354,736 falls outside its window, and a macro clock pin moved onto its gate's clock input is caught. The netlist check holds each register gate's output only to its own latched enable, so a register gate tied open in a netlist would still pass it. Only the RTL check holds the register gates to the run's windows.
- **New: the macros are not clocked in scan shift.** Their gates are closed there, so scan shift neither writes nor reads them, and the chain test does not reach them, as before.
- **New: the coefficient read word lost 16.1 ps of setup against release 1.1** (+72.5 ps), and the SLVT share rose from 10.0% to 13.8% of cells. Both are far from their limits.
- **Margins.** The forwarded clock's scan-shift hold at FF is +15.6 ps in the closure record, and the functional hold at FF is +11.7 ps in sign-off.
- **Not run.** Chip-level timing with the block's Liberty models, a GDS merge with real macro layouts, and a flat timing run of eight copies.

Release 1.2
-----------

Release 1.2 adds a software start of the capture and reports interface version 2, made in metal only on release 1.1's spare cells, as a production block takes a change after its base layers have gone to the mask shop. Its figures come from run 20, the whole sign-off of release 1.2's layout with ``--record`` (SIGNOFF PASS, 31 checks passed). Release 1.2 is commit ffe8ac9: ``make release`` on it, from an empty build folder in a clean clone (run 21), rebuilt release 1.1's routed database byte for byte, made the change on it, and gave SIGNOFF PASS for both configurations with their release bars and nothing open.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- **Function.** Bring-up and training software must start a capture without the radio's slot strobe and must tell the new block from the old one. CAPTURE bit 1 TRIGGER starts an armed capture through its own two-flop synchronizer, and INFO bits 15:8 read 2. The *Campobasso-DPD interface* gives the rules, the programming sequence (write CAPTURE = 0x3, wait for CAPTURE_DONE) and what version 1 lacks.
- **Metal only.** The RTL and bench changes are patches (``eco/``) on the locked files, and ``make eco-layout`` makes the change on release 1.1's routed database with 22 spare cells of four groups, 69 changed connections and 42 rerouted nets (``eco/connections.tsv``). No cell was added, removed, resized or moved. M2 to M5 and V1 to V4 change, and every other mask, M1 and M6 to M9 among them, is release 1.1's (run 19, ``runs/masks-1.2.tsv``).
- **Abstract.** The LEF blocks each used layer over the whole block, so that no top routes through a gap that a metal-only change could fill. Release 1.1's abstract is rewritten the same way and release 1.2's equals it.
- **Checks.** The spare check reads the table of changed connections, the equivalence proof of the routed netlist names the used spare flops after their RTL registers, and the four-state and scan shift simulations run on release 1.2's netlist. The sign-off configuration ``signoff/dpd_eco.toml`` freezes release 1.1's layout with no exception and adds three planted faults: a connection left out of the ECO script, and a used spare flop moved or resized.

Targets and results
~~~~~~~~~~~~~~~~~~~

Every target of the specification holds on release 1.2's layout in both modes at SS and FF, and the sign-off figures are release 1.1's within 2.2 ps. Setup is +33.7 ps at SS, and hold at FF is +13.6 ps in both modes, 2.2 ps (functional) and 0.3 ps (scan shift) below release 1.1: the worst hold path now ends at ``rst_div4``'s scan input, on the clk_div4 leaf net that the two synchronizer flops joined. The new flops keep +33.7 ps (TRIGGER) and +26.4 ps (second synchronizer stage) of hold at FF. The closure record (``runs/closure-record-1.2.txt``) compares every class with release 1.1 read back from its DEF and gives the reason for the two hold classes that lost margin, and the clock table (``runs/clock-table-1.2.txt``) shows clk_div4's latest insertion 3.1 ps later at SS and its worst skew pair unchanged at 39.8 ps. Run 19 in the run table gives the ECO, and run 20 the sign-off.

Views
~~~~~

The views are those of release 1.1, rebuilt from release 1.2's layout into ``views/1.2/``. The manifest below is ``views/1.2/MANIFEST.txt``, which sign-off held equal to the one that the release run rebuilt.

::

    # Written by make views (flow/views_manifest.py)
    Folder: build/eco/layout/views

    File                      Bytes  SHA-256
    dpd.gds                75362000  85373c0bb5e1750b390a6a6812cb96d99b8272b1fa2cb3bbd167bdd3f2c7c85b
    dpd_ss.spef            93326908  9a7dcc3642b1884edf3919ac607947c5e3faf2d0518acebb197b860b2848a374
    dpd_tt.spef            93326908  9a7dcc3642b1884edf3919ac607947c5e3faf2d0518acebb197b860b2848a374
    dpd_ff.spef            93326908  9a7dcc3642b1884edf3919ac607947c5e3faf2d0518acebb197b860b2848a374
    dpd.def                66556600  24e8b1d8d18f1c74f9c7a9441fa145b3ba38b896ed2bd7acf97d911b91b75108
    dpd.v                  10404514  7230d151bd2849aa6255881658d640f39d33aefe6f33be2c627bd1a1381cf285
    dpd_func.sdc              96054  1792da5cc96a42ecebc19a04b8ccb8703bc61387f9488e3cda985e802142a975
    dpd_scan_shift.sdc       108270  80bab7c3a56661cc978901bb94366560530a49c9c4f939ebb61b8c99e19d2378

Known limitations
~~~~~~~~~~~~~~~~~

These stand at release 1.2, in the sign-off command's words where it gives them. Items marked new are new in this release.

- **Power and IR drop are estimates, and count the macros twice.** "The power of fakeram_256x64, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything", and "activity comes from a run without cell delays, so glitch power is left out". The sign-off's macro power is the macros' Liberty power (43.7 mW at TT in release 1.1) plus the specification's macro powers (48.0 mW), which the locked limits give and which the command adds to each macro, as its help says. With the specification's figure alone, release 1.1 drew 90.6 mW at TT, not 134.4 mW, and the IR drop is pessimistic by the same count. The command does what it states, and no power limit fails, so nothing is listed as pending (review row 31).
- **The IR analysis assumes a bump grid** of 50 um, 105 VDD and 120 VSS points under 10 bumps each (``signoff/dpd.power.toml``). Real bump positions need the analysis again, and the chip's own grid shares the 3% limit with the block.
- **DRC is judged on a sample and on the rules that stock blocks keep.** The deck runs on 84 of the die's 416 windows, and 67,589 markers in release 1.1 lie in 16 rules that stock blocks break too, which are not judged (``runs/drc-summary.txt``). Where GATE.S.1's markers lie and why they appeared in release 1.1 is now traced (review row 52).
- **The SRAM macros are black boxes** in DRC, LVS and the GDS, and "asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins". Timing "paths that touch fakeram7_64x256, fakeram_256x64 are estimates: the timing views are typical only".
- **Antennas are not checked** ("the kit has no antenna rules"), and **one set of RC rules** serves every corner.
- **Crossings in scan shift are not searched**, and the crossing check is "structure only: Gray coding, pulse widths and the data's stability are left to the bench".
- **The proofs of the routed netlists are not complete.** They compare only with scan_en = 0, the project's own proofs run with control_rule off (glitches on clocks and resets unchecked), and release 1.2's own proof goes through the changed RTL's synthesis in two steps (review row 50).
- **Erratum, found after release: a scan test writes SRAM words.** Run on release 1.2's own routed netlist, revision B's scan exit test found coefficient and capture words written on the first edges after scan exit without a port reset, 34 words from eight shift patterns (``make sim-scan-exit-1.2``, run record *Runs 27 to 29*). The *Campobasso-DPD integration notes* (Erratum of release 1.2) give the words at risk and the software's workaround: after every scan test, load both banks of every layer again and repeat any capture.
- **New: the used spare flops are on no scan chain.** TRIGGER and its two synchronizer flops keep their scan pins tied, so the chain test does not cover them, and a manufacturing fault in them shows only in function. The bench, the proofs and the four-state run of the netlist cover their logic.
- **New: the frozen check does not hold M1.** It counts the new V1 vias on M1, though the GDS's M1 shapes are unchanged (review row 46).
- **New: release 1.2's figures come from its layout read back from DEF,** which times some clock nets a few ps slower than the router's own database did for release 1.1 (review row 49). Release 1.2 is compared with release 1.1 read back the same way.
- **Three mutants survive** in the functional RTL. Mutant 2 raises the command acknowledge one clk_core cycle early, which moves only the AHB-Lite response by one hclk cycle, as the interface allows. Mutants 105 and 114 change the enable of the scale sample register in layers 1 and 2, which ``make prove-scale`` proves cannot reach a layer's result.
- **Size.** The changed RTL synthesizes to 47,317 cells against the planned 81,000, because layers 2 and 3 take narrower operands and the multipliers keep carry-save sums. Nothing was added to reach the count.
- **Margins.** The forwarded clock's scan-shift hold at FF is +8.5 ps in the closure record, counted from the mean clock arrival, and a neighbour clocked from ``clk_div4_out`` keeps about 19 ps of hold margin on ``tx_out_*`` at FF (review row 35). The static IR drop at SS was 2.81% on VDD against 3% in release 1.1.
- **Weak spots of the project's own checks.** The Liberty check uses the same timer for the models and for the flat reference, so it shows that the models were written faithfully, not that the timer is right. The closure record and the spare check time with the router's timer, which reads a few ps differently from sign-off. The ECO script finds its nets through gate types of the frozen netlist and stops on any other netlist. Bench run core_reset_activate bounds SWAP_SLOT only to a window of a few slots. The bench now has 12 runs, the most that the sign-off's design check allows.
- **Not run.** Chip-level timing with the block's Liberty models, a GDS merge with real macro layouts, a flat timing run of eight copies, and a comparison of release 1.2's Liberty models with release 1.1's arc by arc.

Release 1.1
-----------

Release 1.1 keeps the frozen RTL and the locked bench of release 1.0, redraws the outline at 72.9% by the floorplan's sum, adds 43 groups of spare cells for metal-only fixes, and rebuilds the views. Its figures come from run 15, ``make signoff`` with ``--record`` from an empty build folder in a clean clone of commit 5bd238e, which gave SIGNOFF PASS with 30 checks passed. Release 1.1 is commit 7880d23: ``make release`` on it, from an empty build folder in a clean clone (run 17), gave SIGNOFF PASS with 31 checks passed and nothing open, rebuilt run 15's layout byte for byte and repeated its recorded figures.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- **Outline.** The die is 254.826 x 159.840 um (40,731 um²), 12.8% less than 1.0's 263.844 x 177.120 um, because the ASIC carries eight copies. The core is 72.9% by the floorplan's sum against the specification's 66% (1.0: 63.2%). The coefficient channels narrowed from 20 to 17 um, the macros' north and south keep-outs from 5 to 2 um (no signal pin faces them), and soft blockages keep cells out of the coefficient channel mouths, which ran full in 1.0. Five routed candidates were weighed (runs 13 and 14); a narrower core missed the IR drop limit at SS.
- **Spare cells.** 43 groups of NAND2, NOR2, inverters, buffers, an AO22 as the 2-input multiplexer, an XOR2 and two scan flops, 559 cells and 1.0% of the cells' area, tied low and spread over the logic regions. The *Campobasso-DPD spare cells* lists them, and the integration notes say how to use them.
- **Pins, straps and feed points moved** with the outline. The pins stay on the same edges in the same order; the pin list gives the new coordinates. Each rail has 23 M9 straps (1.0: 24), and the IR analysis feeds 105 VDD and 120 VSS points under 10 bumps each.
- **Build.** Every target of the README builds what it reads from an empty build folder; in 1.0, ``make signoff`` in a clean clone stopped for want of the layout's netlist (review row 27).
- **Closure record.** Output ports are timed from the mean clock arrival, as the integration notes give the budgets, and the forwarded clock's figures were traced (review row 29).
- **Checks.** The floorplan check fails under 66% by the floorplan's sum and outside 1.4 to 1.6:1, and ``make spare-list`` checks the spare groups; CI runs both.

Targets and results
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Specification's limit
     - Release 1.1, run 15
     - Release 1.0, run 10
     - Source
   * - setup slack, functional, SS
     - at least 0, with 20 ps uncertainty on clk_core
     - +33.7 ps
     - +30.8 ps
     - sign-off
   * - setup slack, functional, TT and FF
     - at least 0
     - +107.1 and +137.6 ps
     - +124.0 and +153.8 ps
     - sign-off
   * - hold slack, functional, SS and FF
     - at least 0, with 10 ps uncertainty
     - +35.3 and +15.8 ps
     - +28.6 and +13.9 ps
     - sign-off
   * - hold slack, scan shift, FF
     - at least 0
     - +13.9 ps
     - +13.9 ps
     - sign-off
   * - clock insertion, latest register at SS
     - 380 ps on clk_core, 450 ps through the dividers
     - 241.6 ps on clk_core, 232.8 ps on clk_div4
     - 241.7 ps on clk_core, 237.0 ps on clk_div4
     - clock table
   * - clock skew, within a domain and across crossings
     - 60 ps at SS and FF
     - 41.0 ps by sign-off, 39.3 ps with derates by the clock table
     - 30.9 ps by sign-off, 56.0 ps with derates by the clock table
     - sign-off, clock table
   * - SLVT share
     - at most 25% of cells
     - 10.0%
     - 9.0%
     - ``make check-vt``
   * - static IR drop, VDD and VSS
     - 3% per rail
     - 2.81% and 2.42% (SS), 2.52% and 2.24% (TT), 2.58% and 2.35% (FF)
     - 2.82% and 2.56% (SS), 2.31% and 2.12% (TT), 2.08% and 1.99% (FF)
     - sign-off at TT, ``make ir-corners`` at SS and FF
   * - power, sustained workload, by sign-off
     - none
     - 126.9 mW (SS), 134.4 mW (TT), 147.3 mW (FF)
     - 127.3 mW (SS), 134.8 mW (TT), 147.9 mW (FF)
     - sign-off at TT, ``make ir-corners`` at SS and FF
   * - power with the macros counted once
     - none
     - 83.2 mW (SS), 90.6 mW (TT), 103.6 mW (FF)
     - 91.1 mW (TT)
     - the sign-off figures less the macros' Liberty power
   * - die area
     - at most 46,733 um²
     - 40,731 um²
     - 46,732 um²
     - sign-off goal
   * - core by the floorplan's sum
     - 66% at the start
     - 72.9%
     - 63.2%
     - ``make check-floorplan``
   * - latency, throughput
     - at most 11 slots, fixed; 368.64 Msample/s
     - 8 slots, spread 0; 368.73 Msample/s
     - the same
     - sign-off bench
   * - router and DRC violations
     - none
     - 0 and 0
     - 0 and 0
     - sign-off
   * - coverage, mutants
     - 90%; 85% and 70%
     - 99.1% lines and branches; 29 of 30 and 18 of 20
     - the same
     - sign-off
   * - planted faults caught
     -
     - 23 of 23
     - 22 of 22 (the 23rd was added after the release and caught in run 12)
     - sign-off

Setup at TT and FF fell against 1.0, where no limit is near; at SS it rose. The closure record (``runs/closure-record.txt``) compares the worst of every class with 1.0 and says why each class that lost margin did.

Views
~~~~~

The views are those that release 1.0 lists below, rebuilt from the 1.1 layout. The manifest below is ``views/1.1/MANIFEST.txt``, which sign-off held equal to the one that run 15 rebuilt. The abstract in ``views/1.1/`` was rewritten in release 1.2 to block whole layers.

::

    # Written by make views (flow/views_manifest.py)
    Folder: build/layout/views

    File                      Bytes  SHA-256
    dpd.gds                75331328  f864620f5be01d32c539d0baad1b76d7dd06c17957a4b840648446892e053f78
    dpd_ss.spef            82562163  ef53ca3a77561e5066a1af49013c9a08ae62520ecef1796e6d0c4a73e761a17c
    dpd_tt.spef            82562163  ef53ca3a77561e5066a1af49013c9a08ae62520ecef1796e6d0c4a73e761a17c
    dpd_ff.spef            82562163  ef53ca3a77561e5066a1af49013c9a08ae62520ecef1796e6d0c4a73e761a17c
    dpd.def                66533547  7b98e0a892a5cda8400084d2f378140583c03f19103686ecdb6c6ee5db3aaa75
    dpd.v                  10403007  7e63e18d3542df1d1fec5cbeef3f9a6647eea70c6b6e04a125b2180a4dc28851
    dpd_func.sdc              96054  1792da5cc96a42ecebc19a04b8ccb8703bc61387f9488e3cda985e802142a975
    dpd_scan_shift.sdc       108270  80bab7c3a56661cc978901bb94366560530a49c9c4f939ebb61b8c99e19d2378

Known limitations
~~~~~~~~~~~~~~~~~

- Power and IR drop are estimates, and count the macros twice. The sign-off's macro power is the macros' Liberty power (43.7 mW at TT) plus the specification's macro powers (48.0 mW), which the locked limits give and which the command adds to each macro, as its help states. The 1.0 notes below only guessed this. With the macros counted once at the specification's figure, the block draws 90.6 mW at TT. The IR figures are pessimistic by the same count.
- The forwarded clock leaves about 19 ps of hold margin at FF to a neighbour that takes ``tx_out_*`` on ``clk_div4_out`` (the 1.0 notes said about 30 ps; 1.0 left about 19 ps too), and the port's own scan-shift hold at FF is +7.4 ps counted from the mean (review row 35).
- The static IR drop at SS is 2.81% on VDD against 3%, with the bump grid that the analysis assumes.
- The spare cells have not been used in a metal-only fix; the procedure in the integration notes was not tried.
- The other limitations of release 1.0 below stand: the black-box macros, three surviving mutants, 47,363 cells against the planned 81,000, and no chip-level timing run.

Release 1.0
-----------

Release 1.0 of Campobasso-DPD is commit dfd55c8, built and signed off by run 11 with ``make release``, which gave SIGNOFF PASS with 31 checks passed and nothing open. Commit dfd55c8 adds only the recorded sign-off figures and a CI target to commit 306da08, whose layout passed the whole sign-off run as run 10 (SIGNOFF PASS, 30 checks passed, with frozen, antenna, levels and record not applicable). The build is repeatable byte for byte, so run 11's figures equal run 10's, and the tables below name run 10. The RTL is frozen with the outline of 263.844 x 177.120 um.

Function
~~~~~~~~

Campobasso-DPD predistorts the complex baseband stream of one transmit chain, so that the power amplifier behind it transmits a linear copy of the signal. The transmit ASIC carries eight copies, one per chain. Each copy takes one sample per clk_div4 cycle (368.64 Msample/s) and runs it through a causal three-layer convolutional network with kernel 3, six hidden channels, INT8 weights with a power-of-two scale per layer, and ReLU6 between the layers. The latency from input pin to output pin is 8 slots, whatever the coefficients or the valid pattern.

Software loads two banks of coefficients per layer over AHB-Lite and switches all three layers to a new bank and set at one slot boundary, so a new set can be loaded while the block runs. A capture of 4,096 output and feedback samples, started by ``slot_strobe``, gives software the two aligned streams that training needs. The block is one flat ASAP7 design with 22 SRAM macros, closed at 1474.56 MHz with ÷2 and ÷4 clocks made on the block.

Interfaces
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
   * - sample input
     - ``tx_in_valid``, ``tx_in_data[31:0]``
     - clk_div4
   * - feedback input
     - ``fb_in_valid``, ``fb_in_data[31:0]``
     - clk_div4
   * - predistorted output
     - ``tx_out_valid``, ``tx_out_data[31:0]``
     - clk_div4
   * - forwarded clock
     - ``clk_div4_out``
     - clk_div4
   * - register slave, AHB-Lite
     - ``hclk``, ``hresetn`` and the ``ahb_*`` ports
     - hclk, 400 MHz
   * - core clock and reset
     - ``clk_core``, ``rst_core_n``
     - clk_core, 1474.56 MHz, asynchronous reset
   * - capture start
     - ``slot_strobe``
     - asynchronous
   * - scan
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - scan_clk, 100 MHz

The *Campobasso-DPD interface* gives the ports, registers and arithmetic exactly, and the *Campobasso-DPD integration notes* give the pins, port budgets, reset and scan sequences, power and views for placing the block.

Targets and results
~~~~~~~~~~~~~~~~~~~

The run 10 column holds the figures of this release. Run 7 (commit 0941522) is the first layout that passed the whole sign-off run, and its figures are given for comparison. Setup is judged at SS (0.63 V, 100 C) and hold at SS and FF, each with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification's limit
     - Run 10
     - Run 7
     - Source
   * - setup slack, functional, SS
     - at least 0, with 20 ps uncertainty on clk_core
     - +30.8 ps
     - +14.3 ps
     - sign-off
   * - setup slack, functional, TT and FF
     - at least 0
     - +124.0 and +153.8 ps
     - +139.7 and +183.9 ps
     - sign-off
   * - hold slack, functional, SS and FF
     - at least 0, with 10 ps uncertainty
     - +28.6 and +13.9 ps
     - +21.7 and +6.7 ps
     - sign-off
   * - hold slack, scan shift, FF
     - at least 0
     - +13.9 ps
     - +6.0 ps
     - sign-off
   * - clock insertion, latest register at SS
     - 380 ps on clk_core, 450 ps through the dividers
     - 241.7 ps on clk_core, 237.0 ps on clk_div4
     - 239.2 ps on clk_core, 234.9 ps on clk_div4
     - clock table, ``make clock-table``
   * - clock skew, within a domain and across crossings
     - 60 ps at SS and FF
     - 30.9 ps by sign-off, 56.0 ps with derates by the clock table
     - 34.3 ps by sign-off, 39.4 ps by the project's clock report
     - sign-off, the clock table (run 10) and ``flow/report_clocks.tcl`` (run 7)
   * - SLVT share
     - at most 25% of cells
     - 9.0%
     - 7.0%
     - ``make check-vt``
   * - static IR drop, VDD and VSS
     - 3% per rail
     - 2.82% and 2.56% (SS), 2.31% and 2.12% (TT), 2.08% and 1.99% (FF)
     - 2.81% and 2.55% (SS), 2.31% and 2.12% (TT), 2.00% and 1.86% (FF)
     - sign-off at TT, ``make ir-corners`` at SS and FF
   * - power, sustained workload
     - none
     - 127.3 mW (SS), 134.8 mW (TT), 147.9 mW (FF)
     - 126.3 mW (SS), 134.0 mW (TT), 146.8 mW (FF)
     - sign-off at TT, ``make ir-corners`` at SS and FF
   * - latency
     - at most 11 slots, fixed
     - 8 slots in every run, spread 0
     - 8 slots in every run, spread 0
     - sign-off bench
   * - throughput
     - 368.64 Msample/s
     - 368.73 Msample/s over 5,000 valid samples
     - 368.73 Msample/s over 5,000 valid samples
     - sign-off bench
   * - router and DRC violations
     - none
     - 0 and 0
     - 0 and 0
     - sign-off
   * - line and branch coverage
     -
     - 99.1% and 99.1%
     - 99.1% and 99.1%
     - sign-off
   * - mutants caught, all and control
     -
     - 29 of 30 and 18 of 20
     - 29 of 30 and 18 of 20
     - sign-off
   * - cells after synthesis
     - about 81,000 planned
     - 47,363
     - 48,717
     - sign-off
   * - routed netlist equal to the synthesized netlist
     - proved
     - proved, 6 of 6 items
     - proved, 6 of 6 items
     - sign-off

Changes since the first sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 7 was the first layout that passed the whole sign-off run. Since then the boundary slot of an activation is kept through a core reset, so a reset that falls between the core's acknowledge and the bus response no longer ends the activation with OKAY and SWAP_SLOT 0 (row 20 of the *Campobasso-DPD design review*, bench run core_reset_activate). A hold ECO stage between routing and finishing adds delay cells at the hold endpoints of the FF corner, which raised the worst hold at FF from +6.0 ps to +13.9 ps. The hand-off SDC of each mode is written by the timer from the routed block. The TT and scan-shift Liberty models were added, and sign-off holds the committed LEF, the four models and the manifest equal to the rebuilt views. Sign-off also runs 22 planted faults, 19 in the RTL and 3 in the constraints, and run 10 caught every one. The closure record of the routed block (``make closure``) and the clock table (``make clock-table``) give the margins by class and the insertion and skew of every clock.

Views
~~~~~

``make views`` writes the hand-off views into ``build/layout/views/``, and ``make views-release`` copies the abstract and the Liberty models into ``views/`` with the manifest ``views/MANIFEST.txt``. The *Campobasso-DPD integration notes* (section Hand-off views) describe each view and how the Liberty models were written.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - abstract
     - ``dpd.lef``
   * - timing models, functional at SS, TT and FF, scan shift at SS
     - ``dpd_ss.lib``, ``dpd_tt.lib``, ``dpd_ff.lib``, ``dpd_scan_shift_ss.lib``
   * - routed netlist
     - ``dpd.v``
   * - parasitics at SS, TT and FF
     - ``dpd_ss.spef``, ``dpd_tt.spef``, ``dpd_ff.spef``
   * - layout, with the SRAM macros as empty cells
     - ``dpd.gds``
   * - routed DEF
     - ``dpd.def``
   * - constraints of both modes
     - ``dpd_func.sdc``, ``dpd_scan_shift.sdc``
   * - pin list
     - ``doc/pins.rst``, from ``make pin-list``

The manifest below is ``views/MANIFEST.txt``, which sign-off held equal to the one that run 10 rebuilt. It gives the path, size in bytes and SHA-256 of the larger views.

::

    # Written by make views (flow/views_manifest.py)
    Folder: build/layout/views

    File                      Bytes  SHA-256
    dpd.gds                84046618  2c88b85aa1015f84b177ed6e5bb1d98372d9613b6f21089782b534cae562f0d5
    dpd_ss.spef            82063286  e10b36a8fe8594487673edcb9d5fade8c1a00969b2c55488619ad8780a5bed7b
    dpd_tt.spef            82063286  e10b36a8fe8594487673edcb9d5fade8c1a00969b2c55488619ad8780a5bed7b
    dpd_ff.spef            82063286  e10b36a8fe8594487673edcb9d5fade8c1a00969b2c55488619ad8780a5bed7b
    dpd.def                78449120  dd37615edc906a9499063bbbdd7a23b3acb0d86f6850a0d59402e5567a008eab
    dpd.v                  16056348  0e535fee837bc0089156dc1c98878d91a85f932c048d9f2ff160d6cae7716c4f
    dpd_func.sdc              98800  574786fa1c6343405d04da38773170cd225746e995f81cf2f5a330ead9d57437
    dpd_scan_shift.sdc       108270  51e5984e11037c2204555189d9395adb9257228ef4f2fe67eae1bd0f96d3b02f

Known limitations
~~~~~~~~~~~~~~~~~

- Power and IR drop are estimates. They rest on the SRAM macros' typical-only Liberty and on the specification's macro powers, and glitch power is left out, because the activity comes from a simulation without cell delays. The sign-off run reports 91.7 mW for the macros at TT, which may hold the Liberty's internal power of the macros and the specification's macro powers added together. This was inferred from the figures and not checked.
- The IR-drop analysis assumes flip-chip bumps on a 50 um checkerboard over the block. The chip's real bump positions need the analysis again, and the chip's own grid shares the 3% limit with the block.
- Three mutants of the RTL survive the testbench. Mutant 2 raises the command unit's acknowledge one clk_core cycle early. It changes only the timing of the AHB-Lite response, which the interface leaves open, as port traces of every bench run and a core reset swept across an activation show. Mutants 105 and 114 change the enable of the scale sample register in layers 1 and 2, and ``make prove-scale`` proves that this enable cannot change a layer's result.
- The design has 47,363 cells after synthesis against the planned 81,000, because layers 2 and 3 take narrower operands and the multipliers keep carry-save sums. Nothing was added to reach the count.
- The block's GDS holds the SRAM macros as black boxes, empty cells named after the macros, because the kit ships no layout for them. The chip's GDS merge must supply them.
- Chip-level timing with the block's Liberty models was not run for this release.
- The Liberty models give the clock-to-output delays, the forwarded clock's arc and the clock insertion without derates, so you must apply your own derates to them at the chip level.
