Campobasso-DPD specification
============================

Campobasso-DPD predistorts the complex baseband stream of one transmit chain so that the power amplifier behind it transmits a linear copy of the signal. It takes one sample per clk_div4 cycle, 368.64 Msample/s, which serves a 100 MHz NR carrier. The transmit ASIC carries eight copies, one per chain. The block is one flat ASAP7 design of about 81,000 cells and 22 SRAM macros, closed at a 1474.56 MHz core clock with ÷2 and ÷4 clocks made on the block.

The predistorter is a causal one-dimensional convolutional network of the kind published in "A Modular 1D-CNN Architecture for Real-time Digital Pre-distortion" (RWW 2022). What you see at the ports and in the registers, including the exact arithmetic, the coefficient layout and the outcome of every reset and of requests that meet, is given in the *Campobasso-DPD interface* and is not repeated here.

Data flow
---------

Samples enter on the west edge, pass west to east through the network, and leave on the east edge. Each stage has a fixed place in the schedule and the ports are valid-only, so the network does not stall. A slot without a valid sample enters as zero.

.. list-table::
   :header-rows: 1

   * - Stage
     - Instance
     - Clock
     - Function
   * - input registers
     - ``u_datapath``
     - clk_div4
     - port flops for the sample input
   * - feature stage
     - ``u_datapath``
     - clk_div4
     - I, Q, \|x\|² and \|x\|⁴, each rounded and saturated to Q6.10
   * - layer 1
     - ``u_datapath.u_layer1``
     - clk_core
     - 4 features to ``HIDDEN`` channels, kernel 3
   * - activation 1
     - ``u_datapath``
     - clk_div2
     - final rounding step and ReLU6
   * - layer 2
     - ``u_datapath.u_layer2``
     - clk_core
     - ``HIDDEN`` to ``HIDDEN`` channels, kernel 3
   * - activation 2
     - ``u_datapath``
     - clk_div2
     - as activation 1
   * - layer 3
     - ``u_datapath.u_layer3``
     - clk_core
     - ``HIDDEN`` channels to I and Q, kernel 3
   * - output stage
     - ``u_datapath``
     - clk_div4
     - saturation to 16 bits per half, output port flops
   * - capture
     - ``u_capture``
     - clk_div4
     - feedback port flops, two records of 4,096 slots
   * - control
     - ``u_control``, ``u_command``
     - hclk, clk_core
     - AHB-Lite slave, registers, line buffer, command handshake
   * - clocks and resets
     - ``u_clock_reset``
     - clk_core
     - divider counter and gates, scan clock muxes, reset synchronizers

The feature stage widens the two input channels to four by adding the squared envelope and its square. This follows the augmented input that Section II of the published architecture describes for neural-network predistorters.

Each convolution layer is one parameterized module with Cin inputs, Cout outputs and kernel 3. Each pair of an input and an output channel is a transposed-form FIR filter, as in Section III of the published architecture. The published design gives each product its own multiplier on an FPGA and fixes the weights at synthesis or in registers. This block differs in three ways. Each 16 by 8 bit multiplier makes four products per sample at the core clock. The weights are INT8 with one power-of-two scale per layer. They are read from SRAM in every core cycle, so software can load a new set while the block runs and swap it in at a slot boundary.

Activations are 16 bits wide with 10 fractional bits, the format that Section IV of the published architecture uses. Layers 1 and 2 end in ReLU6 and layer 3 in saturation. ReLU6 is the activation that Section III reports as the better choice for this network.

The coefficients are trained off the block by indirect learning, as in Section IV of the published architecture. The capture unit gives software the two streams that training needs: the predistorted output and the PA feedback, recorded over the same 4,096 slots so that they stay aligned sample by sample. The capture starts on a slot strobe, or on a trigger that software writes.

Software loads and swaps coefficient sets through a 32-bit AHB-Lite slave. Each layer has an active and a shadow bank, and an activation switches all three layers to a named bank and set at one boundary slot.

Targets
-------

The block signs off against the targets below. Setup is checked at SS, 0.63 V, 100 C, and hold at SS and FF, each with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - setup uncertainty
     - 20 ps on clk_core, 41 ps on clk_div2, 81 ps on clk_div4, 75 ps on hclk, 100 ps on scan_clk
   * - hold uncertainty
     - 10 ps on each clock
   * - clock insertion delay
     - 380 ps on clk_core, 450 ps through the dividers
   * - clock skew
     - 60 ps within each domain, and between the launch and capture flops of every crossing among clk_core, clk_div2 and clk_div4, at SS and FF
   * - SLVT cells
     - at most 25% of cells
   * - static IR drop
     - 3% per rail
   * - latency, input port to output port
     - at most 11 slots, the same for every coefficient set, valid pattern and activation
   * - throughput
     - one sample per slot, 368.64 Msample/s

Port timing is given against the clock of each port. Inputs have a minimum delay of 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``tx_in_*``
     - clk_div4
     - 1,085
     -
   * - ``fb_in_*``
     - clk_div4
     - 1,220
     -
   * - ``tx_out_*``
     - clk_div4
     -
     - 1,356
   * - ``ahb_*``
     - hclk
     - 1,250
     - 1,250
   * - every port, scan shift mode
     - scan_clk
     - 3,000
     - 3,000

The ports are driven by a BUFx2_ASAP7_75t_R and loaded with 5 fF.

Clocking
--------

The block has five clocks. clk_core, clk_div2 and clk_div4 are related and are timed against each other as synchronous clocks, with no false path, clock group or multicycle path among them. hclk is asynchronous to them, and scan_clk runs only in scan shift.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Period (ps)
   * - clk_core
     - radio PLL, by port
     - 1474.56 MHz
     - 678.168
   * - clk_div2
     - clock gate on clk_core, every second pulse
     - 737.28 MHz
     - 1,356.336
   * - clk_div4
     - clock gate on clk_core, every fourth pulse
     - 368.64 MHz
     - 2,712.672
   * - hclk
     - fabric, by port
     - 400 MHz
     - 2,500
   * - scan_clk
     - test port
     - 100 MHz
     - 10,000

Dividers and phases
~~~~~~~~~~~~~~~~~~~

A 2-bit counter on clk_core counts 0, 1, 2, 3 and wraps. Its value during a core cycle is the *phase* of that cycle, and one slot is the four core cycles from phase 0 to phase 3. The counter enables two integrated clock gates (``u_clock_reset.u_div2_gate.u_cell`` and ``u_clock_reset.u_div4_gate.u_cell``). An ICG latches its enable while its clock is low, so the enable decoded in a cycle passes the clk_core pulse at the edge that ends that cycle.

