Campobasso-DPD design review
============================

The plan of Campobasso-DPD was reviewed against the requirements before design work began. Each fault below was shown with a concrete case and fixed in the plan, and the *Campobasso-DPD specification* and the *Campobasso-DPD interface* state the result. A second review of the plan found six more cases, which the interface settles. Bench runs are those of the top-level testbench (``tb/dpd_tb.sv``), selected with ``+test=NAME``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A swap from a set with scale 2\ :sup:`-7` to one with 2\ :sup:`-6` reaches layer 3 at sample k. Its tap-1 and tap-2 partial sums were made with the old weights and are doubled by the new shift, so output k is a spike that neither set would give. With equal scales, outputs near a swap still mix taps of two sets.
     - serious
     - Each layer switches tap by tap, with the tap-2 lanes two slots before the boundary, the tap-1 lanes one slot before, and the tap-0 lanes, biases and scale at it. Both banks are read during those slots, so every layer output uses one set and one scale. An activation always changes bank, and the four mixed network outputs are defined exactly.
     - bench run swap, with different scales in the two sets and every output compared with the model through the transition
   * - 2
     - The divider was a 2-bit up-counter with clk_div2 from bit 0 and clk_div4 from bit 1. From 01 to 10 clk_div4 rises while clk_div2 falls, so the two never rise on one clk_core edge, and generated clocks that rise together time edges that the hardware does not make.
     - serious
     - Two clock gates on clk_core are enabled from one counter, and the generated clocks are defined on the gate outputs with edges of clk_core, so both rise on the phase-0 edge. Divided insertion also stays within a gate delay of clk_core insertion.
     - ``tests/divider_phase_tb.sv`` after reset and after scan shift, and timing of the paths among the three clocks at SS and FF
   * - 3
     - ``rst_core_n`` falls in mid-traffic. The counter was held at zero in reset, so clk_div2 and clk_div4 stopped, and their synchronously reset flops, ``tx_out_valid`` among them, kept their last values through the reset and into the first cycle after it.
     - serious
     - The counter keeps running in reset, and the three core domains leave reset together on one phase-0 edge.
     - bench run core_reset, in mid-traffic, with a sample accepted in the first slot after the reset
   * - 4
     - ``rst_core_n`` pulses alone while software has loaded half of the shadow bank. The core made bank A active, so half-written coefficients went on air and later writes meant for the shadow hit the live bank.
     - serious
     - Commands name their bank, and a command aimed at the active bank ends with ERROR. After a core reset no bank is active and the output is zero until the first activation has taken effect.
     - bench run core_reset in mid-load, and the ERROR checks of bench run swap
   * - 5
     - ``hresetn`` asserts while an activation crosses into clk_core. The reset cleared the command register while the core sampled it, so the core could act on bank A and set 0, or on a mix of old and cleared bits.
     - serious
     - The command fields and the line buffer are held stable during a command and are not cleared by ``hresetn``, so a command in flight is carried out whole or not at all.
     - bench run hclk_reset in mid-command, with the active bank and set either the old or the commanded ones
   * - 6
     - Operation resumes after scan shift without a reset. The AHB state machine can wait for an acknowledge that never comes, a shifted request can start a command nobody issued, and during the shift the macros' enables come from shifting flops and overwrite both banks.
     - serious
     - Both internal resets are held asserted while ``scan_mode`` is high and are released through their synchronizers. Every macro's chip enable is held off by ``scan_mode``.
     - bench run scan_exit, the scan shift simulation through every chain, and ``tests/divider_phase_tb.sv``
   * - 7
     - The capture columns stacked four 42 um macros with 5 um halos, 168 + 3 x 5 = 183 um in an outline 180 um tall.
     - serious
     - The capture macros moved to the south-west and south-east corners as two rows of two mirrored pairs. Halos apply only to pin and logic faces, and other faces abut or keep 2 um.
     - first floorplan and placement run, and the floorplan check in CI
   * - 8
     - With each coefficient pair stacked two high (about 104 um with halo), the band below had room for 13,000 um² where the logic needed about 15,700 um² at 66%, so the arrays could not sit west to east in data order.
     - minor
     - The three pairs stand side by side along the north edge, each above its own array, and the arrays share a full-width middle band.
     - first placement run, with utilization by region recorded
   * - 9
     - An 11.6 um pin channel between capture macros leaves rows too narrow for tap cells, so a read mux or hold buffer placed there breaks the tap rule.
     - minor
     - Pin channels narrower than 14 um get hard placement blockages, and the read muxes and hold buffers sit on the logic side.
     - early sign-off check on the placed design, tap rule
   * - 10
     - The weight path budget of 330 ps left out the lane select and the skew. Recomputed, about 280 ps remain for the wire from the macro pins to the register at the pin edge.
     - minor
     - The budget is corrected in the specification's Sizes and margins section.
     - routed timing at SS on the macro-to-register paths

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - An AHB write in the first hclk cycles after ``hresetn`` rises is lost, yet answered OKAY. ``hresetn`` reached the slave through a synchronizer, so the slave was still held in reset for those cycles while its outputs showed a completed transfer.
     - serious
     - The fabric releases ``hresetn`` synchronously to hclk, and it is used directly as the synchronous reset of the hclk logic. The slave accepts the address phase that ends on the first edge that samples ``hresetn`` high.
     - bench run hclk_reset, with a write in the first cycle after the reset read back
   * - 12
     - Commands crossed with a toggle handshake, on the grounds that an absolute command can be delivered twice without harm. After a reset of one side alone the toggles disagree and the core sees a new request. A write line then rewrites a line with a line buffer that software has half refilled, and an activation can make a bank active by itself after a core reset.
     - serious
     - Commands cross with a four-phase handshake in which request and acknowledge both return to zero, so a reset of one side alone cannot raise a request. A command is carried out at most once.
     - bench run hclk_reset in mid-command with the line buffer half written afterwards, and bench run core_reset, which checks that no bank becomes active by itself
   * - 13
     - After a core reset and the first activation with boundary B, outputs B to B + 3 used layer outputs that were computed before B, when no set was active.
     - serious
     - The output stays zero through B + 3 of the first activation after a core reset, and output B + 4 is the first that the network drives.
     - bench run core_reset, and bench run workload from its first activation
   * - 14
     - After scan shift the divider counter holds whatever bits were shifted in, and the phase in which the core left reset depended on them.
     - serious
     - The counter loads phase 0 on the clk_core edge after the synchronized reset request falls, while the core is still held in reset, and the core leaves reset on the second phase-0 edge after that load. The same load also takes a netlist that starts unknown out of X.
     - ``tests/divider_phase_tb.sv`` after scan shift with the counter left at 1, 2 and 3, the four-state simulation on RTL and netlist, and bench run scan_exit at the ports
   * - 15
     - A capture write and an AHB read that meet on one SRAM in one clk_div4 cycle had no stated outcome. The single-port macro cannot serve both, so either a captured pair or the read could be lost.
     - serious
     - The write goes first, and the read is served in the next cycle, which has no write. It returns the pair stored then.
     - bench run capture, with a read during a running capture and a check that the record keeps 4,096 consecutive slots
   * - 16
     - The binary point of the biases was not defined. Read literally, a 16-bit bias added at the accumulator's binary point spans only about ±0.25 at a scale exponent of 7.
     - serious
     - Biases are Q6.10 and are shifted left by the layer's scale exponent before they are added.
     - bench runs workload and saturation, both with nonzero biases and scale exponents above 0, compared with the model

