Campobasso-DPD integration notes
================================

Campobasso-DPD is placed eight times on the transmit ASIC, once per transmit chain. Each copy is a flat hard block with its own clock divider, its own AHB-Lite slave and its own capture memory. These notes give what you need to place, connect, time and test the block from its hand-off views. The ports and registers are described in the *Campobasso-DPD interface*, and the block's structure in the *Campobasso-DPD specification*.

These notes describe release 1.2, which changes release 1.1 in metal only. Figures that the change moved come from its sign-off and records (runs 20 and 21), and the rest from run 15, the whole sign-off run on release 1.1's layout, and from the closure record, clock table and pin list of that layout. Where a column names run 10, release 1.0's layout, its figures are given for comparison. The *Campobasso-DPD release notes* give the build of each release.

What changed in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds a software start of the capture, CAPTURE.TRIGGER, and reports interface version 2 in INFO (see the *Campobasso-DPD interface*, Registers and Capture). It was made in metal only on release 1.1's spare cells, so for the chip these stay as they were:

- **Base layers, outline, cells and pins.** The same cells stand in the same places, the pins and supply straps are unchanged, and the abstract LEF is the same file as release 1.1's (see Hand-off views).
- **Masks.** M2 to M5 and the vias V1 to V4 change; every other layer, M1 and M6 to M9 among them, is unchanged. A fab remakes those eight masks.
- **Clocks, budgets and behaviour** are unchanged, apart from the new register bit and the version. The new registers join existing leaf nets of the hclk and clk_div4 trees.
- **Timing models** are rewritten from the changed layout. Read back from its DEF, the layout times some clock nets a few ps slower than release 1.1's router database did (see Hand-off views), so use release 1.2's models.
- **Power and IR drop** barely move: the change adds three clocked flops and 19 gates, most of which switch only on a register access.

Software tells release 1.2 from release 1.1 by INFO bits 15:8, which read 2 and 1. Release 1.1's views stay in ``views/1.1/`` and release 1.2's are in ``views/1.2/``.

What moved in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 has the same ports, registers, clocks, budgets and behaviour as release 1.0. For the chip these changed:

- **Outline.** 254.826 x 159.840 um (40,731 um²) in place of 263.844 x 177.120 um (46,732 um²). The core still lies 2.16 um inside the die edge.
- **Pin coordinates.** The pins stay on the same edges, layers and order, at new coordinates (see the pin list). The south group still stands at the middle of the south edge.
- **Supply straps.** 23 M9 straps a rail (1.0: 24), at the same 10.8 um pitch from the same first positions.
- **Feed points.** The assumed bump grid over the smaller die is 5 columns by 4 rows, 10 bumps a rail, fed at 105 VDD and 120 VSS points (1.0: 126 and 108). The IR drop leaves your grid less at SS (see IR drop).
- **Power.** About the same, 134.4 mW at TT by sign-off; the figures of 1.0 and 1.1 count the macros twice (see Power).
- **Clock arrivals and port margins.** New figures below, from the new trees. The output margins are now counted from the mean clock arrival, as the budgets are.
- **Spare cells.** 43 groups for metal-only fixes (see Spare cells).

Outline and pins
----------------

The block is a rectangle of 254.826 x 159.840 um (40,731 um²). The core lies 2.16 um inside the die edge on every side. Signal pins sit on the west, east and south edges, and the north edge has none, because the coefficient memories fill it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Neighbour
   * - west
     - ``tx_in_*``, ``fb_in_*``
     - M6
     - crest-factor reduction and observation receiver
   * - east
     - ``tx_out_*``
     - M6
     - DAC interface
   * - south
     - AHB-Lite, clocks, resets, ``slot_strobe``, ``clk_div4_out``, scan
     - M5
     - fabric, clock and reset controller, test controller

The table below is taken from the routed layout by ``make pin-list``. The *Campobasso-DPD pin list* gives the coordinates of every pin and supply strap. The M5 pins are 0.024 x 0.084 um and the M6 pins 0.070 x 0.032 um, each touching the die edge.

.. include:: pins.rst
   :start-after: .. pin groups start
   :end-before: .. pin groups end

``clk_core``, ``hclk`` and ``scan_clk`` stand at the middle of the south edge, next to the clock root inside the block. The insertion figures below start at these pins.

