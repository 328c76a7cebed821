Campobasso-DPD interface
========================

Campobasso-DPD predistorts one transmit chain's complex baseband stream at 368.64 Msample/s, and its speed grade ``dpd_491`` at 491.52 Msample/s. This document gives what you see at the ports and in the registers, exactly enough to verify the block from. The architecture, floorplan and clocking are in the *Campobasso-DPD specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1474.56 MHz (1966.08 MHz on ``dpd_491``)
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``clk_div4_out``
     - out
     - 1
     - clk_div4
     - clk_div4, forwarded so that neighbours see its phase
   * - ``tx_in_valid``, ``tx_in_data``
     - in
     - 1, 32
     - clk_div4
     - sample input, I in bits 31:16 and Q in bits 15:0
   * - ``fb_in_valid``, ``fb_in_data``
     - in
     - 1, 32
     - clk_div4
     - PA feedback input, same format
   * - ``tx_out_valid``, ``tx_out_data``
     - out
     - 1, 32
     - clk_div4
     - predistorted output, same format
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, at most 400 MHz
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB-Lite reset, active low, asserted asynchronously and released synchronously to hclk
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hready``, ``ahb_hwdata[31:0]``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``slot_strobe``
     - in
     - 1
     - asynchronous
     - capture start, high for at least 4 clk_div4 cycles
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - both 1 in scan shift, both 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16, 16
     - scan_clk
     - scan chains; ``scan_out`` is 0 while ``scan_mode`` is 0

AHB-Lite signals that the block does not use (HBURST, HPROT, HMASTLOCK) are not ports.

Clocks and slots
----------------

clk_div2 and clk_div4 are made on the block from clk_core. Every rising edge of clk_div2 and clk_div4 is a rising edge of clk_core, and every clk_div4 rising edge is also a clk_div2 rising edge. One clk_div4 cycle is a *slot*. Its four clk_core cycles are phases 0 to 3, and phase 0 begins at the clk_core edge on which clk_div4 rises.

After a core reset the three core clock domains leave reset together on one phase-0 edge. That clk_div4 edge is edge 0, and the clk_div4 edges after it are numbered 1, 2 and so on. The *slot number* s of an input sample is the number of the edge at which the input register captures it. Slot numbers count every slot, valid or not, and are kept modulo 2\ :sup:`16` where registers report them.

Stream ports
------------

Each 16-bit half of a stream word is a signed Q6.10 number (10 fractional bits, range -32.0 to 32.0 - 2\ :sup:`-10`). The ports are valid-only and have no backpressure. The input and output ports are timed on clk_div4: you drive an input so that it is captured at a clk_div4 rising edge, and you capture the output at a clk_div4 rising edge.

A slot whose ``tx_in_valid`` is low enters the network as the zero sample. The network never stalls. ``tx_out_valid`` is ``tx_in_valid`` delayed by the latency, and ``tx_out_data`` is zero in every slot whose ``tx_out_valid`` is low.

Latency
~~~~~~~

The latency is exactly 8 slots for every coefficient set, valid pattern and activation. A sample captured at the input port on edge s is captured by the neighbour from ``tx_out_data`` on edge s + 8 (``tx_out_data`` changes just after edge s + 7). The specification's limit is 11.