.. list-table::
   :header-rows: 1

   * - Counter
     - clk_div2 gate enabled
     - clk_div4 gate enabled
     - The next edge starts
   * - 0
     - no
     - no
     - phase 1
   * - 1
     - yes
     - no
     - phase 2, clk_div2 rises
   * - 2
     - no
     - no
     - phase 3
   * - 3
     - yes
     - yes
     - phase 0, clk_div2 and clk_div4 rise

In the constraints, clk_div2 and clk_div4 are generated clocks on the gate outputs, with edges 1, 2 and 5 and edges 1, 2 and 9 of clk_core. Both rise on the edge that starts phase 0, and each stays high for half a core period. Every divided edge is therefore a clk_core edge, and static timing checks exactly the edges that the gates make. Because both gates decode one counter, every counter value is a legal phase, and no value can make clk_div4 rise without clk_div2.

A gate stands in the clock tree where a clk_core branch would have a buffer, so divided insertion follows clk_core insertion at both corners. A divider built from a register would add its clock-to-output delay to every divided sink instead.

Crossings
~~~~~~~~~

Paths between hclk and the core clocks, and from the asynchronous inputs, pass through two-flop synchronizers (``dpd_sync``, ``dpd_reset_sync``) or carry data that is held stable while a synchronized control bit crosses. In the constraints they are bounded with a maximum delay that ignores clock latency and are excluded from hold checks, each with its reason. They are never placed in clock groups.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Method
   * - command request and acknowledge
     - hclk, clk_core
     - four-phase handshake through two-flop synchronizers
   * - command fields and line buffer
     - hclk, clk_core
     - held stable from request to acknowledge
   * - line read back
     - clk_core, hclk
     - held stable in the core until the acknowledge has crossed
   * - status bits
     - clk_core and clk_div4, hclk
     - two-flop synchronizers
   * - capture read
     - hclk, clk_div4 and back
     - request and acknowledge through synchronizers, data held
   * - capture arm and trigger requests
     - hclk, clk_div4
     - two-flop synchronizers, the trigger through its own
   * - ``slot_strobe``
     - port, clk_div4
     - two-flop synchronizer
   * - ``rst_core_n``
     - port, clk_core
     - reset synchronizer

The four-phase handshake returns request and acknowledge to zero before the next command. A reset of one side alone can therefore not make the other side see a new request, and a command is carried out at most once. ``hresetn`` does not withdraw a command request, so the hclk side sees the acknowledge of every command that the core finishes and loads LINE or SWAP_SLOT from it whatever state the bus is in. The core acknowledges a write line on the edge on which its macro writes, so that the core reset blocks the write and the OKAY together or neither.

Resets
~~~~~~

``rst_core_n`` resets the logic on clk_core, clk_div2 and clk_div4. It runs through these steps:

1. When ``rst_core_n`` falls, the reset synchronizer on clk_core asserts at once, and the three domain reset registers (``rst_core``, ``rst_div2`` and ``rst_div4``) assert at their next edges. The divider counter keeps running, so every domain keeps its clock and its synchronous reset takes effect. The *Campobasso-DPD interface* gives the edge from which the output valid is low.
2. When ``rst_core_n`` rises, the request leaves the synchronizer after two clk_core edges. The divider counter loads phase 0 on the next clk_core edge, and the release waits for the second phase-0 edge after that load.
3. On that phase-0 edge the three domain reset registers release together. It is edge 0 of the slot count in the *Campobasso-DPD interface*.

After a core reset no bank is active, and every output before B + 4 is zero, where B is the boundary slot of the first activation. A core reset leaves the SRAM contents and the hclk side as they are, except that the capture's arm request is cleared. The trigger request is kept. The capture takes no arm request that was high on the last clk_div4 edge of the reset until it has seen the request low, and the hclk side clears a request that the capture blocks this way, so a reset too short for the hclk side to see still clears the arm. A request that rises and falls between two clk_core edges reaches the counter load before the first clk_div4 edge after ``rst_core_n`` falls, which lengthens the slot that ends on that edge, and the output stage then drops that slot's sample.

``hresetn`` resets the hclk logic. The fabric releases it synchronously to hclk, so it is used directly as the synchronous reset of the hclk flops, without a synchronizer. The AHB slave then serves an access in the first cycle after ``hresetn`` rises. The command fields and the line buffer are not cleared by ``hresetn``, which keeps a command in flight whole. The capture's arm and trigger requests are cleared.

Flops reset synchronously, except those inside the synchronizers, because ASAP7 has no scan flop with an asynchronous reset. Datapath registers (operands, weights, partial products and accumulators) carry no reset.

Scan shift
~~~~~~~~~~

The block has two modes, functional and scan shift. You select scan shift with ``scan_mode`` and ``scan_en`` both high.

.. list-table::
   :header-rows: 1

   * - Item
     - Functional
     - Scan shift
   * - clk_core and hclk tree roots
     - their ports
     - ``scan_clk``, through ``u_core_clock_mux`` and ``u_hclk_mux``
   * - divider gates
     - enabled by the counter
     - held open by ``scan_en`` on their test enables
   * - internal resets
     - from the ports
     - held asserted by ``scan_mode``
   * - SRAM chip enables
     - from the logic
     - held off in the wrappers
   * - macro clock gates
     - enabled by the chip enables
     - closed, since the chip enables are off
   * - register clock gates
     - enabled by their groups' next-state conditions
     - held open by ``scan_en`` on their test enables
   * - ``scan_out``
     - 0
     - chain outputs

In scan shift all flops shift on scan_clk through 16 chains. The chains are stitched after global placement, each within one clock tree or joined to the next by a lockup latch, and no chain ends on the first stage of a synchronizer. The clock muxes are built from kit cells so that synthesis keeps them as drawn.

In scan shift scan_clk is the only clock, and every flop and lockup latch that it reaches is in its domain. The 60 ps skew limit of Targets therefore holds, at SS and at FF, on every pair of clock pins that a path timed in scan shift joins: chain neighbours through SI, each flop and the lockup latch that it feeds, each lockup latch and the flop that it feeds, and every other pair of registers that the shift constraints time through a functional data input, among them the pairs between the core and hclk trees. A lockup latch is open while its clock is low, so a pair into it counts at the latch's rising (closing) edge, and a pair out of it from the latch's falling (opening) edge, less half the scan_clk period. The spread from the earliest to the latest scan_clk pin is reported and not limited, because no timed path joins those two pins. The spare flops, whose clocks are tied off, and the macros, whose clock gates stay closed, receive no scan_clk. ``make clock-table`` gives these figures beside those of the functional mode.