Found in verification
---------------------

These faults were found by the project's own simulations and the sign-off command after the plan was fixed. Each was fixed in the design, and the test that found it stays in.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - A netlist started with every flop unknown kept the divider counter unknown for ever, because the counter had no reset and its gate form fed back its own value. clk_div4_out, tx_out_valid and tx_out_data stayed unknown after reset.
     - serious
     - The counter loads phase 0 at the end of every reset request (case 14).
     - four-state simulation on the synthesized and routed netlists
   * - 18
     - A command issued in the first hclk cycle after a core reset could be carried out by the core and still end with ERROR, because the bus side also answered ERROR on its own delayed copy of the core-reset flag.
     - serious
     - The response comes only from the core's result, which is ERROR exactly when the core was in reset as the command reached it.
     - bench run core_reset, 40 commands placed across the release
   * - 19
     - STATUS could show CORE_RESET together with an active bank for a cycle, since the two crossed on separate synchronizer bits.
     - minor
     - The active-bank fields read 0 while CORE_RESET reads 1.
     - bench run core_reset

   * - 20
     - A core reset that began after the core had accepted an activation and raised its acknowledge, but before the AHB-Lite response, cleared the boundary register while the hclk side was still taking it. The write ended with OKAY and SWAP_SLOT read 0 instead of B. The interface did not say when a command's answer is fixed.
     - serious
     - The boundary register has no reset, so it holds B while the acknowledge is high. The interface now says that a command the core has finished keeps its answer, and that the reset then drops the activation like any pending one.
     - bench run core_reset_activate, a core reset swept across an activation one clk_core cycle at a time; the fault that restores the old reset fails it

Found in closure
----------------

These findings come from the closure record, the clock table, the hand-off checks and the fault tests of the specification's rules, all run on the frozen outline. Figures name the run that gave them (runs 8 to 11 are in the run table).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - Hold at FF sat within 10 ps of the limit in both modes (+6.7 ps on a scan hop into a carry register, +6.0 ps from ``scan_in[0]`` in scan shift, run 8). A chip-level flat timing run reads hold inside a block a few ps worse than the block alone.
     - moderate
     - A hold ECO stage on the routed database puts delay cells at every FF hold endpoint under 18 ps where SS setup has room, and reroutes only the touched nets. Synchronizer stages and clock nets are left alone.
     - hold ECO stage and its route check in the flow; sign-off slack check at FF (+14.6 ps in both modes on the run-9 layout)
   * - 22
     - The committed views could not be held equal to a rebuild, because the GDS carried the time of its writing.
     - minor
     - The GDS is streamed without time stamps. The manifest of the large views is built by make and held equal by sign-off like the LEF and Liberty files.
     - sign-off rebuilt check
   * - 23
     - The hand-off SDC files sourced a script of the sign-off setup, so a chip team could not read them.
     - moderate
     - The hand-off SDC of each mode is written by the timer from the routed block, with each port budget's reference register named. It times the block to the same slack as the project's constraints.
     - ``make views``
   * - 24
     - Neither the bench nor the divider phase simulation checked that the divider counter loads phase 0 at the end of a reset: a counter that never loaded passed both, because the release window allowed 1 to 12 cycles.
     - serious
     - The bench checks that edge 0 is clk_core edge 11 after every release, and the divider phase simulation checks the load on the edge after the synchronized request falls, and the release 9 edges later.
     - faults ``rtl_divider_no_phase_load`` and ``rtl_divider_no_scan_reload``
   * - 25
     - The clk_core skew between launch and capture registers, with the 5% derates applied, reaches 56 ps at SS against the 60 ps limit (clock table). It is set by the coefficient macros, whose clock pins are reached about 37 ps before the registers that take their read data. Sign-off's own clock check reads less, because it counts the spread at the port registers.
     - minor
     - None yet. Delaying the macros' clock with a buffer on their leaf net would cut it, at the cost of setup on the SRAM read path (+39.9 ps at SS in the closure record), so it is left as it is.
     - clock table, ``make clock-table``
   * - 26
     - The block's Liberty models give clock-to-output delays and clock insertion without derates, and leave out the latency-free maximum delays on ``rst_core_n`` and ``slot_strobe``. A chip team reading them as derated figures would be optimistic by up to 5%.
     - minor
     - The integration notes state how the models were written, and the Liberty check compares each arc with the flat routed timing of the block at SS, TT and FF.
     - ``make check-liberty``