On the speed grade ``dpd_491`` each layer holds one more clk_core cycle, and the latency is exactly 10 slots (20.35 ns): the neighbour captures the sample of edge s on edge s + 10, and ``tx_out_data`` changes just after edge s + 9. INFO bits 23:16 read 1 there and 0 on the other levels, so software can find the latency as 8 + 2 × INFO[23:16] slots. Everything else in this document holds for every level, except the record that a core reset leaves on ``dpd_m10`` (Capture). Outputs are numbered by the input slot that they belong to, so every rule about output n keeps its meaning, and a duration given in time (such as the capture's 11.1 us) is three quarters as long on the grade.

Network
-------

All arithmetic below is on integers. A Q6.10 value v stands for v / 1024. ``>>>`` is an arithmetic shift right, which rounds toward minus infinity. ``sat(v, lo, hi)`` limits v to the range lo to hi.

Feature stage
~~~~~~~~~~~~~

For an input sample with I and Q (signed 16-bit, zero for an invalid slot), the four features are:

.. list-table::
   :header-rows: 1

   * - Feature
     - Value
   * - f0
     - I
   * - f1
     - Q
   * - f2, \|x\|²
     - m2 = min((I·I + Q·Q + 512) >> 10, 32767)
   * - f3, \|x\|⁴
     - min((m2·m2 + 512) >> 10, 32767)

Convolution layers
~~~~~~~~~~~~~~~~~~

The network has three causal convolution layers of kernel 3. With H hidden channels (the sizing parameter ``HIDDEN``, 3 to 6, built as 6):

.. list-table::
   :header-rows: 1

   * - Layer
     - Inputs Cin
     - Outputs Cout
     - Products N = 3·Cin·Cout
     - Multipliers M = ceil(N/4)
   * - 1
     - 4 (features)
     - H
     - 12H
     - 3H
   * - 2
     - H
     - H
     - 3H²
     - ceil(3H²/4)
   * - 3
     - H
     - 2 (I, Q)
     - 6H
     - ceil(6H/4)

For layer input a[n][i] (sample n, channel i), INT8 weights w[o][k][i] (output channel o, tap k = 0 to 2), a Q6.10 bias b[o] and a scale exponent e (0 to 15), the layer computes for every sample n

| acc[n][o] = (b[o]·2\ :sup:`e` + r + Σ\ :sub:`k` Σ\ :sub:`i` w[o][k][i]·a[n-k][i]) modulo 2\ :sup:`32`, as a signed 32-bit number
| z[n][o] = acc[n][o] >>> e

where r = 2\ :sup:`e-1` for e > 0 and r = 0 for e = 0. The real weight is w·2\ :sup:`-e`, so z is the Q6.10 result rounded half up. Layers 1 and 2 apply ReLU6, y = sat(z, 0, 6144), and the output layer saturates, y = sat(z, -32768, 32767). ``tx_out_data`` carries y[n][0] in bits 31:16 and y[n][1] in bits 15:0.

The weights, bias and scale that a layer uses for sample n are those of the set that is active for that sample at that layer (see Activation). The samples a[n-1] and a[n-2] are the layer's inputs for the two slots before, whatever set produced them.

Coefficient memory
------------------

Each layer has two banks, A and B, of 64 words of 256 bits. Word address {set[3:0], phase[1:0]} holds phase ``phase`` of coefficient set ``set``, so each bank holds 16 sets. Byte j of a word is bits 8j+7 to 8j.

Products of a layer are numbered j = (3o + k)·Cin + i. Product j is made by multiplier m = j div 4 in phase p = j mod 4, and its INT8 weight w[o][k][i] is byte m of word {set, p}. Bytes of products j ≥ N are ignored.

.. list-table::
   :header-rows: 1

   * - Item
     - Word
     - Bits
   * - weight of product j
     - {set, j mod 4}
     - byte j div 4
   * - bias b[o], Q6.10, signed
     - {set, o div 2}
     - 239:224 for even o, 255:240 for odd o
   * - scale exponent e
     - {set, 3}
     - 251:248
   * - unused
     - {set, 3}
     - 247:224 and 255:252

Every layer has M ≤ 28 and Cout ≤ 6, so the weights never reach byte 28.

Registers
---------

Registers are 32 bits wide at word addresses. Only 32-bit transfers (``ahb_hsize`` = 2) are served. Any other size, an address that is not listed, or a write to a read-only window ends with an ERROR response and changes nothing. Writes to read-only registers are ignored and end with OKAY. Fields not listed read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x0000
     - INFO
     - RO
     - bits 7:0 ``HIDDEN``; bits 15:8 interface version, 2; bits 23:16 pipeline cycles added to each layer (0 on revision B, ``dpd_h3`` and ``dpd_m10``, 1 on ``dpd_491``)
   * - 0x0004
     - STATUS
     - RO
     - see below
   * - 0x0008
     - COMMAND
     - RW
     - a write issues a command; a read returns the last command written
   * - 0x000C
     - CAPTURE
     - RW
     - bit 0 ARM: writing 1 arms the capture; bit 1 TRIGGER: writing 1 requests a start without ``slot_strobe``; each bit reads its request, and writing 0 to it changes nothing
   * - 0x0010
     - SWAP_SLOT
     - RO
     - bits 15:0 the boundary slot B of the last accepted activation
   * - 0x0014
     - CAPTURE_SLOT
     - RO
     - bits 15:0 the slot number c of the first captured pair
   * - 0x0020 to 0x003C
     - LINE0 to LINE7
     - RW
     - line buffer; LINEk holds bits 32k+31 to 32k of the 256-bit line
   * - 0x4000 to 0x7FFC
     - OUTPUT_CAPTURE
     - RO
     - captured output pair n at 0x4000 + 4n, n = 0 to 4095
   * - 0x8000 to 0xBFFC
     - FEEDBACK_CAPTURE
     - RO
     - captured feedback pair n at 0x8000 + 4n

STATUS fields:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - BUSY
     - a command is in flight or an activation is pending
   * - 1
     - CORE_RESET
     - the core is in reset
   * - 2
     - ACTIVE_VALID
     - a bank is active; 0 after a core reset until an activation is accepted
   * - 3
     - ACTIVE_BANK
     - the active bank, 0 for A and 1 for B
   * - 7:4
     - ACTIVE_SET
     - the active set
   * - 8
     - CAPTURE_ARMED
     - the capture is armed and waits for its start; never 1 together with CAPTURE_RUNNING
   * - 9
     - CAPTURE_RUNNING
     - the capture is recording
   * - 10
     - CAPTURE_DONE
     - a record of 4,096 pairs is complete

Bits 1 to 10 are taken from the core clock domains through synchronizers, so they follow the core a few hclk cycles late. BUSY can read 1 for up to five hclk cycles after a command's response, and for up to three after an activation stops pending. STATUS shows an accepted activation's bank and set within a few hclk cycles of its OKAY, while BUSY is still 1. ACTIVE_BANK and ACTIVE_SET read 0 while ACTIVE_VALID is 0.

This document describes interface version 2, which INFO bits 15:8 report. Version 1 (releases 1.0 and 1.1) lacks TRIGGER. There, CAPTURE bit 1 reads 0 and ignores writes, and a capture starts only on a rising ``slot_strobe``. Software that must run on both tells them apart by the version field. Release 1.2 (revision A with its metal-only change) and release 2.0 (revision B) both implement version 2 with the same registers, reset values and transfer timing, and release 1.2's testbench passes on revision B unchanged. Software cannot tell the two revisions apart and needs no change for revision B.

Commands
--------

A write to COMMAND issues one command. The data phase of that write is held with ``ahb_hreadyout`` low until the core has finished the command, and then ends with OKAY or ERROR.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 1:0
     - OP
     - 1 write line, 2 read line, 3 activate; 0 ends with ERROR
   * - 3:2
     - LAYER
     - 0, 1, 2 for layers 1 to 3; 3 ends with ERROR for write line and read line
   * - 4
     - BANK
     - 0 for A, 1 for B
   * - 13:8
     - WORD
     - word address {set, phase}, for write line and read line
   * - 19:16
     - SET
     - coefficient set, for activate

Fields that a command does not use, and bits not listed, are ignored.

.. list-table::
   :header-rows: 1

   * - Command
     - Outcome
   * - write line
     - LINE0 to LINE7 are written to word WORD of bank BANK of layer LAYER. OKAY.
   * - read line
     - Word WORD of bank BANK of layer LAYER is copied into LINE0 to LINE7. OKAY.
   * - activate
     - Bank BANK with set SET becomes active in all three layers from boundary slot B on (see Activation). OKAY once B is fixed; SWAP_SLOT then holds B.
   * - any command naming the active bank
     - Nothing is done. ERROR.
   * - any command while the core is in reset
     - Nothing is done. ERROR.

A command is carried out at most once, and either whole or not at all.

Activation
----------

An accepted activation fixes a boundary slot B, at most 4 slots after the slot in which the core accepts it. For every layer, the layer's output for input slots n < B is computed with the old set and for n ≥ B with the new set, each output wholly with one set and one scale. Network output n therefore uses the new set in all three layers for n ≥ B + 4, while outputs B to B + 3 combine layers of the two sets as the equations of the Network section give them. The activation stays pending (STATUS.BUSY) until all three layers have switched, and the bank that was active before then becomes the shadow bank.

After a core reset no bank is active, and ``tx_out_data`` is zero in every slot until the first activation has fully taken effect: output n is zero for every n < B + 4, where B is that activation's boundary. Output B + 4 is the first that the network drives.

Capture
-------

Writing 1 to CAPTURE.ARM arms the capture and clears CAPTURE_DONE. An armed capture has two start requests, a rising edge of ``slot_strobe`` and CAPTURE.TRIGGER. Each reaches clk_div4 through its own two-flop synchronizer, and the capture starts on the first slot in which the synchronized ``slot_strobe`` rises or the synchronized TRIGGER is 1. It then records 4,096 consecutive pairs. Pair n is taken at clk_div4 edge c + n, where c is the number reported in CAPTURE_SLOT, whichever request started the capture:

- the output record holds ``tx_out_data`` as the neighbour captures it on that edge (zero where ``tx_out_valid`` is low), which is network output c + n - 8,
- the feedback record holds ``fb_in_data`` captured on that edge, or zero where ``fb_in_valid`` is low.

After a start by ``slot_strobe``, c lies 2 to 4 slots after the clk_div4 edge on which ``slot_strobe`` is first seen high. After a start by TRIGGER, c lies 3 to 5 slots after the last clk_div4 edge before the end of the first cycle of the data phase of the CAPTURE write that completed the request, which is the write that set the later of ARM and TRIGGER. The RTL takes 3 slots for a TRIGGER written to an armed capture, and 4 when ARM is written with TRIGGER or after it, because the capture must be armed first. When the last pair is stored, CAPTURE_RUNNING falls and CAPTURE_DONE rises.

To take a record, write 0x3 (ARM and TRIGGER) to CAPTURE, wait until STATUS.CAPTURE_DONE reads 1, and then read the capture windows. Do not wait for CAPTURE_RUNNING instead. It is high for only 4,096 slots (11.1 us), so software that reads STATUS every 30 us would never see it. To start on the strobe, write 0x1 and wait for CAPTURE_DONE in the same way.

ARM clears once the hclk side sees the capture armed, and TRIGGER once it sees the capture running. A TRIGGER written while no capture is armed stays set until ARM is written. ``slot_strobe`` is ignored while the capture is not armed or is running, and ARM and TRIGGER writes while the capture is running are ignored. A write that ends within four hclk cycles after edge c + 4,096 can still be ignored in this way.

A read of a capture window returns the pair stored at that moment. The read crosses into clk_div4 and back, so it takes wait states.

Ten-macro derivative
~~~~~~~~~~~~~~~~~~~~

The derivative ``dpd_m10`` holds each record in two macros of eight pairs to a word, where revision B uses eight of two. You see the same windows, registers and wait states. INFO reads revision B's value (0x00000206), so software cannot tell the two apart by INFO, and only the module name differs. A read during a running capture returns exactly what revision B returns for a read in the same slot, a pair that is taken but not yet written to its macro included. CAPTURE_DONE rises and CAPTURE_RUNNING falls on edge c + 4,096, as on revision B. The record that a core reset leaves when it stops a running capture can end up to six pairs earlier than revision B's (Requests that meet).

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_core_n`` low, alone
     - The stream ports, layers, capture and command execution are reset. ``tx_out_valid`` falls just after the first or the second clk_div4 edge after ``rst_core_n`` falls, so the neighbour's capture on the second edge is the last that can be valid, and a valid capture carries its slot's network output. The dividers keep running. No bank is active afterwards, a pending activation is dropped, a running capture stops, the arm is cleared and TRIGGER is kept. A core reset clears CAPTURE_DONE, but a complete record stays readable. CAPTURE_SLOT keeps its value until the next capture starts. The SRAM contents are kept. The AHB side keeps running, and commands and capture reads end with ERROR while the core is in reset. ``rst_core_n`` must be low for at least 41 ps at the set pins of the reset synchronizer's two flops (DFFASRHQNx1_ASAP7_75t_L at the slow corner, with a transition of up to 10 ps at the pin), and every outcome in this table holds for any longer pulse.
   * - ``rst_core_n`` rising
     - The core leaves reset on a phase-0 edge (edge 0) at most 12 clk_core cycles after ``rst_core_n`` rises. The divider counter loads phase 0 on the edge after the synchronized request falls, so clk_div2 and clk_div4 can show one irregular (shortened or lengthened) period then, while the core is still held in reset. The sample captured at edge 0 is slot 0, the first one accepted.
   * - ``hresetn`` low, alone
     - The AHB slave and the ARM and TRIGGER requests are reset, so CAPTURE reads 0. The datapath keeps running with its active bank and set, and a running capture goes on. A command in flight is carried out whole or not at all, and its handshake with the core is not cut. Until the core has finished it, BUSY reads 1 and accesses to COMMAND and LINE wait. The line buffer, COMMAND, SWAP_SLOT and CAPTURE_SLOT keep their contents, and an armed capture stays armed. A read line or an activation that the core carries out still loads LINE0 to LINE7 or SWAP_SLOT.
   * - ``hresetn`` rising
     - The AHB slave is out of reset at the first hclk edge that samples ``hresetn`` high, and accepts the address phase that ends on that edge.
   * - ``scan_mode`` high
     - Both internal resets are held asserted, which clears ARM and TRIGGER as ``hresetn`` does, and every SRAM's chip enable is held off, so a shift writes no SRAM.
   * - ``scan_mode`` falling
     - The core leaves reset as after ``rst_core_n``, on a phase-0 edge, whatever state the shift left in the dividers. The hclk side leaves reset two hclk edges after scan_mode falls. The first address phase that the slave serves ends on the third hclk edge after ``scan_mode`` falls. Issue none before it. The neighbour's captures on the first two clk_div4 edges after ``scan_mode`` falls show what the shift left. From the third, ``tx_out_valid`` is 0 until slot 0's output.

Change ``scan_mode`` and ``scan_en`` only while ``clk_core`` and ``scan_clk`` are low, as a tester does. The clock muxes at the roots of the core and hclk trees are plain logic, so a mode change while a selected clock is high moves or adds a clock edge. When ``scan_en`` falls, the divider gates change from open to counted, so ``clk_div4_out`` can show one irregular period. Both happen while the core is held in reset. With the mode changed this way, every ``clk_div4_out`` rising edge after ``scan_mode`` falls lands on a ``clk_core`` rising edge.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - COMMAND write while a command is in flight
     - waits until the earlier command has finished, then is carried out
   * - COMMAND write while an activation is pending
     - waits until all three layers have switched, then is carried out
   * - LINE access while a command is in flight
     - waits until the command has finished
   * - write line or read line to the active bank, or activate naming it
     - ERROR, nothing done
   * - command and core reset
     - ERROR if the core is in reset when the command reaches it. The core reset begins on the first clk_core edge after ``rst_core_n`` falls. A command that the core has not finished on that edge ends with ERROR, and may or may not have been carried out, except a write line, which has then written nothing. A command that the core finished on that edge or before keeps its answer, even if the bus response comes after the reset has begun. An activation that ends with ERROR leaves SWAP_SLOT as it was. A write line with OKAY has written its word. An activation ends with OKAY and SWAP_SLOT holds its B, and the reset then drops the activation like any pending one.
   * - command and ``hresetn``
     - carried out whole or not at all, and LINE0 to LINE7 or SWAP_SLOT are loaded when a read line or an activation is carried out
   * - capture write and capture read of one SRAM in one clk_div4 cycle
     - the write goes first, and the read is served in the next cycle without a write; it returns the pair stored then
   * - capture read during a running capture on ``dpd_m10``
     - served in the same cycle as on revision B, and returns the same pair
   * - capture read and core reset
     - ERROR
   * - running capture and core reset
     - The capture stops. If c + k (k = 1 to 4,096) is the first clk_div4 edge after the first clk_core edge that follows the fall of ``rst_core_n``, the record keeps pairs 0 to m - 1, where m is the largest multiple of 2 (of 8 on ``dpd_m10``) not above k - 1. Pairs m to 4,095 read what the macros held before, the previous record's pairs or the content from power-up. Of the pairs taken before edge c + k, up to two are lost on revision B and up to eight on ``dpd_m10``.
   * - ARM and TRIGGER in one write (0x3)
     - the capture is armed and starts without ``slot_strobe``
   * - TRIGGER while no capture is armed
     - TRIGGER stays set, and the capture starts as soon as a later ARM has armed it
   * - ARM or TRIGGER and a running capture
     - ignored, and the request is cleared at once
   * - TRIGGER and core reset
     - TRIGGER is kept. The core reset clears the arm, however short it is, and an ARM written while STATUS.CORE_RESET reads 1 is dropped. A write of 0x3 that a core reset meets before the capture starts therefore leaves CAPTURE at 0x2, and the first ARM after the reset starts a capture without ``slot_strobe``.
   * - TRIGGER write and ``hresetn`` in the next hclk cycle, while TRIGGER crosses
     - TRIGGER may or may not reach the core before ``hresetn`` clears it, so an armed capture may or may not start. The same holds for ARM in a write of 0x3, so the capture may start, wait armed for ``slot_strobe``, or stay unarmed. Every outcome is allowed.
   * - TRIGGER and ``slot_strobe`` resting high
     - the capture starts on TRIGGER; a strobe that stays high neither starts a capture nor holds one back
   * - activation and a running capture
     - both go on; the record shows the transition
   * - ``slot_strobe`` while not armed or while running
     - ignored
   * - capture windows and CAPTURE writes in any order
     - free: reads never disturb a record