When ``scan_mode`` falls, both internal resets are released through their synchronizers, so leaving scan shift acts as a reset of both sides. The core leaves reset on a phase-0 edge, as after ``rst_core_n``. A counter value left by the shift only decides which clk_core edge becomes phase 0, because every value is a legal phase. The divider phase after reset and after scan shift is shown in simulation by ``tests/divider_phase_tb.sv``, on the RTL and on the routed netlist.

Clock gating
~~~~~~~~~~~~

Every macro and 18 groups of registers are clocked through integrated clock gates, each an instance of ``dpd_clk_gate`` (ICGx2). A gate latches its enable while its clock is low, so an enable that is 1 during a cycle passes the edge that ends that cycle.

Each macro's gate sits in its wrapper, ahead of the macro's clock pin, and its enable is the macro's own chip enable. The gate therefore passes exactly the edges at which the macro reads or writes, and a macro whose clock stops holds its read data.

.. list-table::
   :header-rows: 1

   * - Macros
     - Gate open
   * - coefficient bank of a layer
     - while the bank is active, in the two slots before a boundary at which it becomes active, and in the cycle of a line write or read-back command aimed at it
   * - capture macro pair k
     - on the edges at which a running capture writes a word of pairs 512k to 512k + 511, and on the edge of an AHB read of its window

The coefficient chip enable is registered on clk_core, so the gate's enable is an ordinary register-to-gate path. After a core reset no bank is active, and both gates of a layer stay closed until a command or the first activation. The capture's chip enable is decoded from its count and its read handshake on clk_div4. In scan shift the chip enables are held off, so every macro gate is closed. While ``rst_core`` is high, ``sram_hold`` holds every chip enable off too. It is the OR of ``rst_core`` and a flop that ``scan_mode`` sets and that loads 0, which covers the first edge after scan exit, when the enable registers and ``rst_core`` itself still hold shifted bits, so that no shifted enable can write a word. Both are flops on clk_core, so the asynchronous fall of ``rst_core_n`` reaches no gate enable or macro pin through logic, and a word whose write falls on the first clk_core edge after ``rst_core_n`` falls is written. ``make check-reset-paths`` shows on the synthesized netlist that no path without a flop runs from ``rst_core_n`` to a clock-gate enable or a macro pin.

A register group's gate has ``scan_en`` as its test enable, so every flop shifts in scan shift. Its enable is the group's whole next-state condition, the load and every synchronous reset and hardware clear, so a gate never blocks a reset. Registers that load on every cycle are not gated. These are the datapath's operand, weight and accumulator registers, and the capture's sample and feedback registers, which take pair 0 on the start edge itself.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Registers
     - Enable
   * - ``u_control.u_gate_address``
     - hclk
     - address, write and size of the address phase (20)
     - an accepted transfer in IDLE, out of reset
   * - ``u_control.u_gate_rdata``
     - hclk
     - ``ahb_hrdata`` (32)
     - a register access without a fault in ACCESS, other than a COMMAND write or a wait, or the capture's acknowledge in CAPTURE_WAIT
   * - ``u_control.u_gate_command``
     - hclk
     - COMMAND fields (15)
     - a COMMAND write
   * - ``u_control.g_line[k].u_gate_line``
     - hclk
     - LINE word k (32 each, 8 gates)
     - a write of word k, or a read-back load
   * - ``u_control.u_gate_swap_slot``
     - hclk
     - SWAP_SLOT (16)
     - the acknowledge of an activation command
   * - ``u_control.u_gate_slot_copy``
     - hclk
     - CAPTURE_SLOT copy (16)
     - the synchronized running bit
   * - ``u_capture.u_gate_state``
     - clk_div4
     - armed, running and done flags and the pair count (15)
     - ``rst_div4``, running, the start, or a taken arm request
   * - ``u_capture.u_gate_slot``
     - clk_div4
     - capture start slot (16)
     - the start, out of reset
   * - ``u_capture.u_gate_data``
     - clk_div4
     - capture read word (32)
     - the macro read's returning edge, out of reset
   * - ``u_datapath.u_gate_boundary``
     - clk_core
     - boundary slot (16)
     - an accepted activation, out of reset
   * - ``u_datapath.u_gate_rdata``
     - clk_core
     - coefficient read word (256)
     - the read-back's returning edge

The activation request (pending flag, switch count, active bank, set and valid flag) is not gated, because its bits load under different conditions.

Datapath schedule
-----------------

A layer has N = 3·Cin·Cout products per sample and M = ceil(N/4) multipliers. Product j is made by multiplier j div 4 in phase j mod 4, with the products numbered by output channel, tap and input channel as the *Campobasso-DPD interface* gives. A multiplier therefore feeds at most two accumulators, one per output channel and tap pair. The multiplier is pipelined: operand registers hold the activation that the phase selects and the weight, the partial products are compressed to carry-save form, and the result is added into a 32-bit accumulator.

The transposed form comes from preloading the accumulators at phase 0. The tap-0 accumulator starts from the previous sample's tap-1 result plus the bias and the rounding constant, the tap-1 accumulator from the previous tap-2 result, and the tap-2 accumulator from zero. The tap-0 result after phase 3 is the layer output, so the kernel adds no latency. The shift by the layer's scale is made before the result register, which leaves only the final rounding step and the clamp for the transfer into clk_div2.

Each layer takes two slots. The table counts clk_core edges from the phase-0 edge on which the layer's input register launches.

.. list-table::
   :header-rows: 1

   * - clk_core edge
     - Register
   * - 1 to 4
     - operand registers, phases 0 to 3
   * - 2 to 5
     - carry-save registers
   * - 3 to 6
     - accumulators
   * - 7
     - result register, after the scale shift
   * - 8
     - activation register on clk_div2, or the output port register on clk_div4 for layer 3

Edge 8 is again a phase-0 edge, and it is edge 0 of the next layer. The whole path from input port to output port then takes 8 slots.

.. list-table::
   :header-rows: 1

   * - clk_div4 edge
     - Register that captures sample s
   * - s
     - input port register
   * - s + 1
     - feature register
   * - s + 3
     - activation 1 register
   * - s + 5
     - activation 2 register
   * - s + 7
     - output port register
   * - s + 8
     - the neighbour's input register