Release 1.1
-----------

These findings come from a review of release 1.0 and from the work on the outline and spare cells of release 1.1. Runs 13 to 17 are in the run table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 27
     - ``make signoff`` in a clean clone with an empty build folder stopped at once ("md5sum: build/synth/dpd.v: No such file or directory"), because no rule made the layout's netlist. ``make closure``, ``make pin-list``, ``make ir-corners`` and ``make check-vt`` read layout products that they did not name.
     - moderate
     - The floorplan stage depends on the synthesized netlist. The closure record builds the routed layout when it is missing and otherwise reads it as it stands, so that a planted constraint fault is timed on the same layout. The pin list, IR corners and SLVT count name the files they read.
     - run 15, ``make signoff`` with ``--record`` from an empty build folder in a clean clone; ``make -n`` of ``views``, ``closure`` and ``clock-table`` from an empty build folder, each of which starts with synthesis
   * - 28
     - The README named a tag ``v1.0`` that the repository does not hold.
     - minor
     - The README names release 1.0 by its commit, dfd55c8, and says how to rebuild it: check out that commit and run ``make release``.
     - README
   * - 29
     - The forwarded clock's scan-shift hold at FF read +7.7 ps in the closure record and +24.7 ps by sign-off on the 1.0 layout. Traced on that layout: the port's budget refers to a register (``-reference_pin``), and the router's timer paired the port with that register's late clock edge (156.2 ps) with a 7.1 ps reconvergence credit, on a register that the record had picked before reading parasitics (3.3 ps); sign-off's timer paired it with the early edge (133.3 ps) and no credit. Neither is the budget that the integration notes give the chip, which counts from the mean arrival of the clock at the block's registers (144.0 ps at FF). Counted from the mean, the hold is +14.8 ps by the project's parasitics and +13.9 ps by sign-off's, so sign-off's +24.7 ps overstated it by about 11 ps, and ``tx_out_data[15]`` at FF reads +47.0 ps against the +57.7 ps that the notes quoted.
     - moderate
     - The closure record counts every output delay from the mean arrival, reads the parasitics before and after the constraints, and prints the means it used. The integration notes quote the port margins from the record.
     - ``make closure``; on the 1.1 layout ``clk_div4_out`` reads +7.4 ps at FF in scan shift by the record and +18.8 ps by sign-off (row 35)
   * - 30
     - Removing the reset of one 16-bit register (row 20) took synthesis from 48,717 to 47,363 cells and moved the worst setup path. The parent of that change is commit 8a49a0e, which differs in that register alone. At the default seed the netlists differ by 740 logic cells, 669 inverters and +55 buffers, with the flops unchanged, and by flavour RVT rose by 2,556 while LVT fell by 2,794 and SLVT by 1,116. Over four seeds of the synthesis tool's gate order, the old RTL gave 47,669 to 48,717 cells (mean 48,114) and the new RTL 47,363 to 49,707 (mean 48,192), and the tool's help says that results move with gate order by some 2% either way.
     - minor
     - None in the RTL: the swing is the mapper's draw of gate order, not the removed reset, whose logic is never on a critical path. A later fix should expect a swing of up to 3% in cells and a moved worst path from any RTL edit.
     - run 16, both RTL versions at four seeds
   * - 31
     - The sign-off power report gives 91.7 mW for the 22 macros. Read from its breakdown, that is the macros' Liberty power (43.7 mW at TT) plus the specification's macro powers (48.0 mW), which the locked limits list under the power section's macro powers and which the sign-off command adds to each macro's Liberty power, as its help states. The macros' power is therefore counted twice, and the power and IR figures are pessimistic.
     - minor
     - The README and the integration notes give both figures: the sign-off's, and the project's own with the macros counted once at the specification's figure (the sign-off total less the macros' Liberty power). The sign-off command does what its help says, so no 'tool:' row is written, and since no power limit fails, a pending row would have nothing under it.
     - sign-off power report, figures power_mw and macro_power_mw
   * - 32
     - The 1.0 core was 63.2% by the floorplan's own sum, not the specification's 66%, since the floorplan script rounded the height up to whole 16-row steps after widening the core to the coefficient band.
     - moderate
     - The outline of release 1.1 takes the width from the coefficient band with 17 um channels and the height from the sum at 72%, rounded down to 16-row steps: 250.506 x 155.520 um of core (72.9%), 254.826 x 159.840 um of die (40,731 um², 12.8% less). The north and south keep-outs of the macros are 2 um, since no signal pin faces them, and soft blockages keep cells out of the three coefficient channel mouths. The floorplan check fails under 66% and outside the 1.4 to 1.6 aspect, and was seen to fail on the 1.0 outline.
     - ``make check-floorplan``; runs 13 and 14 (candidates), runs 15 and 16
   * - 33
     - The first layout with spare cells gave every spare input a tie cell of its own: repair split the shared tie nets and added 778 tie cells. On that layout the early sign-off run also found the 86 spare flops' clock pins without a clock, which it did not find once each group kept one tie net; why the two differ was not traced.
     - minor
     - Each group's tie cell and tie net are held from repair once connected. ``make spare-list`` fails when a spare input is not on its group's tie net, when a tie net reaches another cell, or when a register clock pin without a clock is not a spare flop's. Seen to fail on the per-pin-tie layout (774 failures) and on a database with one spare input and the capture acknowledge's clock pin disconnected (2 failures).
     - ``make spare-list``
   * - 34
     - The kit has no 2-input multiplexer cell.
     - minor
     - Each spare group holds an AO22, which makes a 2-input multiplexer with one of the group's inverters on the select.
     - *Campobasso-DPD spare cells*
   * - 35
     - The forwarded clock leaves little hold margin, both to a neighbour and in scan shift. Counted from the clk_div4 mean at FF, ``tx_out_*`` hold is +40.2 ps (10 ps uncertainty inside), so the data changes no earlier than about 50 ps after the mean, and ``clk_div4_out`` reaches its pin about 31 ps after the mean: about 19 ps remain for the neighbour's wires, its insertion after the pin and its flops' hold time. The 1.0 integration notes said about 30 ps; counted from the mean, 1.0 also left about 19 ps. In scan shift, where ``clk_div4_out`` is data timed against the scan_clk mean, its hold at FF is +7.4 ps by the closure record. The clock-tree stage aims the port's early edge 10 ps past the late register mean by wires estimated from placement; one delay cell met that aim by 3 ps, and on the routed layout the edge lies only 8.2 ps (SS) and 9.0 ps (FF) past it.
     - moderate
     - None in the block for release 1.1: both holds are met, and more delay on the port would take from the neighbour's margin what it gives to scan shift. The integration notes give both figures and ask the chip to time the stream transfers from the block's Liberty models with its own insertion.
     - closure record, sections 2 and 2a
   * - 36
     - At 72.9% the static IR drop at SS reaches 2.81% on VDD against 3%, at the layer-2 bank-A coefficient macro, with the macros' power counted twice (row 31). A narrower outline with 14 um coefficient channels (75.6%) has only 8 bumps of each rail over it on the assumed 50 um checkerboard, against 10, and failed the limit at SS (3.62% and 3.72%) and on VSS at TT (3.08%).
     - minor
     - The outline stops at 72.9%. The limit depends on the assumed bump grid, so the chip's real bumps need the analysis again.
     - ``make ir-corners``; runs 14 and 15
   * - 37
     - The floorplan check failed the 72.9% outline, whose density was chosen: its placement utilization bound was 72%, set around the specification's 66%.
     - minor
     - The bound is 77%, the densest placement that routed clean and met timing in run 14 (76.6%). The floorplan-sum check fails under 66%, and the placement bound was seen to fail at 73.9% with the old figure.
     - ``make check-floorplan``
   * - 38
     - Two make runs in one build folder at once race on the stage checksum files ("mv: cannot stat 'build/layout/pins.md5.new'"), and a stage can then be reported as changed or stop.
     - minor
     - None in the flow. Run one make at a time in a build folder; parallel work uses its own clone and build folder.
     - seen in run 14