Clocks
------

You bring three clocks to the block. It makes clk_div2 and clk_div4 from ``clk_core`` with two clock gates and forwards clk_div4 on ``clk_div4_out``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Source
     - Frequency
     - Period (ps)
     - Setup uncertainty (ps)
   * - ``clk_core``
     - radio PLL
     - 1474.56 MHz
     - 678.168
     - 20 (41 on clk_div2, 81 on clk_div4)
   * - ``hclk``
     - fabric, no phase relation to ``clk_core``
     - 400 MHz
     - 2,500
     - 75
   * - ``scan_clk``
     - test controller, scan shift only
     - 100 MHz
     - 10,000
     - 100

The hold uncertainty is 10 ps on every clock. The block was closed with these uncertainties and with 5% OCV derates (10% on the SRAM macros), and the jitter of the clocks that you bring must fit within them. Every path between ``hclk`` and the core clocks passes through synchronizers inside the block.

The port budgets in the next section count from the mean arrival of each clock at the block's own registers, not from the clock pin. Balance your tree against these arrivals.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival at SS (ps)
     - At TT (ps)
     - At FF (ps)
   * - clk_core
     - 214.1
     - 160.8
     - 132.2
   * - clk_div2
     - 218.9
     - 161.0
     - 129.4
   * - clk_div4
     - 211.3
     - 159.1
     - 131.0
   * - hclk
     - 190.2
     - 143.4
     - 118.3
   * - scan_clk, scan shift
     - 248.7
     - 181.3
     - 144.8

These arrivals come from the sign-off run (run 15). The closure record takes its own means over the same registers, which differ from these by up to 2 ps. The clock table of the routed layout (``make clock-table``) gives the latest arrival with derates at SS as 241.6 ps on clk_core and 232.8 ps on clk_div4, against the specification's limits of 380 ps and 450 ps, and 148.4 ps and 143.6 ps at FF.

Forwarded clock
~~~~~~~~~~~~~~~

Neighbours that exchange stream data with the block must clock those transfers from ``clk_div4_out``, not from a divider of their own, because the block's divider phase is set by its own reset. Inside the block, ``clk_div4_out`` is driven from the clk_div4 gate through a short chain of delay buffers beside the pin, apart from the clk_div4 tree. The clock-tree stage adds buffers until the early edge at the pin lies at least 10 ps after the late mean arrival of the clk_core and clk_div4 registers at every corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_div4_out`` after the clk_div4 mean, routed layout of run 15 (ps)
     - The same, run 10 (ps)
   * - SS
     - 46.4
     - 70.9
   * - FF
     - 30.9
     - 38.0

The figures come from the closure record of the routed block (``make closure``, section 2a), which times the 98 clk_div4 registers of the stream ports with extracted wires. Each is the middle of the early and late edge at the pin less the middle of the early and late mean register arrival. At TT the offset is 36.4 ps. The clock-tree stage used one delay cell in run 15 and two in run 10, because by wires estimated from placement one cell already brought the early edge 3 ps past its aim. On the routed layout the early edge at the pin trails the late mean by only 8.2 ps at SS and 9.0 ps at FF (run 10: 29.5 ps and 14.9 ps), less than the 10 ps that the stage aims for.

The offset takes from the hold margin of the outputs and from the setup budget of the inputs. The block launches ``tx_out_*`` from registers clocked at about the clk_div4 mean. At FF the closure record, counting from that mean with a minimum output delay of 0 and 10 ps of hold uncertainty, gives an output hold slack of +40.2 ps on ``tx_out_*``, so the data at the pins changes no earlier than about 50 ps after the mean. ``clk_div4_out`` reaches its pin about 31 ps after the mean, which leaves about 19 ps for your wires, your clock insertion after the pin and the hold time of your flops. The 1.0 notes gave about 30 ps here, from sign-off's output hold, which counts from the reference register's early edge rather than from the mean; counted from the mean, 1.0 also left about 19 ps (review row 35). Your drivers of ``tx_in_*`` and ``fb_in_*`` are clocked from ``clk_div4_out``, so its offset and your own insertion come out of the input budgets below.