The latency is 8 slots (21.70 ns) whatever the coefficients, valid pattern or activations, because no stage waits on data or on software. The limit of 11 slots (29.84 ns) is the block's share of the transmit chain's latency budget and is fixed outside the block. The 3 slots between them are not used to close timing. A stage added to a layer would cost a whole slot, since the next layer starts only on a phase-0 edge, and it would change the latency that the *Campobasso-DPD interface* states. The testbench measures the latency in every streaming run.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Count
     - Organization
   * - coefficients
     - fakeram7_64x256
     - 33.25 x 46.8
     - 6
     - banks A and B per layer, 16 sets of four 256-bit words
   * - output capture
     - fakeram_256x64
     - 16.72 x 42.0
     - 8
     - 2,048 words of two 32-bit samples
   * - feedback capture
     - fakeram_256x64
     - 16.72 x 42.0
     - 8
     - 2,048 words of two 32-bit samples

Each macro sits behind a wrapper (``dpd_sram_64x256`` or ``dpd_sram_256x64``) that holds its chip enable off in scan shift and clocks the macro through a gate (Clock gating). Neither macro has a write mask, so whole words are written. The kit ships no usable simulation model for either macro, so behavioural models are provided for simulation. Their Liberty views are typical-only, so timing derates them by 10% and every figure that rests on them is an estimate.

Weight prefetch
~~~~~~~~~~~~~~~

Word {set, phase} of a bank holds the weights of one phase, one byte lane per multiplier, and bytes 28 to 31 hold the set's biases and scale. The active bank is read in each clk_core cycle. A weight comes to its multiplier in three steps, counted from the edge on which the weight register captures it:

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - c - 2
     - the macro samples the address {set, phase}
   * - c - 1
     - the word passes a per-lane bank select into a 256-bit register at the macros' pin edge
   * - c
     - each multiplier's weight register captures its byte after a full cycle of wire

The addresses follow a fixed sequence, so reading two cycles ahead costs no latency. The register at the pin edge keeps the macro access off the long wires to the multiplier array.

An activation moves a layer to the new set tap by tap. In the transposed form, output n takes its tap-2 product in slot n - 2, its tap-1 product in slot n - 1, and its tap-0 product, bias and scale in slot n. For the layer's boundary slot B, the tap-2 lanes therefore select the new bank from slot B - 2, the tap-1 lanes from B - 1, and the tap-0 lanes, biases and scale from B. Both banks are read during those two slots, each at its own set address. Every layer output is then made wholly with one set and one scale. The boundary lies at most 4 slots after the core accepts the activation, which leaves time for the two early slots in every layer.

Capture memories
~~~~~~~~~~~~~~~~

Each record holds 4,096 slots in eight macros, two samples to a word. A record writes one word each second slot on clk_div4, so a capture read that meets a write on one macro is served in the next slot, after the write. The feedback record sits beside the feedback pins and the output record beside the output pins, which keeps the 1,024 capture data inputs short.

Floorplan
---------

The outline is a rectangle of about 1.5:1, long east-west, sized for 66% utilization. Utilization counts macros and cells together over the core area, as the floorplan tool does.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - coefficient macros, 6 x 33.25 x 46.8 um
     - 9,337 um²
   * - capture macros, 16 x 16.72 x 42.0 um
     - 11,236 um²
   * - cells, planned for about 81,000 cells
     - 11,500 um²
   * - sum, at 66% utilization
     - 48,600 um²
   * - core at 1.5:1
     - 270 x 180 um

The cell area is the planned figure. The outline is set again from the first synthesis and frozen with the RTL.

The first synthesis gave 7,062 um² of cells at ``HIDDEN`` = 6, far less than planned, and the floorplan script derives the outline from it as the table shows. The coefficient band (six macros and three 20 um pin channels) sets the width, and the height is rounded up to whole steps of 16 rows, so that macros flush with the north and south edges keep their M4 pins on track. Utilization at placement is therefore 64% rather than 66%.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - cells after synthesis, and their growth when flops become scan flops
     - 7,062 um² and 649 um²
   * - macros
     - 20,572 um²
   * - core at 66% and 1.5:1
     - 42,854 um², 253.5 x 169.0 um
   * - core, widened to the coefficient band and rounded to 16 rows
     - 259.524 x 172.800 um, 44,846 um²
   * - die, with a 2.16 um margin
     - 263.844 x 177.120 um, 46,732 um²

That outline was frozen with the RTL for release 1.0, at 63.2% by the floorplan's sum. Release 1.1 keeps the RTL and draws the outline again, because the transmit ASIC carries eight copies and the area is paid eight times.

Release 1.1 outline
~~~~~~~~~~~~~~~~~~~

The floorplan script now takes the width from the coefficient band and the height from the sum at 72%, rounded down to whole 16-row steps, and never below the least height that stacks the coefficient row, the two capture rows and one tapped row. The coefficient channels are 17 um, the keep-outs on the macros' north and south edges 2 um (no signal pin faces them), and soft placement blockages 8 um deep keep cells out of the three coefficient channel mouths. 43 groups of spare cells join the sum (72 um²). The floorplan check fails when the sum is under the specification's 66% or the die leaves 1.4 to 1.6:1.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - cells after synthesis and spare cells, and the flops' growth to scan flops
     - 7,172 um² and 649 um²
   * - macros
     - 20,572 um²
   * - coefficient band, six macros and three 17 um channels
     - 250.506 um
   * - core, at 72% rounded down to 16 rows
     - 250.506 x 155.520 um, 38,959 um², 72.9% by the sum
   * - die, with a 2.16 um margin
     - 254.826 x 159.840 um, 40,731 um², 1.59:1

The outline candidates, and why the limit lay at 72.9%, are in the record of runs 13 and 14: a narrower core with 14 um channels routed and met timing at 75.6%, but brought fewer bumps of the assumed bump grid over the block and missed the IR drop limit at SS.

Regions
~~~~~~~

The regions follow the data flow. Weights come down from the north, samples move west to east through the middle, and each capture record sits in the south corner next to its pins.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - north edge
     - the three coefficient pairs side by side, layer 1 west, layer 2 centre, layer 3 east, each above its own array
   * - middle band
     - west to east: input registers and feature stage, layer 1 array, activation 1, layer 2 array, activation 2, layer 3 array, output stage
   * - south-west corner
     - the 8 feedback capture macros, next to the feedback pins
   * - south-east corner
     - the 8 output capture macros, next to the output pins
   * - south middle
     - clock root, scan muxes, divider counter and gates beside the clock pins, AHB slave, line buffer, capture control