Release 1.2 plan review
-----------------------

The plan of release 1.2, a metal-only functional change on release 1.1, was reviewed against the requirements, the released interface, the control and capture RTL and the spare cell list before the change was written. Each case below was fixed in the plan. Bench runs ``trigger`` and ``trigger_resets`` belong to the patched testbench of release 1.2 (``eco/tb.patch``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 39
     - TRIGGER was ORed with the synchronized pin ahead of the edge detector. With ``slot_strobe`` resting high, with TRIGGER left at 1 from an earlier write, or with ARM and TRIGGER on one clk_div4 edge, no rising edge is seen while the capture is armed, and it never starts.
     - serious
     - The synchronized TRIGGER level joins the start condition beside the strobe's edge (start = armed and (strobe rise or trigger)), so order and a high pin no longer matter and a write of 0x3 works.
     - bench run trigger: 0x3 with the strobe low, TRIGGER before ARM, TRIGGER with the strobe resting high
   * - 40
     - The programming sequence waited for CAPTURE_RUNNING, which lasts 11.1 us. Software that reads STATUS every 30 us never sees it, TRIGGER stays 1, and the next captures start at once.
     - serious
     - TRIGGER clears once the hclk side sees the capture running, and the sequence waits for CAPTURE_DONE.
     - bench run trigger: CAPTURE reads 0 once the capture runs, and a second ARM without TRIGGER waits for the strobe
   * - 41
     - A frozen check with the spare cells excepted excuses nothing that a used spare needs, since base layers and placement compare type and place, but it would pass a spare moved by detailed placement or resized for drive, which needs new base masks.
     - serious
     - No exception. Planted faults move one used spare flop by a site and resize another.
     - sign-off frozen on the ECO layout; faults ``eco_spare_moved`` and ``eco_spare_resized``
   * - 42
     - The frozen check kept the upper masks, but the touched nets are rerouted on M2 to M7, and the router moves neighbours and clock trunks whatever their wire type, so M6 or M7 change and the check fails.
     - serious
     - The check holds exactly the masks that the change leaves, at least M8, M9 and their via. The touched nets are routed below M6 with every other net held as special wiring, and the changed masks are counted per layer.
     - run 19, ``runs/masks-1.2.tsv``
   * - 43
     - ``hresetn`` can clear TRIGGER one hclk cycle after it is set, shorter than a clk_div4 cycle, so the capture may or may not start.
     - minor
     - The interface allows both outcomes, and the bench accepts either and checks that the block stays consistent.
     - bench run trigger_resets: ``hresetn`` in the cycle after a TRIGGER write and after a 0x3 write
   * - 44
     - The spare check fails on any spare input that is not on its group's tie net, so it fails on the ECO layout by construction.
     - minor
     - The check reads the ECO's table of changed connections, holds the free cells tied and the used ones on their new nets, and lists the used cells.
     - ``make eco-spare-list``; seen failing on a table without one used cell's rows

Release 1.2
-----------

These findings come from the work on release 1.2. Runs 18 to 21 are in the run table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 45
     - An incremental reroute of the touched nets on the routed database left 0 violations but changed 12 masks, M2 to M7 and V1 to V6, since 8 touched nets took M6 or M7. Taking the global router's capacity off M6 and M7 changed nothing, and lowering the routing layers to M5 on the routed database made the detailed router report 155,626 violations.
     - serious
     - The touched nets are routed in a session of their own from DEF, with every other net held as special wiring, and spliced back. A new load joins the copy of its signal whose wires stay below M6. 8 masks change, M2 to M5 and V1 to V4.
     - run 19, ``make eco-masks``
   * - 46
     - The sign-off's frozen check counts the new V1 vias on M1, though the GDS's M1 shapes are unchanged, because the vias' M1 enclosures lie inside the cells' M1 pins.
     - minor
     - The frozen check holds V5 to M9. The mask count shows M1 unchanged, and the documents name M2 to M5 and V1 to V4 as the changed masks.
     - sign-off frozen; ``runs/masks-1.2.tsv``
   * - 47
     - The abstract LEF of release 1.1 obstructed the routed shapes of each layer, not the whole layer, so a metal-only change rewrote its obstructions and could fill gaps that a top had routed through.
     - moderate
     - The abstract blocks each layer in use over the whole block, with its pins in name order. Release 1.1's abstract is rewritten so, and release 1.2's equals it.
     - sign-off rebuilt (``views/1.1/dpd.lef`` against the ECO's abstract)
   * - 48
     - The first ECO layout took write data bit 1 from the ``ahb_hwdata[1]`` port's own net, whose buffer net runs on M6 and M7, so the port met logic with no buffer (sign-off electrical, port_buffers).
     - moderate
     - A port's own net feeds only buffers: the bit comes through the trigger group's spare BUFx2.
     - sign-off electrical
   * - 49
     - A layout read back from its DEF times some clock nets a few ps slower than the router's own database: the worst clk_core setup path reads +25.2 ps against +26.8 ps, the clock root net extracting to 57 resistors and 2,284 ohms against 50 and 2,009. Why was not traced.
     - minor
     - Release 1.2's database is read from its spliced DEF, so its closure record is compared with release 1.1 read back the same way (``make eco-base-closure``). The sign-off reads the DEF of both.
     - ``runs/closure-1.1.tsv``, run 19
   * - 50
     - The project's equivalence proof of the ECO netlist against the changed RTL ended with no answer (exit 2) after 13 minutes. The checker pairs registers by name and found no partner for the three spare flops, and with the names given it still found no relation, since the hints that guide it lead to the changed RTL's own synthesis, from which the routed netlist does not descend.
     - minor
     - The ECO stage writes the RTL register that each used spare flop builds, and the proof's copy of the netlist takes those names. The proof runs in two steps: the changed RTL against its synthesis, and that netlist against the routed one. Seen to fail on a copy with the start gate's TRIGGER input tied low, which ended with no answer (exit 2) rather than a counterexample and so failed the target. The sign-off's own equivalence check pairs the flops unaided.
     - ``make equivalence-eco``
   * - 51
     - An ARM written while the synchronized core reset is high is dropped, which the interface did not say.
     - minor
     - The interface states it, with the TRIGGER that a core reset keeps.
     - bench run trigger_resets
   * - 52
     - The DRC sample of release 1.1 showed 220 GATE.S.1 markers, a rule that release 1.0's windows did not show. They are 20 places of 11 markers, all in rows at the edge of a placement area (the die's bottom row, the row above the capture macros and the row below the coefficient macros). At each, a gate of an AO332x1 edge or of a FILLERxp5 ends 0.5 to 1.5 nm short of its neighbours at an end that no gate in the next row continues, and the deck measures the two outer gates past it. The gates are on the 54 nm pitch. No spare cell, tap or macro shape is involved. The whole die of release 1.0 has 6 such places, none in its windows, and release 1.1 has 27, because its row above the capture macros moved 3.2 um closer to them and holds 24 AO332x1 (1.0: 3), and its last row below the coefficient macros has the other orientation. The stock gcd block of the flow shows 22 markers of the same kind.
     - minor
     - None. The rule is one that stock blocks break, and the sign-off does not judge it. The study ran the sign-off's deck on 1.1's windows and on a rebuild of 1.0, the rule's operations on both whole dies and the stock block, and placed abutment tests of the two cells, which mark with the gate end free and not with a row above.
     - DRC sample of runs 17 and 20
   * - 53
     - CI on the first release candidate failed at release 1.1's routed-netlist proof: with no list of renamed registers, the script that copies the netlist read the whole netlist as the list, renamed nothing else and stopped ("0 of 369451 listed registers renamed").
     - minor
     - The script tells the list from the netlist by file name. Release 1.1's proof and release 1.2's both passed again, and CI passed on the release commit.
     - ``make equivalence-final``, CI
   * - 54
     - Register groups gated on their load enable alone block the synchronous resets and hardware clears. On scan exit the held reset acts only after scan_en falls, when such gates are closed, so the activation request keeps its shifted bits and the core leaves reset with a random bank and set active, hresetn leaves ARM and TRIGGER set, TRIGGER is never cleared by the running capture, and a core reset in mid-capture leaves the counters running.
     - serious
     - A gate's enable is its group's whole next-state condition, the load with every synchronous reset and hardware clear. The capture state and count are gated with ``rst_div4`` in the enable. The activation request, whose bits load under different conditions, and ARM and TRIGGER, which are single flops, stay ungated. Seen to fail on a copy of the RTL and of the netlist with ``rst_div4`` taken out of the capture state's gate.
     - ``make verify`` (four-state after reset and after scan exit on the RTL and both netlists, scan exit of the routed netlist without a port reset), sign-off gatesim from random starts, bench runs trigger, trigger_resets, hclk_reset, core_reset and scan_exit
   * - 55
     - A gating check that expects the capture macros idle and the shadow banks quiet in the workload run would fail on a correct design, because the locked run records a capture of 4,096 slots, reads it back and swaps every layer three times.
     - moderate
     - The gating check takes the expected edges from the run itself: a capture macro in its 512-slot window and its read cycles, a bank while active, in the two slots before each boundary at which it becomes active, and in its command cycles, and each register gate on its enable. Seen to fail on three planted faults with a gate tied open.
     - ``make gating-check``, ``make gating-check-fault``
   * - 56
     - The capture's sample and feedback registers load on every clk_div4 edge and take pair 0 on the start edge, before the capture is running. Gated on the running bit, word 0 of every record would hold a stale pair.
     - moderate
     - These registers, like the datapath's operand, weight and accumulator registers, load on every cycle and stay ungated.
     - bench runs capture, trigger and workload (pair 0 checked) on the RTL and, in sign-off gatesim, on the routed netlist
   * - 57
     - Sign-off gatesim of the first revision B layout failed bench run scan_exit from three of four random starts. At scan exit the coefficient banks' chip and write enables still held shifted bits, and the first clk_core edge, inside the core reset that scan exit starts, wrote words of the banks (three words in the project's scan exit test, four in gatesim) before the reset cleared the enables. A macro gate passes that edge exactly as the free clock did, so releases 1.0 to 1.2, with the same enables, can make the same write; their sign-off runs did not show it, and this was found by reasoning, not by a run of those releases. The capture macros had the same path through the running bit.
     - serious
     - Every SRAM is held off by ``sram_hold``, which is high from the core reset request on until ``rst_core`` falls. ``rst_core`` and the divided resets are themselves scan flops that hold shifted bits at the first edge, so the hold also takes the reset synchronizer's request, which ``scan_mode`` asserts at once. A first change that held the coefficient enables off with ``rst_core`` alone still let three writes through, because ``rst_core`` held a shifted 0 at that edge. The scan exit test counts every SRAM write from the shift on, and was seen to fail with 3 writes on both layouts before the final change.
     - ``make sim-scan-exit``, sign-off gatesim run scan_exit from random starts
   * - 58
     - The control unit bench drove the first transfer of some steps at the hclk edge itself. With the address phase register behind a gate, the gate took the old inputs while the ungated state machine took the new ones, and the bench hung.
     - minor
     - The bench drives 0.1 ns after each edge, as its other steps did. INFO reads version 2 there too.
     - ``make sim-units``
   * - 59
     - Release 1.2 draws 134.4 mW at TT on the workload run, and 28.0 mW of it goes into macro clock edges with the chip enable off: 12.9 mW in the shadow coefficient banks and 15.1 mW in the capture macros, which run on every edge though a capture writes one pair at a time (run record *Release 1.2's power by class*).
     - moderate
     - Revision B clocks each macro through a gate that opens only on the edges at which its chip enable is 1, and gates 18 register groups that load under one enable. The project's sign-off configuration holds power_mw at most 112 mW.
     - sign-off goal power_mw, ``make gating-check``, ``flow/power_classes.py`` against release 1.2

Three-channel derivative
------------------------

The plan of the derivative ``dpd_h3`` was reviewed against the requirements, the released RTL at three hidden channels, the vector generator, the locked testbench, the floorplan script and release 1.1's outline study before the work began, and each case was fixed in the plan. The review found the RTL sound at three channels. Rows 69 and 70 come from the work itself, and runs 27 and 28 are in the run table.

.. list-table::
   :header-rows: 1

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 60
     - The testbench instantiates ``dpd`` with no parameter and reads a fixed vector folder, so a testbench that changes only HIDDEN and the folder simulates six channels, and the derivative's netlist has no module ``dpd``. A wrapper would add a level and move every instance path that the constraints and the sign-off configuration name.
     - serious
     - The derivative's top ``rtl/dpd_h3.sv`` is generated from revision B's top (module name and HIDDEN default only), and its testbench is generated from the locked one with three changes: HIDDEN, the module and the vector folder.
     - the derivative's testbench on the RTL, the synthesized and the routed netlist (sign-off bench and gatesim), ``make check-generated`` in CI
   * - 61
     - The vector generator's saturation case set unit weights on hidden channels 4 and 5, which do not exist at three channels, and its bias lists assumed six channels.
     - serious
     - The generator takes the channel count, and picks channels relative to it. The six-channel vectors stay byte for byte the locked ones.
     - ``make test-model``, ``make check-cases``, sign-off lock
   * - 62
     - An outline of about 232 x 155 um from the area alone does not fit the macros, and release 1.1's narrower candidate failed static IR drop at SS with macro power that does not shrink with the channel count.
     - serious
     - The outline was chosen from three routed candidates, each judged at placement, at global route and by static IR drop at TT, SS and FF, with revision B's outline as the fallback. The chosen die becomes the derivative's die-area goal.
     - run 27; sign-off goal die_area_um2 and ir, ``make ir-corners LEVEL=dpd_h3``
   * - 63
     - Editing revision B's floorplan script for the derivative changes revision B's inputs, and signing off revision B again would silently replace a released layout.
     - serious
     - The build takes the level as a parameter, and the derivative has its own floorplan script and targets. The release run compares revision B's routed database with release 2.0's by MD5.
     - ``make release`` (revision B's MD5 line)
   * - 64
     - The 256-bit coefficient write bus and the six 256-bit read buses do not shrink while the free rows do.
     - risk
     - Each candidate's global route was judged for overflow and full windows.
     - run 27 (no overflow in any candidate), ``make pictures LEVEL=dpd_h3``
   * - 65
     - A hand-off netlist that keeps the hierarchy would hold modules such as ``dpd_control`` with contents other than revision B's, so a library holding both blocks would have two definitions of one name.
     - serious
     - The derivative's netlist is flat, with the one module ``dpd_h3``, and the views check compares its module names with revision B's netlist.
     - ``make views LEVEL=dpd_h3``, seen to fail when given revision B's netlist twice
   * - 66
     - The layer scales (7, 7, 6) suit six channels. At three, each output sums half as many products, so the ReLU6 and saturation limits are reached far less, and mutants there can survive.
     - serious
     - The scales are set per channel count, so that every limit reached at six channels is reached at three, at both ends, by the case statistics. A raised ReLU6 threshold survived the first mutation run of the derivative, and the invalid case's scales were set so that every channel lands just above 6.0 at times.
     - case statistics in ``make check-cases``, a model test, sign-off mutants of ``signoff/dpd_h3.toml``
   * - 67
     - At three channels multiplier slots are empty for the first time (layer 2 lane 6 in phase 3, layer 3 lane 4 in phases 2 and 3), so the padding branches of the lane and group maps have never run.
     - serious
     - Every derivative run fills every unused lane, slot, bias half and scale bit with random non-zero bytes, which must not reach the result. The padding branches sit in constant functions, which the coverage tool evaluates while elaborating and does not count, so coverage cannot show them. A leak of the empty-slot products planted in a copy of the RTL failed the workload and swap runs.
     - the derivative's testbench, ``make test-model``
   * - 68
     - The gating check ran on the RTL only, and the scan exit writes of revision B's first layout could occur on releases 1.0 to 1.2.
     - moderate
     - The gating check runs on the routed netlists of both levels, and revision B's scan exit test ran on release 1.2's own routed netlist, which wrote SRAM words (erratum of release 1.2 in the integration notes).
     - ``make gating-check-netlist``, ``make gating-check-netlist-fault``, ``make sim-scan-exit-1.2``
   * - 69
     - The derivative's transfer into clk_div4 (layer 3's result into the output registers) keeps +93.9 ps of setup at SS against revision B's +209.1 ps. At three channels synthesis builds the output word's select as a chain of four OR3 cells, and the hold repair put two delay cells on the same path.
     - minor
     - None. The path meets its target with margin, and the closure record gives the reason against revision B.
     - ``make closure LEVEL=dpd_h3``
   * - 70
     - The netlist gating check holds each register gate's output to its own latched enable, not to the windows of the run, so a register gate tied open in a netlist would pass it.
     - minor
     - None. The RTL gating check holds the register gates to the run's windows and catches a gate tied open.
     - ``make gating-check``, ``make gating-check-fault``

491.52 Msample/s grade
----------------------

The plan of the speed grade ``dpd_491`` was reviewed against the requirements, the whole plan, revision B's closure record, RTL and power record at the new clocks before the work began, and each case was fixed in the plan. The plan's table of failing classes was an estimate from revision B's closure record. Run 30 placed and routed revision B's RTL at the grade's clocks instead, and it decided the RTL changes. Rows 71 to 79 restate the review's cases.

.. list-table::
   :header-rows: 1

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 71
     - Moving the clamp detection into the accumulate stage adds logic to the failing clk_core path from the accumulator to the layer result (the 32-bit carry-propagate add and the scale shift), while the transfer into clk_div2 keeps margin.
     - serious
     - The resolved tap-0 sum is registered and shifted in the next cycle, and the clamp stays in the transfer. In run 30 this class kept +2.1 ps only with 35.7% SLVT cells.
     - runs 30 and 31, the grade's closure record (risk accumulator_result)
   * - 72
     - The multiplier is already split into a carry-save product stage. The tight path starts at the layer's phase copy, decodes the take selects and the preload flag and steers every accumulator bit before the compressors.
     - serious
     - Each accumulator group decodes its takes and preload a cycle ahead into registers of its own.
     - first synthesis of the grade (52,446 cells), the grade's testbench on the RTL and both netlists, equivalence
   * - 73
     - Shifting every class by one core period misses the feature stage, which loses a whole clk_div4 period's difference, the hclk to clk_core bound, ``scan_in`` in the functional mode and the weight read.
     - serious
     - Run 30 measured every class at the grade's clocks. The feature stage kept +444.5 ps and needs no change. The hclk bound held at one clk_core period in run 30 (+56.6 ps) but missed by 61 ps on a later layout, and it is two periods, because the command fields are first taken on the edge after the synchronized request rises. ``scan_in`` failed by 22.7 ps at half a period through the chain heads' hold cells, and its functional budget is a quarter period with that reason.
     - run 30, the grade's closure record (ports scan_in, clock pair hclk to clk_core)
   * - 74
     - A cycle added to each layer costs a whole slot while layers start only on phase-0 edges, giving 11 slots with none in reserve, and revision B's 4-bit enable compare at slot + 13 would wrap at 11 slots and raise the network enable 16 slots early.
     - serious
     - Layer 2 counts its phase from global phase 2 and starts on the next clk_div2 edge, so the latency is 10 slots. The valid delay, the switch schedule and the enable compare derive from the latency, and the compare takes five slot bits at an offset of 15.
     - the grade's testbench (latency 10 in every streaming run, core_reset and core_reset_activate runs), sign-off goal bench_max_latency_samples
   * - 75
     - Regional reset copies and enables registered a cycle ahead as scan flops would hold shifted bits at scan exit, so ``sram_hold`` would no longer cover the first edge.
     - serious
     - The capture corners take the hold from copies of their own, flops outside the chains that the synchronized reset request sets at once and that load the next-reset term, so they hold exactly while ``sram_hold`` does. Run 30 kept +8.6 ps on this path and the grade's first layout with the new grid +1.8 ps. The coefficient macros keep the shared ``sram_hold``.
     - scan exit on the grade's routed netlist (no SRAM write), scan shift simulation, divider phase on the RTL and the routed netlist
   * - 76
     - The line read-back word (six macros' ``rd_out`` through a select into ``coef_rdata``) was untouched by the planned changes.
     - moderate
     - None needed. The path meets at SS on the grade's routed layout and stays a single-cycle path without an exception.
     - the grade's closure record (risk coefficient_read_word), the testbench's line read runs
   * - 77
     - Reading a cycle further ahead would move each macro's chip enable an edge earlier, and the gating check's switch slot B + 2L - 4 holds only for two-slot layers.
     - moderate
     - The grade reads at revision B's cycle of each layer's own phase. The specification states the grade's switch cycles (8, 18 and 28 clk_core cycles after slot B - 4) and the gating check derives them from the level's layer span.
     - ``make gating-check LEVEL=dpd_491`` and its planted faults, ``make gating-check-netlist LEVEL=dpd_491``, revision B's window rule seen to fail on the grade
   * - 78
     - Revision B's power at four thirds of the rate with the grade's macro figures is about 138 mW, and a few thousand new clk_core registers reach the 150 mW goal.
     - moderate
     - The grade adds about 560 registers, not 3,500, and the threshold recovery returns SLVT cells to LVT. The goal stays in the grade's configuration.
     - sign-off goal power_mw of ``signoff/dpd_491.toml``, power by class against revision B
   * - 79
     - A latency field in INFO that reads 8 at the default, or generate blocks around revision B's registers, change revision B's netlist.
     - risk
     - INFO bits 23:16 give the added pipeline cycles (0 at the default), and the new registers sit in generate blocks of their own. Revision B's and ``dpd_h3``'s synthesized netlists are byte for byte the released ones.
     - ``make release`` MD5 lines for revision B and ``dpd_h3``

Ten-macro derivative
--------------------

The plan of the derivative ``dpd_m10`` was reviewed before the work began, and each case below was fixed in the plan. The project's capture test (``make capture-test LEVEL=dpd_m10``) reads every lane at every slot of one word while a capture runs and compares each read with revision B's outcome.

.. list-table::
   :header-rows: 1

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 80
     - A read of a pair that is already staged but whose word is not yet written would return the previous record's pair, where revision B, which writes every second slot, returns the new one. INFO reads the same on both, so software could not tell which block it reads.
     - moderate
     - A staged pair is read from its lane's staging register (the staging bypass), so a read during a running capture returns what revision B returns from the same slot, with revision B's wait states.
     - ``make capture-test LEVEL=dpd_m10``, and its planted fault with the bypass removed, ``make capture-test-fault LEVEL=dpd_m10``
   * - 81
     - Writing the word on the edge that takes lane 7 would send ``fb_in_data``, whose minimum input delay is 0, straight to 32 data inputs of each feedback macro, which would need about 315 ps of hold delay at FF.
     - minor
     - Every lane is staged, lane 7 included, and the word is written on the next edge, so every capture data input comes from a register. CAPTURE_DONE still rises on revision B's edge, c + 4,096.
     - routed hold at FF in the sign-off, the hold of the capture data inputs in the derivative's closure record, and the end-of-record case of the capture test
   * - 82
     - The 6 mW figure for a 256x256 capture macro has no source in the requirements, and the kit's Liberty gives that macro the clock energy and leakage of the 256x64.
     - minor
     - The derivative's locked limits set the figure, derived from the four 256x64 macros whose bits the macro holds at the same write rate per bit (4 x 1.5 mW), so the 48 mW total stands. The specification states it as conservative against the views.
     - sign-off ir at TT, ``make ir-corners LEVEL=dpd_m10``
   * - 83
     - The plan kept revision B's outline because the coefficient row over the capture corners set the least height. That stack needs only about 135 um and one tapped row (148.8 um), so a smaller outline would raise utilization.
     - minor
     - The height is set by the 1.4 to 1.6:1 aspect. The coefficient band sets 254.826 um of die width, which asks for at least 159.27 um of die height, 154.95 um of core inside the 2.16 um margins, and 155.52 um in whole 16-row steps. That is revision B's core, and 35 steps would give 1.64:1. The *Campobasso-DPD specification* derives it (Ten-macro derivative, Outline and capture records).
     - ``make check-floorplan LEVEL=dpd_m10`` (aspect, utilization), and the abstract check, ``make check-abstract LEVEL=dpd_m10`` (outline and pins equal to release 2.0's abstract)
