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