The macros' signal pins are all on one edge, on M4, and their power pins are M4 bars across the whole macro. In each coefficient pair, bank A is mirrored so that the pin edges of both banks face a shared vertical channel. The lane select and the 256-bit pin-edge register sit at the channel's mouth, directly above the layer's array. Each capture corner holds two rows of two mirrored pairs.

Macros are flush with the core edge. They keep a 5 um halo on their pin and logic faces, and elsewhere abut or keep a 2 um gap. Since release 1.1 the halo on their north and south faces, logic faces among them, is 2 um, since no signal pin lies on those faces; the 5 um halo stays on the east and west faces, where the pins are. A pin channel narrower than 14 um gets a hard placement blockage, because rows that narrow get no tap cells. The read muxes and hold buffers of the capture macros therefore sit on the logic side.

.. list-table::
   :header-rows: 1

   * - Footprint
     - Derivation
     - Planned size
   * - coefficient row height
     - 46.8 um macro plus 5 um halo
     - 51.8 um
   * - coefficient channels
     - 270 um less three pairs of 66.5 um leaves 70.5 um, about 23.5 um for each of three channels
     - 20 to 24 um each
   * - capture corner height
     - two abutting rows of 42.0 um and a 5 um halo
     - 89 um
   * - capture corner width
     - four macros of 16.72 um, two pin channels of two halos (10 um) and a 5 um halo
     - about 92 um
   * - free rows for cells
     - 48,600 um² less the coefficient row and both capture corners
     - about 18,300 um², plus the coefficient channels

The cells planned at 11,500 um² fill about 63% of the free rows outside the coefficient channels, before the clock tree, hold buffers and scan flops add to them. The first placement run records the utilization by region.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Layer
   * - west
     - ``tx_in_*``, ``fb_in_*``
     - 66
     - M6
   * - east
     - ``tx_out_*``
     - 33
     - M6
   * - south
     - ``ahb_*``, ``clk_core``, ``hclk``, ``rst_core_n``, ``hresetn``, ``clk_div4_out``, ``slot_strobe``, scan ports
     - 131
     - M5

Stream pins on M6 may cross the capture macros, which block only M1 to M4. The south pins stand in the middle of the edge between the capture corners, ordered by bus, with the clock pins at the centre. Signals route on M1 to M7. M8 and M9 carry only power, and M7 also carries the vertical power straps that join M6 to M8.

Power plan
----------

The block has one supply rail pair, VDD and VSS.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - M1, M2
     - rails along the standard-cell rows
   * - M5
     - vertical straps every 5.4 um across the core, including over the macros to reach their M4 power pins
   * - M6
     - horizontal straps every 5.4 um over the standard-cell area
   * - M7
     - vertical straps every 10.8 um, which join M6 to M8, since M6 and M8 both run east-west
   * - M8, M9
     - mesh of 1.6 um straps every 10.8 um over the whole block; the M9 straps are the block's supply pins

The macros draw 48 mW for IR analysis, 4 mW for each coefficient macro and 1.5 mW for each capture macro. That alone is about 1 W/mm² over the 0.0486 mm² core. With the logic, the planned estimate is near 2 W/mm², about 97 mW. The figure for the logic is replaced by the one from the workload run's activity once that run exists.

The static IR drop may reach 3% on each rail, which is 18.9 mV at 0.63 V. At the planned 97 mW, each rail carries about 154 mA, so the grid from the feed points to the farthest cell must stay below about 0.12 ohm. The macros are the densest loads (2.6 W/mm² under a coefficient macro and 2.1 W/mm² under a capture macro), and the M5 straps over them carry their current up to the mesh.

The result depends strongly on where the supply enters the block. M9 is thin, so a grid fed at a few points drops far more than one fed along the straps under each bump. The analysis therefore feeds the M9 mesh at the points where the chip's bumps will sit, and the drop of the chip's own grid above the block adds to the block's. Both the feed points and the share of the 3% left to the chip are stated in the integration notes.

Sizes and margins
-----------------

Multipliers
~~~~~~~~~~~

``HIDDEN`` sets the size. It is planned at 6, accepted from 3 to 6, and fixed at the first synthesis at the value whose cell count comes nearest 81,000. Reducing it to 3 is expected to remove about 40% of the cells. You set it as the top-level parameter ``HIDDEN``, and the RTL elaborates for each value from 3 to 6. Revision B is built at 6. The derivative ``dpd_h3`` is the same RTL at 3, whose top is generated from revision B's with only the module name and the default of ``HIDDEN`` changed, so that every instance path stays the same.

.. list-table::
   :header-rows: 1

   * - HIDDEN
     - Layer 1, N / M
     - Layer 2, N / M
     - Layer 3, N / M
     - Multipliers
     - Use of multiplier phases
     - 32-bit accumulators
   * - 3
     - 36 / 9
     - 27 / 7
     - 18 / 5
     - 21
     - 81 of 84
     - 24
   * - 4
     - 48 / 12
     - 48 / 12
     - 24 / 6
     - 30
     - 120 of 120
     - 30
   * - 5
     - 60 / 15
     - 75 / 19
     - 30 / 8
     - 42
     - 165 of 168
     - 36
   * - 6
     - 72 / 18
     - 108 / 27
     - 36 / 9
     - 54
     - 216 of 216
     - 42

No layer has more than 27 multipliers, so the weights use bytes 0 to 26 of a word and bytes 28 to 31 are left for biases and scale. Layer 2 at ``HIDDEN`` = 6 uses 121 of the 128 bytes of a set.

Weight path
~~~~~~~~~~~

The path from the macro clock to the 256-bit register at the pin edge has one clk_core cycle.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - clk_core period
     - 678
   * - setup uncertainty
     - -20
   * - macro access, 218 ps with the 10% derate
     - -240
   * - lane select, estimate
     - -50
   * - register setup, estimate
     - -30
   * - skew
     - -60
   * - left for the wire from the macro pins to the register
     - about 280

The wire from that register to the multipliers' weight registers then has a full cycle.

Transfers into the divided clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The result register launches on edge 7 and the activation register captures on edge 8, so the transfer has one clk_core period. The clock-to-output and setup figures are rounded from a DFFHQNx1 at SS in the kit's Liberty.

.. list-table::
   :header-rows: 1

   * - Item
     - Into clk_div2 (ps)
     - Into clk_div4 (ps)
   * - clk_core period
     - 678
     - 678
   * - setup uncertainty of the capturing clock
     - -41
     - -81
   * - skew
     - -60
     - -60
   * - clock-to-output of the result register
     - -75
     - -75
   * - setup of the capturing register
     - -30
     - -30
   * - 5% OCV on the clock paths below the common point, estimate
     - -25
     - -25
   * - left, less 5% OCV on the logic
     - about 430
     - about 390