``clk_div4_out`` can show one irregular period at the end of every core reset and when ``scan_en`` falls (see Resets and Scan test). Every rising edge of ``clk_div4_out`` lands on a rising edge of ``clk_core``. In scan shift the divider gates are held open, so ``clk_div4_out`` follows ``scan_clk``.

Eight copies
~~~~~~~~~~~~

Each copy synchronizes ``rst_core_n`` to its own ``clk_core``. Two copies released by one reset can therefore settle on phase-0 edges one clk_core cycle apart, and the eight copies do not share a slot phase. Clock each chain's neighbours from that copy's own ``clk_div4_out``. If the chains must be aligned to one slot, the alignment has to be made outside the block.

Port timing
-----------

Every input is driven by a BUFx2_ASAP7_75t_R and every output is loaded with 5 fF, in both modes. Each delay counts from the mean arrival of the named clock at the block's registers (see Clocks). An input delay is the time after that edge at which the data reaches the pin, and an output delay is the time that the data must be valid at the pin before the next edge. The minimum delay is 0 on every port.

Functional mode
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Max input delay (ps)
     - Max output delay (ps)
   * - ``tx_in_valid``, ``tx_in_data[31:0]``
     - in
     - clk_div4
     - 1,085
     -
   * - ``fb_in_valid``, ``fb_in_data[31:0]``
     - in
     - clk_div4
     - 1,220
     -
   * - ``tx_out_valid``, ``tx_out_data[31:0]``
     - out
     - clk_div4
     -
     - 1,356
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hready``, ``ahb_hwdata[31:0]``, ``hresetn``
     - in
     - hclk
     - 1,250
     -
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - hclk
     -
     - 1,250
   * - ``scan_in[15:0]``
     - in
     - clk_core
     - 339
     -

The other ports carry no budget in this mode.

.. list-table::
   :header-rows: 1

   * - Ports
     - Timing
   * - ``clk_core``, ``hclk``
     - clocks
   * - ``clk_div4_out``
     - generated clock, a copy of clk_div4
   * - ``rst_core_n``
     - asynchronous, at most 678.168 ps from the pin to the reset synchronizer inside the block, no hold check
   * - ``slot_strobe``
     - asynchronous, at most 2,712.672 ps from the pin to its synchronizer inside the block, no hold check
   * - ``scan_mode``, ``scan_en``
     - held at 0
   * - ``scan_clk``
     - not selected
   * - ``scan_out[15:0]``
     - constant 0

``scan_in`` reaches only the scan inputs of the flops, which ``scan_en`` = 0 deselects, so the 339 ps budget only gives every input a delay. You can tie ``scan_in`` in the mission configuration.

Scan shift mode
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Max input delay (ps)
     - Max output delay (ps)
   * - ``scan_in[15:0]``, ``rst_core_n``, ``hresetn``, ``slot_strobe``, ``tx_in_*``, ``fb_in_*`` and the AHB-Lite inputs
     - in
     - scan_clk
     - 3,000
     -
   * - every output, ``scan_out[15:0]`` and ``clk_div4_out`` among them
     - out
     - scan_clk
     -
     - 3,000
   * - ``scan_mode``, ``scan_en``
     - in
     - held at 1
     -
     -
   * - ``clk_core``, ``hclk``
     - in
     - not selected
     -
     -

Margins at the ports
~~~~~~~~~~~~~~~~~~~~

Sign-off gave these worst figures. Sign-off times an output against the register that its budget names (``-reference_pin``), and the closure record times it from the mean arrival, as the budgets above are written; the mean lies about 11 ps after that register's early edge, so the record's output hold is the one to plan with (review row 29).

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack
     - Where
   * - output setup, functional, SS
     - +803.4 ps
     - ``ahb_hrdata[15]``
   * - output hold, functional, SS and FF, by sign-off
     - +117.3 ps and +50.0 ps
     - ``tx_out_data[6]``
   * - output hold, functional, SS and FF, from the mean, by the closure record
     - +99.8 ps and +40.2 ps
     - ``tx_out_*``
   * - recovery of ``rst_core_n``, SS
     - +530.0 ps
     - core reset synchronizer
   * - hold, scan shift, FF
     - +13.9 ps
     - inside the block, at a coefficient macro's write data (``scan_in``: +20.2 ps in the closure record)
   * - output setup, scan shift, SS
     - +1,831.5 ps
     - ``clk_div4_out``
   * - output hold, scan shift, SS and FF, by sign-off
     - +33.0 ps and +18.8 ps
     - ``clk_div4_out``
   * - output hold, scan shift, SS and FF, from the mean, by the closure record
     - +12.4 ps and +7.4 ps
     - ``clk_div4_out``

Note that the hold of ``scan_in`` in scan shift at FF rests on ``scan_in`` changing no earlier than the mean scan_clk arrival at the block (144.8 ps after the pin at FF). Launch ``scan_in`` from a flop whose clock arrives no earlier than that, or delay it.

Timing models
~~~~~~~~~~~~~

The Liberty models refer the stream ports to ``clk_core``, because clk_div4 is made inside the block. The arcs of ``tx_in_*``, ``fb_in_*`` and ``tx_out_*`` are therefore checked by your timing tool against the next clk_core edge, while the block captures and launches them only on the phase-0 edge of each slot. Define a generated clock on the block's ``clk_div4_out`` pin and give the paths between the stream pins and the neighbours a multicycle of 4 for setup and 3 for hold, counted in clk_core cycles. This was not tried at the chip level.

Resets
------

The block has two independent resets. ``hresetn`` resets the AHB-Lite side on hclk. ``rst_core_n`` resets the core, which runs on clk_core, clk_div2 and clk_div4. The *Campobasso-DPD interface* (section Resets) gives the outcome of every reset at the registers.

Power-up
~~~~~~~~

1. Hold ``rst_core_n`` and ``hresetn`` low, and ``scan_mode`` and ``scan_en`` low, from power-up.
2. Start ``clk_core`` and ``hclk``, in either order.
3. Keep ``hresetn`` low for at least two hclk rising edges, then release it synchronously to hclk within the AHB-Lite input budget. Two edges also clear the hclk side's scan reset synchronizer, whose state at power-up is unknown.
4. Keep ``rst_core_n`` low for at least eight clk_core cycles with ``clk_core`` running, so that ``tx_out_valid`` is low, then release it at any time.
5. Poll STATUS.CORE_RESET until it reads 0 before you issue a command. Commands that reach the core while it is in reset end with ERROR.

Core reset
~~~~~~~~~~

``rst_core_n`` may be asserted and released with no relation to any clock. It runs through these steps.

.. list-table::
   :header-rows: 1

   * - Event
     - Inside the block
   * - ``rst_core_n`` falls
     - The reset synchronizer on clk_core asserts at once. The domain reset registers of clk_core, clk_div2 and clk_div4 assert at their next edges, and ``tx_out_valid`` is low from the second clk_div4 edge. The divider counter keeps running, so every domain keeps its clock.
   * - ``rst_core_n`` rises
     - The release leaves the synchronizer after two clk_core edges.
   * - next clk_core edge
     - The divider counter loads phase 0, whatever value it held. clk_div2, clk_div4 and ``clk_div4_out`` can show one irregular period here, while the core is still held in reset.
   * - the second phase-0 edge after the load
     - The three domains leave reset together. This is edge 0, at most 12 clk_core cycles after ``rst_core_n`` rose, and the sample captured on it is slot 0.

Logic that you clock from ``clk_div4_out`` must tolerate the irregular period, for example by being held in reset with the block or by ignoring the stream until ``tx_out_valid`` rises. After a core reset no coefficient bank is active, and ``tx_out_data`` stays zero until four slots after the boundary of the first activation. The SRAM contents and the AHB-Lite side are kept.

Bus reset
~~~~~~~~~

``hresetn`` is used directly as the synchronous reset of the hclk flops, without a synchronizer, because the fabric releases it synchronously to hclk. It is timed like the AHB-Lite inputs. The slave is out of reset on the first hclk edge that samples ``hresetn`` high, and accepts the address phase that ends on that edge. ``hresetn`` alone leaves the datapath running with its active bank, and a command in flight is carried out whole or not at all.

``slot_strobe`` is asynchronous and must stay high for at least four clk_div4 cycles.

Scan test
---------