The 430 ps into clk_div2 carry the final rounding step and the ReLU6 clamp, and the 390 ps into clk_div4 carry the output saturation. Divider insertion counts directly as skew on these paths.

Same-edge hold
~~~~~~~~~~~~~~

The feature register and the activation registers launch on a phase-0 edge, and the clk_core operand registers of the next layer check hold on that same edge. If the core tree reaches an operand register later than the divided tree reaches its source, the data path must cover the difference.

.. list-table::
   :header-rows: 1

   * - Item at FF
     - ps
   * - skew, capture later than launch
     - 60
   * - hold uncertainty
     - 10
   * - register hold time, estimate
     - 10
   * - 5% OCV on the clock paths below the common point, estimate
     - 20
   * - minimum path from clock pin to data pin
     - about 100

The launching flop's clock-to-output (about 35 ps at FF) counts toward the 100 ps. Hold buffers go on the operand side, so that they add nothing to the setup paths out of the activation registers. The macros' data inputs need about 50 ps of hold at every corner. The 1,024 capture data inputs take it from buffers on the logic side or from useful skew on the capture macros' clock. The coefficient data inputs come from the line buffer, which is held stable during a command, and need none.

Known risks
~~~~~~~~~~~

Three paths carry the least margin by construction, and the closure record reports each of them on its own row with its full worst path at every corner.

.. list-table::
   :header-rows: 1

   * - Risk
     - Check
     - Budget
   * - Weight path: coefficient SRAM read data to the pin-side register and on to the multipliers' weight registers
     - setup at SS
     - about 280 ps of wire (Weight path)
   * - Accumulator-to-activation transfer from clk_core into clk_div2 (and into clk_div4)
     - setup at SS
     - about 430 ps of logic (Transfers into the divided clocks)
   * - Same-edge returns from the feature and activation registers into clk_core operand registers
     - hold at FF
     - about 100 ps of minimum path (Same-edge hold)

Clock tree
~~~~~~~~~~

The clock root, the scan muxes and the divider gates sit at the south middle, beside the clock pins. The core tree must reach the coefficient macros and the arrays within 380 ps. The divided trees reach the capture corners in about 120 um and must stay within 450 ps, which leaves 70 ps above the core limit for the gate. Activation registers on clk_div2 sit between the clk_core arrays along the middle band, so the core and divided trees are balanced together to keep every crossing within the 60 ps skew limit at SS and at FF.

RTL freeze
----------

The RTL is frozen at the commit that this section first appears in. The first full-size layout fixed the outline, which the floorplan script derives from the synthesized area at 66% starting utilization and the coefficient band's width.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 263.844 x 177.120 um, 46,732 um²
   * - core
     - 259.524 x 172.800 um, 44,846 um²
   * - ``HIDDEN``
     - 6

From now on an RTL change needs a reason from a report, a review or a failing test, and keeps this outline.

Three changes have been made since the freeze. The activation's boundary register keeps its value through a core reset, because a reset that fell between the core's acknowledge and the bus response cleared it while the hclk side was still taking it (row 20 of the design review). Release 1.2 added the capture trigger in metal only, and revision B (release 2.0) writes it as ordinary RTL and adds the clock gates, which Revision B below describes.

Revision B
~~~~~~~~~~

Revision B (release 2.0) is the block's next tapeout. It is a drop-in for release 1.2: the ports, registers, interface version 2, outline, pins and abstract are those of releases 1.1 and 1.2, and software cannot tell the two revisions apart.

The capture trigger of release 1.2 is ordinary RTL with release 1.2's behaviour. CAPTURE bit 1 TRIGGER is a register on hclk with the arm request's synchronous clear, and it clears once the synchronized running bit is seen. A two-flop synchronizer of its own (``u_capture.u_trigger_sync``) carries it into clk_div4, and an armed capture starts on a rising strobe or while the synchronized TRIGGER is high. INFO reports version 2.

The macros and 18 register groups are clocked through gates (Clock gating), which lowers the power at TT on the workload run from release 1.2's 134.4 mW to at most 112 mW. Release 1.2's spare cells are free again, and the 43 spare groups are placed anew.

491.52 Msample/s grade
~~~~~~~~~~~~~~~~~~~~~~

The speed grade ``dpd_491`` serves carriers up to 200 MHz wide. It is revision B's function, network (``HIDDEN`` = 6), registers, macros, ports and pin edges, built and signed off as a third level from the same RTL. Its clocks are faster, and its layers hold one more pipeline cycle, which the RTL parameter ``PIPELINE`` selects. Revision B and ``dpd_h3`` elaborate with ``PIPELINE`` = 0, so their netlists and layouts do not change.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
   * - clk_core
     - 1966.08 MHz
     - 508.626 ps
   * - clk_div2
     - 983.04 MHz
     - 1017.253 ps
   * - clk_div4
     - 491.52 MHz
     - 2034.505 ps
   * - hclk
     - 400 MHz
     - 2.5 ns
   * - scan_clk
     - 100 MHz
     - 10 ns

Every target of the specification holds in its absolute figures: the uncertainties, the port delays, insertion, skew, SLVT share, IR drop and latency limit are those of Targets. For IR drop each coefficient macro counts 5.333 mW and each capture macro 2.0 mW, four thirds of the figures at the base rate.

Pipeline
^^^^^^^^

Placed at the grade's clocks, revision B's RTL met setup only with 35.7% SLVT cells after routing, and its accumulator-to-result path kept 2.1 ps (run 30). Two changes in each layer take that class and the select decode off the critical paths, at no other cost than one clk_core cycle a layer.

- The take selects and the preload flag of each accumulator group are decoded one cycle ahead into the group's own registers, since the phase sequence is fixed. The decode and its fanout leave the path into the compressors.
- The tap-0 sum is resolved by the carry-propagate add into a register (``resolved_sum``) at the edge where revision B loads the result, and the scale shift is made in the next cycle into ``layer_out``. The clamp stays in the transfer into clk_div2.

The table counts clk_core edges from the layer's own phase-0 edge on which its input register launches.

.. list-table::
   :header-rows: 1

   * - clk_core edge
     - Register
   * - 1 to 4
     - operand registers, phases 0 to 3
   * - 2 to 5
     - carry-save registers and the select and preload registers
   * - 3 to 6
     - accumulators
   * - 7
     - resolved tap-0 sums
   * - 8
     - result registers, after the scale shift
   * - 10
     - activation registers on clk_div2 (layers 1 and 2)
   * - 12
     - output port register on clk_div4 (layer 3)