The block has a functional mode and a scan shift mode. You select scan shift with ``scan_mode`` and ``scan_en`` both high. ``scan_mode`` switches the roots of the core and hclk trees to ``scan_clk``, holds both internal resets asserted and holds every SRAM chip enable off. ``scan_en`` holds both divider gates open and makes every flop take its scan input. The block defines no capture mode. With ``scan_mode`` high the internal resets are held, and only shifting is constrained and signed off, so the chains serve the chain test.

Mode changes
~~~~~~~~~~~~

The clock muxes at the roots of the core and hclk trees are plain logic, so a mode change while a selected clock is high moves or adds a clock edge. Change ``scan_mode`` and ``scan_en`` only while ``clk_core`` and ``scan_clk`` are low. Keep ``hclk`` low too, because its mux is built the same way. Follow this order:

1. Stop ``clk_core`` and ``hclk`` low, with ``scan_clk`` low.
2. Raise ``scan_mode``. Both internal resets assert at once.
3. Raise ``scan_en``.
4. Shift with ``scan_clk`` at up to 100 MHz. Each rising edge moves every chain by one flop.
5. Stop ``scan_clk`` low and lower ``scan_en``. The divider gates change from open to counted here, and ``clk_div4_out`` can show one irregular period, while the core is still held in reset.
6. Lower ``scan_mode`` and restart ``clk_core`` and ``hclk``.

Give no ``scan_clk`` edge while only one of ``scan_mode`` and ``scan_en`` is high, because that state is neither mode and is not timed.

Leaving scan shift acts as a reset of both sides. The core leaves reset as after ``rst_core_n``, on a phase-0 edge, and the hclk side two hclk edges after ``scan_mode`` falls. ``scan_out`` is held at 0 while ``scan_mode`` is low, by an AND2 at the end of each chain, so you can leave it unconnected in the mission configuration.

Chains
~~~~~~

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The chains are stitched by location after global placement, and ``build/layout/scan_chains.txt``, written by ``flow/scan_stitch.tcl``, lists every flop in shift order. The scan flop (SDFHx1) has only an inverting output, so a chain of odd length delivers the complement of what entered it. A lockup latch adds no shift cycle.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Lockup latches
     - Output
     - Clock tree
   * - 0, 1, 3, 4, 5, 7, 9, 10, 11, 12, 14, 15
     - 557
     - 0
     - inverted
     - core
   * - 2, 8, 13
     - 556
     - 0
     - not inverted
     - core
   * - 6
     - 557
     - 1
     - inverted
     - hclk, then core

The 16 chains hold 8,909 flops; the 86 spare flops are on no chain. Chain 6 is the only one that crosses between the trees. It starts with the 413 flops of the hclk tree (``u_control``), passes the lockup latch ``scan_lockup_6_0`` (DLLx1), and ends with 144 flops of the core tree. The latch is clocked from the hclk side and is open while that clock is low, so it holds the bit through the high phase and the core tree's edge takes the old bit even where the edges of the two trees do not line up. The chain lengths and the lockup come from the stitching of run 15's layout (in 1.0 the crossing chain was chain 7), and a layout rebuilt from a new placement can distribute them differently.

In scan shift the block was timed at 100 MHz with the budgets of the previous section. The worst setup slack was +1.83 ns at SS and the worst hold slack +13.9 ps at FF.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V nominal. Its supply pins are the M9 straps of its grid, 23 for each rail, 1.6 um wide and 10.8 um apart. They run north to south over the whole core, VDD and VSS alternating 3.6 um apart. The first VSS strap is centred at x = 7.56 um and the first VDD strap at x = 11.16 um. Connect your bumps or top grid to these straps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply
     - Power by sign-off (mW)
     - Macros by sign-off (mW)
     - Power with the macros counted once (mW)
     - Source
   * - SS, 100 C
     - 0.63 V
     - 126.9
     - 91.7
     - 83.2
     - ``make ir-corners``
   * - TT, 25 C
     - 0.70 V
     - 134.4
     - 91.7
     - 90.6
     - sign-off
   * - FF, 0 C
     - 0.77 V
     - 147.3
     - 91.7
     - 103.6
     - ``make ir-corners``

``make ir-corners`` runs the sign-off command's power and IR-drop checks at SS and FF, and it ran them on run 15's layout. The activity comes from the testbench's sustained workload run (``+test=workload``, 14.8 us of traffic), simulated without cell delays, so glitch power is left out. The sign-off command takes each macro's power from its typical-only Liberty view and adds the specification's macro power to it (4 mW for each coefficient macro and 1.5 mW for each capture macro, 48 mW in all), as its help says it does with the macro powers that the limits give. Its macro figure of 91.7 mW is therefore the macros' Liberty power (43.7 mW) and the specification's 48 mW together, and the macros are counted twice. The last column takes the specification's figure alone: the sign-off power less the macros' Liberty power. Eight copies draw about 0.73 W at TT and 0.83 W at FF by that count, and 1.07 W and 1.18 W by sign-off's. Every power figure is an estimate, and the IR drop below rests on sign-off's higher figure.

IR drop
~~~~~~~

The specification's limit for static IR drop is 3% of the supply on each rail, counted from the bump to the farthest cell. The block's analysis starts at feed points on its M9 straps, so the drop of your grid between the bumps and those points adds to the block's, and the 3% is shared between the two levels.

The analysis assumes a flip-chip bump array over the block with a 50 um pitch, VDD and VSS alternating like a checkerboard, and a 16 um pad at each bump. Over this die that gives 5 columns at x = 27.413 um plus multiples of 50 um and 4 rows at y = 4.92 um plus multiples of 50 um, with VDD at the lower-left bump, 10 bumps for each rail. Each rail is fed at every point where one of its M9 straps passes under one of its pads, every 2 um along the pad (105 points for VDD, 120 for VSS). ``flow/power_sources.py`` writes these points from the routed layout into the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Corner
     - Limit (mV)
     - Block VDD
     - Block VSS
     - Left for your grid, VDD and VSS
     - Source
   * - SS
     - 18.9
     - 2.81%, 17.7 mV
     - 2.42%, 15.3 mV
     - 1.2 mV and 3.6 mV
     - ``make ir-corners``
   * - TT
     - 21.0
     - 2.52%, 17.6 mV
     - 2.24%, 15.7 mV
     - 3.4 mV and 5.3 mV
     - sign-off
   * - FF
     - 23.1
     - 2.58%, 19.9 mV
     - 2.35%, 18.1 mV
     - 3.2 mV and 5.0 mV
     - ``make ir-corners``

The slow corner binds. Your grid from each VDD bump to the block's straps may drop at most 1.2 mV at SS, which at about 20 mA for each VDD bump means about 60 mOhm. At SS the worst drop in the block lies under the coefficient macros (VDD at the layer-2 bank-A macro, VSS at the layer-1 bank-A macro); at TT and FF it lies among the cells between the capture corners and along the south edge. A narrower block, with 8 bumps of each rail over it, failed the 3% limit at SS in run 14. If your bumps sit elsewhere, or your grid cannot hold its share, the block's drop must be analysed again with the real bump positions, since it depends strongly on them.

Routing over the block
----------------------

The block routes its signals on M1 to M7 and carries its power grid on M1, M2 and M5 to M9. M7 holds vertical power straps every 10.8 um next to the block's signal wires, M8 holds horizontal straps every 10.8 um, and M9 holds the supply pins. Route none of your signals over the block. Use M8 and M9 over it only where your grid joins the block's straps, and reach the block's pins from outside its edge on their own layers.

The abstract LEF blocks M1 to M9 over the whole block, so a router sees no free track over it, and a later metal-only change cannot meet a wire of yours there. Release 1.1's first abstract obstructed only the block's own shapes; its rewritten abstract in ``views/1.1/`` blocks whole layers too. Where your grid joins the block's straps on M8 and M9, connect to the supply pins, which the blockage does not hide.

Memories
--------

The block contains 22 SRAM macros of the kit.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Instances
   * - fakeram7_64x256
     - 6
     - 33.25 x 46.8
     - ``u_datapath.u_layer{1,2,3}.u_bank_{a,b}.u_macro``
   * - fakeram_256x64
     - 16
     - 16.72 x 42.0
     - ``u_capture.g_macro[0..7].u_output.u_macro`` and ``u_capture.g_macro[0..7].u_feedback.u_macro``