Edge 8 is a phase-0 edge of the layer, on which clk_div2 also rises, so the activation takes the result on the next clk_div2 edge, two clk_core periods later. Layer 2 therefore counts its phase from global phase 2 (``START_PHASE``), and it starts its samples half a slot after a layer that began on a phase-0 edge. Layer 3 is back on phase 0, and its result waits for the next clk_div4 edge.

.. list-table::
   :header-rows: 1

   * - clk_div4 edge
     - Register that captures sample s
   * - s
     - input port register
   * - s + 1
     - feature register
   * - s + 3.5
     - activation 1 register (a clk_div2 edge at phase 2)
   * - s + 6
     - activation 2 register
   * - s + 9
     - output port register
   * - s + 10
     - the neighbour's input register

The latency is 10 slots (20.35 ns), one below the limit of 11. A whole slot per layer would have given 11. The valid delay line has 8 stages, and the network enable after a core reset compares five bits of the slot, so that its offset of 15 slots (accept + LATENCY + 5) cannot wrap. The grade's testbench measures 10 slots in every streaming run.

The feature stage keeps one clk_div4 cycle for the two chained squarings. At the grade's clocks it kept +444.5 ps of setup at SS in run 30, so it needs no enabled registers and no multicycle path.

Activation and gate windows
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A layer takes an activation on its own phase-0 edge, reads both banks for the two samples before its boundary and makes the new bank its own on the third, as in revision B. With the layers 2.5 slots apart, layer L takes the activation 8 + 10(L - 1) clk_core cycles after the phase-0 edge of slot B - 4: layer 1 in slot B - 2 at phase 0, layer 2 in slot B at phase 2 and layer 3 in slot B + 3 at phase 0. The activation stops pending in slot B + 5. A bank's gate is open while the bank is active, for the 8 clk_core cycles after its layer takes an activation to it, and in the cycles of a command aimed at it. Each read happens at the same cycle of the layer's own phase as in revision B, so the chip enable of the first read from the new bank (the tap-2 lanes, two samples before the boundary) lies in that window. The gating check derives these windows from the level's layer span (4 clk_div2 cycles on revision B, 5 on the grade).

The grade adds three register gates in each layer, so it has 27 register gates against revision B's 18. They clock the registers that load in one phase of four, and each gate's enable is that load, since these registers have no reset. The gating check holds them to their phases.

.. list-table::
   :header-rows: 1

   * - Gate (in each ``u_datapath.u_layerN``)
     - Registers
     - Enable
   * - ``g_sample_gates.u_gate_bias``
     - bias constants
     - the layer's phase 0
   * - ``g_sample_gates.u_gate_resolved``
     - resolved tap-0 sums
     - the layer's phase 2
   * - ``g_sample_gates.u_gate_result``
     - results (``layer_out``)
     - the layer's phase 3

INFO bits 23:16 read 1 on the grade and 0 on the other levels.

Constraints
^^^^^^^^^^^

The grade's functional constraints are revision B's at the new periods. No exception is added among clk_core, clk_div2 and clk_div4. The bounds of the asynchronous inputs and of the hclk crossings scale with the periods they name (one clk_core period for ``rst_core_n``, one clk_div4 period for ``slot_strobe`` and hclk into clk_div4), with two changes:

- hclk into clk_core is bounded at two clk_core periods (1017.253 ps). The command fields are first taken on the clk_core edge after the synchronized request rises, which comes at least two periods after the hclk edge that launched request and fields together, and the line buffer is written into a macro later still. At one period the fields missed by 61 ps on the grade's layout.
- ``scan_in`` gets a quarter of a clk_core period in the functional mode: its delay only keeps the input constrained, and the hold delay cells that scan shift needs at the chain heads take about 100 ps of the cycle.

SRAM hold in the capture corners
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The SRAM hold reaches the capture macros' enable and address pins in one clk_core period, from the reset synchronizer at the south middle to both south corners, and on the grade's layout it kept only +1.8 ps there. Each capture corner therefore takes its hold from a copy of its own (``u_capture.g_hold_copies.output_copy`` and ``feedback_copy``). A copy is a flop outside the scan chains, set by ``scan_mode`` and loaded on clk_core from the same next-reset term as ``rst_core``, so the raw reset reaches it only at its D pin. It is 1 exactly while ``sram_hold`` is, the first edge after scan exit included, and it never holds a shifted bit. The coefficient macros keep the shared ``sram_hold``.

Threshold recovery
^^^^^^^^^^^^^^^^^^

The repair stages take SLVT cells for any path under their margin, which left 45.0% of the grade's cells SLVT. After the hold ECO, every SLVT cell outside the clock tree whose paths keep enough setup is returned to LVT, in steps of falling slack, and a swap is taken back where a path falls under 25 ps at SS. A swap keeps the footprint and pins, so the routing stands. The first routed grade fell from 45.0% to 4.9% SLVT with its setup at SS going from +7.2 to +6.9 ps.

Ten-macro derivative
~~~~~~~~~~~~~~~~~~~~

The derivative ``dpd_m10`` is revision B with each capture record held in two fakeram7_256x256 macros instead of eight fakeram_256x64. It has 10 macros against revision B's 22: the six coefficient macros of revision B and four capture macros. The requirements list eight 256x64 macros for each capture buffer, and the derivative departs from that by design. It is built and signed off as a fourth level from the same RTL. Its top is generated from revision B's with only the module name and the default of the capture parameter ``PAIRS_PER_WORD`` changed, from 2 to 8. The other levels elaborate with 2, which is revision B's capture.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Count
     - Organization
   * - coefficients
     - fakeram7_64x256
     - 33.25 x 46.8
     - 6
     - as on revision B
   * - output capture
     - fakeram7_256x256
     - 33.25 x 84.0
     - 2
     - 512 words of eight 32-bit samples
   * - feedback capture
     - fakeram7_256x256
     - 33.25 x 84.0
     - 2
     - 512 words of eight 32-bit samples

Each capture macro sits behind the wrapper ``dpd_sram_256x256``, which holds its chip enable off in scan shift and clocks the macro through a gate of its own, as the other wrappers do. ``sram_hold`` keeps the capture's writes off while ``rst_core`` is high, as on revision B. The kit ships no usable simulation model of this macro either, so a behavioural model is provided.

Record map
^^^^^^^^^^