The kit gives these macros as LEF and a typical-only Liberty view, with no layout. The block's GDS therefore holds them as empty cells named after the macros (6 instances of fakeram7_64x256 and 16 of fakeram_256x64), which you must replace with the macros' own layouts when you merge the chip's GDS. The kit also ships no usable simulation model of either macro, and the project's behavioural models in ``sim/`` stand in for them.

Spare cells
-----------

The block carries 43 groups of spare cells for fixes that change only metal and vias. Each group has two NAND2x1, two NOR2x1, two INVx1, two BUFx2, an AO22x1, an XOR2x1 and two SDFHx1 scan flops, and one TIELOx1 that holds every input of the group low, the flops' clock, data, scan enable and scan input pins among them. Every output is open. The kit has no 2-input multiplexer cell, so the AO22 with one of the group's inverters on the select serves as one. Placement moved each group to the centre of a share of its region's registers. All cells are named ``spare_REGION_NN_CELL``, the tie cell ``spare_REGION_NN_tie`` and its net ``spare_REGION_NN_low``. The free spare flops are on no scan chain and in no clock tree.

Release 1.2 uses 22 cells of four groups: three control groups for TRIGGER, its write decode, its read-back and the version bits, and one capture group for the synchronizer and the start condition. The used flops joined the hclk and clk_div4 trees, but their scan enable and scan input stay tied, so they are on no scan chain. The chain test therefore does not cover them, and the bench runs on the RTL, the equivalence proofs of the routed netlist and the four-state run of that netlist stand in for it.

The list below is written by ``make eco-spare-list`` (``flow/spare_report.tcl`` and ``flow/spare_list.py``) from release 1.2's routed database, and it is also the *Campobasso-DPD spare cells*. The same command checks that every group is complete and placed within 20 um, that every free spare input is on its group's tie net and every free output open, that each used cell's pins are on the nets that the change's table of connections (``eco/connections.tsv``) gives and its other pins tied or open, that each tie net reaches only its group, and that the only register clock pins without a clock are the free spare flops', in both modes.

.. include:: spares.rst
   :start-line: 4

Release 1.2 made its change this way, and a later metal-only fix can follow the same steps with its own connections (``flow/spare_eco.tcl``, run by ``make eco-layout``):

1. Write the change into a patch of the RTL so that spare cells can build it: registers with a synchronous clear in place of a reset or enable, and synchronizers from the existing two-flop module. Synthesize the changed RTL only as the reference of the equivalence proofs.
2. Find each net of the fix by query from named registers and ports of the routed netlist, through buffers and inverter pairs, and check each gate on the way. For each function take the nearest group of its region that has the cells free.
3. Disconnect from the tie net only the inputs that the fix uses, lifting the do-not-touch hold for the one disconnection, and connect them and the outputs. A new load joins the copy of its signal, among the net and its buffered copies, that is nearest and whose wires stay off the masks that must not change, and a port's own net feeds only buffers. A spare flop takes its clock from the nearest leaf net of its domain's tree.
4. Remove the wires of every touched net, the tie nets included, and write the table of changed connections.
5. Route the touched nets in a session of their own, read from DEF, with every other net held as special wiring and the routing layers limited to the masks that may change, then splice their routes back into the DEF. A plain incremental reroute on the routed database moved M6 and M7 (run 19).
6. Write the database, netlist and parasitics from the spliced DEF, and count the changed shapes on every mask (``make eco-masks``).
7. Prove the routed netlist equal to the changed RTL, check the spare cells against the table, and sign off with the released database frozen, no exception, and the unchanged masks held.

Hand-off views
--------------

``make eco-views`` writes release 1.2's views from its routed database into ``build/eco/layout/views/``, and ``make eco-views-release`` copies the abstract and the four Liberty models into ``views/1.2/`` and lists the size and SHA-256 of the larger views in ``views/1.2/MANIFEST.txt``, which the *Campobasso-DPD release notes* reproduce. ``make views`` and ``make views-release`` do the same for release 1.1 into ``build/layout/views/`` and ``views/1.1/``. ``make eco-pin-list`` writes the pin list into ``doc/``.

Release 1.2's database is read back from the spliced DEF of the change, and such a read times some clock nets a few ps slower than the router's own database: release 1.1's worst clk_core setup path reads +26.8 ps on the router's database and +25.2 ps read back from its DEF. Release 1.1 read back that way and release 1.2 give the same worst figure in every class of the closure record but two hold classes that the change moved (``runs/closure-record-1.2.txt``). Release 1.2's models carry that reading, and the models were not compared with release 1.1's arc by arc.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - abstract
     - ``dpd.lef``
     - outline, pins, supply straps and obstructions
   * - timing, functional, SS
     - ``dpd_ss.lib``
     - Liberty model at 0.63 V, 100 C
   * - timing, functional, TT
     - ``dpd_tt.lib``
     - Liberty model at 0.70 V, 25 C
   * - timing, functional, FF
     - ``dpd_ff.lib``
     - Liberty model at 0.77 V, 0 C
   * - timing, scan shift, SS
     - ``dpd_scan_shift_ss.lib``
     - Liberty model of scan shift at 0.63 V, 100 C
   * - netlist
     - ``dpd.v``
     - routed netlist, with scan flops, chains and fill cells
   * - parasitics
     - ``dpd_ss.spef``, ``dpd_tt.spef``, ``dpd_ff.spef``
     - extracted wires. The kit has one set of extraction rules, so the files are the same.
   * - layout
     - ``dpd.gds``
     - layout, with the macros as empty cells
   * - placement and routing
     - ``dpd.def``
     - routed DEF
   * - constraints
     - ``dpd_func.sdc``, ``dpd_scan_shift.sdc``
     - the block's constraints of both modes
   * - pins
     - ``doc/pins.rst``
     - every pin and strap, from the routed DEF

Each Liberty model was written in a session that held one corner, because with several corners loaded every model received the slow corner's delays. The models were timed from the constraints without their ``set_driving_cell`` lines, since a boundary driver would otherwise be counted into every arc. Your own drivers and loads are therefore timed at the chip level. The setup and hold constraints of the inputs include the block's 5% derates (10% on the SRAM macros), while the clock-to-output delays, the forwarded clock's arc and the clock insertion are written without derates, so apply your own derates to those at the chip level. The models leave out the latency-free maximum delays on ``rst_core_n`` and ``slot_strobe`` and give recovery and setup arcs against ``clk_core`` instead, which are stricter. ``make eco-check-liberty`` compares every port group's arcs with the flat routed timing of the block at each corner (``runs/liberty-check-1.2.txt``; release 1.1's is ``runs/liberty-check.txt``). The hand-off SDC files are written by the timer from the routed block, so each port budget names the register whose clock arrival lies nearest the mean arrival of that clock's registers (``-reference_pin``), and the files need no other script. Timed on the routed block, they give the same slack as the project's constraints. At the chip level you time the block through its Liberty models.

Open items
----------

These points are open or rest on estimates at this release.

- Power and IR drop are estimates. They rest on the macros' typical-only Liberty and the specification's macro powers, and glitch power is left out. Sign-off counts the macros twice (see Power), so its power and the IR drop are pessimistic.
- The forwarded clock leaves about 19 ps of hold margin at FF to a neighbour on ``tx_out_*``, and its own scan-shift hold at FF is +7.4 ps counted from the mean (see Forwarded clock and Margins at the ports).
- The IR-drop analysis assumes the 50 um checkerboard of bumps described above. Real bump positions need the analysis again.
- Three mutants of the RTL survive the testbench. Mutant 2 raises the command acknowledge one clk_core cycle early. It changes only the timing of the AHB-Lite response, which the interface leaves open, as port traces of every bench run and a core reset swept across an activation show. Mutants 105 and 114 change the enable of the scale sample register in layers 1 and 2, and ``make prove-scale`` proves that this enable cannot change a layer's result.
- The design has 47,363 cells after synthesis against the planned 81,000, because layers 2 and 3 take narrower operands and the multipliers keep carry-save sums. Nothing was added to reach the count.
- The block's GDS holds the SRAM macros as black boxes (see Memories).
- The three flops of release 1.2's change are on no scan chain, so the chain test does not cover them (see Spare cells).
- Release 1.2's figures and models come from its layout read back from DEF, which times some clock nets a few ps slower than release 1.1's router database (see Hand-off views).
- Timing at the chip level with the block's Liberty models was not run.
- The Liberty models give the clock-to-output delays, the forwarded clock's arc and the clock insertion without derates (see Hand-off views).