Macro k of a record (``u_capture.g_wide.g_record_macro[k].u_output`` or ``u_feedback``, k = 0 or 1) holds pairs 2,048k to 2,048k + 2,047. The capture windows are revision B's.

.. list-table::
   :header-rows: 1

   * - Pair n
     - Value
   * - macro k
     - n div 2,048
   * - word
     - (n mod 2,048) div 8
   * - lane
     - n mod 8, bits 32·lane + 31 to 32·lane of the word
   * - AHB address
     - 0x4000 + 4n in the output window, 0x8000 + 4n in the feedback window

Staging and write timing
^^^^^^^^^^^^^^^^^^^^^^^^

Pair n is taken at clk_div4 edge c + n into the staging registers of lane n mod 8 (``u_capture.g_wide.output_lane[l]`` and ``feedback_lane[l]``, 32 bits each, 512 flops in all). Lane 0 takes pair 0 on the start edge itself, before the capture is running. The word of pairs 8w to 8w + 7 is written from the eight lanes on edge c + 8w + 8, the edge after lane 7 takes its pair. Each macro is therefore written once in eight slots, and every one of the 1,024 capture data inputs comes from a register. The lanes take ``fb_in_data`` and ``tx_out_data`` directly, in place of revision B's sample and feedback registers, which synthesis removes as unused.

CAPTURE_DONE rises and CAPTURE_RUNNING falls on edge c + 4,096, which writes the word of pairs 4,088 to 4,095. Revision B writes its last word (pairs 4,094 and 4,095) and raises CAPTURE_DONE on the same edge, so STATUS keeps revision B's timing.

Reads
^^^^^

A capture read still waits out the slots in which revision B writes (a running capture with an odd count), so its wait states are revision B's. A read of a pair that has been taken but whose word is not yet written (in the word being staged, below the count) is served from its lane's staging register. The registered flag ``read_staged`` selects this bypass. Every other pair is read from its macro as a 256-bit word, and its lane is selected on the clk_div4 side before the read crosses back. A read during a running capture therefore returns exactly what revision B returns for a read in the same slot.

Core reset during a capture
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A core reset that stops a running capture blocks the write on the first clk_div4 edge after the first clk_core edge that follows the fall of ``rst_core_n``, through ``sram_hold``, on both levels. The record ends with the last word written before that edge, and the staged pairs of the unfinished word are lost. On the derivative that is up to eight of the pairs taken before that edge (a whole word when that edge would have written it), against up to two on revision B. Their addresses return what the macro word held before, the previous record's pairs or the content from power-up. The *Campobasso-DPD interface* gives the exact outcome under Requests that meet.

Capture gates
^^^^^^^^^^^^^

Each capture macro has its own gate (``u_clock_gate`` in its wrapper), four against revision B's 16. A gate is open on the edges at which a running capture writes a word of its macro and on the edge of an AHB read of its window. Each lane is a register group with a gate of its own, so the derivative has 26 register gates against revision B's 18.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Registers
     - Enable
   * - ``u_capture.g_wide.g_lane[l].u_gate_lane``
     - clk_div4
     - staged output and feedback pair of lane l (64 each, 8 gates)
     - out of reset, the start for lane 0, and while running the edge after each count of l - 1 mod 8 (7 mod 8 below 4,095 for lane 0)

Outline and capture records
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The derivative keeps revision B's outline and pins, so that a chip floorplan can take it in place of revision B. Its die is 254.826 x 159.840 um (40,731 um²) and its core 250.506 x 155.520 um, and every signal pin stands where release 2.0's abstract has it. The coefficient band is revision B's. Each capture record is one mirrored pair of 256x256 macros, 84 um high and flush with the south edge, with the feedback record in the south-west and the output record in the south-east. Both macros of a pair face their pins into one shared channel under a hard placement blockage. The channel carries the 256-bit write bus, both read words and the controls of two macros, as a coefficient channel does, so it starts at a coefficient channel's 17 um. The layout's ``CAPTURE_CHANNEL`` sets another width. Channels of 14, 17 and 21 um were judged at global route (runs 36 and 37). None overflowed, and no 2.3 um window in a channel or at its mouth reached 100% of its free tracks on any layer, so the channel does not limit the layout. The block keeps 17 um, which of the two widths taken through routing gave the better setup (+29.1 ps at SS in the router's report, against +0.5 ps at 14 um).

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - macros
     - 6 x 33.25 x 46.8 um and 4 x 33.25 x 84.0 um
     - 20,509 um² (revision B 20,572 um²)
   * - capture record
     - two 33.25 um macros and a 17 um channel
     - 83.5 x 84.0 um
   * - south band
     - two records, two 5 um halos and 40 um of south middle
     - 217 um, so the coefficient band (250.506 um) sets the width
   * - least height of the macro stack
     - coefficient row 46.8 um, capture record 84.0 um, two 2 um keep-outs and one tapped row of 14 um
     - 148.8 um
   * - least core height at 1.6:1
     - die height 254.826 / 1.6 = 159.27 um, less two 2.16 um margins
     - 154.95 um
   * - core height
     - rounded up to whole steps of 16 rows (4.32 um)
     - 155.52 um, 36 steps, revision B's

A core of 35 steps (151.20 um) would hold the macro stack, but its die would be 1.64:1, outside the 1.4 to 1.6:1 of the floorplan check. The aspect therefore sets the height, and it gives revision B's.

Limits and goals
^^^^^^^^^^^^^^^^

For IR analysis each coefficient macro counts 4.0 mW and each capture macro 6.0 mW. The requirements give no figure for a 256x256 macro. The 6.0 mW is derived from the four 256x64 macros whose bits it holds, 4 x 1.5 mW at the same write rate per bit, so the macros still draw 48 mW in all and the density under a capture macro stays at 2.1 W/mm². The kit's Liberty gives the 256x256 macro the clock energy and leakage of the 256x64, so the figure is conservative against the views.

.. list-table::
   :header-rows: 1

   * - Limit or goal
     - Value
   * - cells after synthesis
     - at most 96,000, twice the estimate of about 48,000
   * - macro power for IR analysis
     - 4.0 mW for each fakeram7_64x256, 6.0 mW for each fakeram7_256x256, 48 mW in all
   * - die area, goal
     - at most 40,732 um²
   * - power at TT on the whole workload run, goal
     - at most 104.4 mW, revision B's sign-off figure

Every other target is revision B's (Targets). Nothing else differs from revision B: the ports, registers, INFO, interface version 2, clocks, latency of 8 slots, throughput and network are the same.
