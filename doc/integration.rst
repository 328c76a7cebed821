Campobasso-DPD integration notes
================================

Campobasso-DPD is placed eight times on the transmit ASIC, once per transmit chain. Each copy is a flat hard block with its own clock divider, its own AHB-Lite slave and its own capture memory. These notes give what you need to place, connect, time and test the block from its hand-off views. The ports and registers are described in the *Campobasso-DPD interface*, and the block's structure in the *Campobasso-DPD specification*.

Revision B, ``dpd_h3`` and ``dpd_m10`` are at release 3.4, with their views in ``views/3.4/LEVEL/``, and the grade ``dpd_491`` is at release 3.5, with its views in ``views/3.5/dpd_491/``. The abstracts, outlines and pins are those of the earlier releases. The figures in these notes come from the current layouts, through their record sign-offs (run 63), clock tables and closure records, except those that name an earlier run. Power and IR drop at SS and FF were not redone for release 3.4 and are those of release 2.0's layout (run 25). Time the block with the release 3.4 models. The *Campobasso-DPD release notes* (Release 3.4) give the reset behaviour that changed.

These notes describe revision B of the block in its release 3.4 layout, which run 55 built from synthesis on. Its figures come from run 63, the record sign-off of that layout (``make signoff SIGNOFF_ARGS=--record``), and from the records written from the same layout: the clock table, the closure record, the power by class, the Liberty check and the chain map. Release 2.0 is revision B's first layout, and where a column or a bracket names it, its figures come from run 25, the sign-off of that layout. Release 1.2 is revision A with its metal-only change, and its figures come from its sign-off and release runs (runs 20 and 21). A figure of release 1.1 is named with run 15, its sign-off run. The *Campobasso-DPD release notes* give the build of each release.

What changed in release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B is a new layout of the block. Its RTL holds release 1.2's capture trigger as ordinary logic and clocks the macros and 18 register groups through clock gates. For the chip it is a drop-in for release 1.2:

- **Pins, outline and abstract.** The ports, pins, supply straps and outline (254.826 x 159.840 um) are those of releases 1.1 and 1.2. The abstract LEF in ``views/2.0/`` is the same file as release 1.1's, and the sign-off holds the two equal.
- **Interface.** The registers, their reset values and interface version 2 are those of release 1.2, and INFO bits 15:8 read 2 on both revisions. Software cannot tell revision A from revision B, and release 1.2's testbench passes on revision B unchanged.
- **Power.** Sign-off of release 2.0 (run 25) gave 104.4 mW at TT on the workload run, against 134.4 mW for release 1.2 (run 21), and 97.9 mW at SS and 116.8 mW at FF. Most of the saving is on the macros' clock pins (see Power).
- **Clock gates inside the block.** Each of the 22 SRAM macros is clocked through a gate that opens only on the edges at which its chip enable is 1, and 18 register groups that load under one enable are gated as well. The clock pins, clocks and port budgets are unchanged, and clock insertion and skew stay within the specification's limits (see Clocks).
- **Scan test.** In scan shift the macro gates are closed, so no clock reaches the macros, and the register gates are open, so every flop shifts. The SRAMs keep their contents through a scan test, and the chains are stitched anew (see Scan test).
- **Timing models.** The models in ``views/2.0/`` were written from release 2.0's layout. The clock arrivals that the port budgets count from are later than release 1.2's (see Clocks), so balance your trees again and time the block with the models of its current release.
- **Layout.** The cells are placed anew, so every layer of the GDS is new. The 43 spare groups are placed anew too, and none is used (see Spare cells).

Release 1.1 reduced the outline of release 1.0 (263.844 x 177.120 um), moved the pins along their edges and cut the M9 straps from 24 to 23 a rail. Releases 1.2 and 2.0 keep all of that, so a chip planned around release 1.0 must take the pin list, straps and feed points given here.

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

The table below is taken from revision B's routed layout by ``make pin-list``, and its coordinates are those of releases 1.1 and 1.2. The *Campobasso-DPD pin list* gives the coordinates of every pin and supply strap. The M5 pins are 0.024 x 0.084 um and the M6 pins 0.070 x 0.032 um, each touching the die edge.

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
     - At SS in release 1.1, run 15 (ps)
   * - clk_core
     - 245.4
     - 187.3
     - 156.1
     - 214.1
   * - clk_div2
     - 245.5
     - 184.0
     - 150.8
     - 218.9
   * - clk_div4
     - 240.3
     - 181.0
     - 149.0
     - 211.3
   * - hclk
     - 229.0
     - 171.1
     - 139.9
     - 190.2
   * - scan_clk, scan shift
     - 260.3
     - 194.4
     - 159.4
     - 248.7

These arrivals come from the sign-off (run 63). Release 1.2 kept release 1.1's clock trees, so its arrivals are those of run 15 to within a few ps. At SS revision B's core clocks arrive 27 to 31 ps later than in run 15, scan_clk 12 ps later and hclk 39 ps later, 16 ps earlier than clk_core. The closure record takes its own means over the same registers, which differ from these by up to 4.5 ps.

The clock table of the routed layout (``make clock-table``, ``runs/clock-table-3.4.txt``) gives the latest arrival with derates at SS as 267.2 ps on clk_core and 262.9 ps on clk_div4, against the specification's limits of 380 ps and 450 ps, and 167.9 ps and 162.7 ps at FF (release 1.2, run 20: 245.6 ps and 240.3 ps at SS). The worst skew with derates between two registers that a path joins is 54.5 ps at SS, from the scan exit flop ``u_clock_reset.scan_exit_hold`` on clk_core into the clock pin of a capture macro on clk_div4, against the limit of 60 ps (release 1.2: 39.8 ps). Sign-off (run 63) gives a clock skew of 26.1 ps.

In scan shift, where scan_clk clocks every flop through both clock muxes, the same table gives scan_clk's insertion with derates as 216.0 to 285.4 ps at SS and 129.0 to 173.5 ps at FF. The worst skew with derates over the pairs that scan shift times is 57.8 ps at SS, from a coefficient read register on the core tree into a line-buffer word on the hclk tree, and 41.8 ps at FF, against the same limit of 60 ps. The lockup latch ``scan_lockup_7_0``, which launches on its falling edge, gives 41.2 ps into the core tree at SS. The specification (Scan shift) lists the pairs that the limit covers in that mode.

Clock gates
~~~~~~~~~~~

Besides the two divider gates, the block holds 40 integrated clock gates. Each macro's gate sits in the macro's wrapper, ahead of its clock pin, and opens on the edges at which the macro reads or writes. Each of the 18 register gates opens on its group's load, reset and clear conditions, with ``scan_en`` as its test enable. The *Campobasso-DPD specification* (Clock gating) lists every gate and its enable.

.. list-table::
   :header-rows: 1

   * - Gates
     - Clock
     - Count
   * - coefficient macros
     - clk_core
     - 6
   * - capture macros
     - clk_div4
     - 16
   * - register groups of the AHB-Lite side (``u_control``)
     - hclk
     - 13
   * - register groups of the capture (``u_capture``)
     - clk_div4
     - 3
   * - register groups of the datapath (``u_datapath``)
     - clk_core
     - 2

The gates need nothing from you. They take no pin of their own, and the insertion and skew figures above include them. The closure record times their enables at +102.7 ps of setup at SS (a capture macro's gate) and +96.7 ps of hold at FF (a register gate).

Forwarded clock
~~~~~~~~~~~~~~~

Neighbours that exchange stream data with the block must clock those transfers from ``clk_div4_out``, not from a divider of their own, because the block's divider phase is set by its own reset. Inside the block, ``clk_div4_out`` is driven from the clk_div4 gate through a short chain of delay buffers beside the pin, apart from the clk_div4 tree. The clock-tree stage adds buffers until the early edge at the pin lies at least 10 ps after the late mean arrival of the clk_core and clk_div4 registers at every corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Early edge at the pin after the late mean, release 3.4 (ps)
     - Late edge at the pin after the early mean, release 3.4 (ps)
     - Early and late, release 1.2, run 20 (ps)
   * - SS
     - 23.9
     - 108.7
     - 8.6 and 86.6
   * - TT
     - 17.4
     - 78.7
     - 9.2 and 65.7
   * - FF
     - 13.8
     - 62.0
     - 9.3 and 54.5

The figures come from the closure record of the release's layout (``make closure``, section 2a), which times the 98 clk_div4 registers of the stream ports with extracted wires. The early figure is the pin's early edge less the late mean arrival at those registers, and the late figure is the pin's late edge less their early mean. At every corner the early edge trails the late mean by more than the 10 ps that the stage aims for (release 1.2: 8.6 ps at SS and 9.3 ps at FF).

The offset takes from the hold margin of the outputs and from the setup budget of the inputs. The block launches ``tx_out_*`` from registers clocked at about the clk_div4 mean. At FF the closure record, counting from that mean with a minimum output delay of 0 and 10 ps of hold uncertainty, gives an output hold slack of +43.4 ps on ``tx_out_*``, so the data at the pins changes no earlier than about 53 ps after the mean. ``clk_div4_out`` reaches its pin about 38 ps after the mean, halfway between its early and late edge, which leaves about 15 ps for your wires, your clock insertion after the pin and the hold time of your flops (release 1.2: about 18 ps). Time this hold at the chip level with the block's models, and add delay on your side of ``tx_out_*`` where it fails. Your drivers of ``tx_in_*`` and ``fb_in_*`` are clocked from ``clk_div4_out``, so its offset and your own insertion come out of the input budgets below.

``clk_div4_out`` can show one irregular period at the end of every core reset and when ``scan_en`` falls (see Resets and Scan test). Every rising edge of ``clk_div4_out`` lands on a rising edge of ``clk_core``. In scan shift the divider gates are held open, so ``clk_div4_out`` follows ``scan_clk``.

Eight copies
~~~~~~~~~~~~

Each copy synchronizes ``rst_core_n`` to its own ``clk_core``. Two copies released by one reset can therefore settle on phase-0 edges one clk_core cycle apart, and the eight copies do not share a slot phase. Clock each chain's neighbours from that copy's own ``clk_div4_out``. If the chains must be aligned to one slot, the alignment has to be made outside the block.

Port timing
-----------

Every input is driven by a BUFx2_ASAP7_75t_R and every output is loaded with 5 fF, in both modes. Each delay counts from the mean arrival of the named clock at the block's registers (see Clocks). An input delay is the time after that edge at which the data reaches the pin, and an output delay is the time that the data must be valid at the pin before the next edge. The minimum delay is 0 on every port. The budgets are those of releases 1.1 and 1.2.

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
     - asynchronous, at most 678.168 ps from the pin to the reset synchronizer inside the block, no hold check; the pin reaches only the synchronizer's set pins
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

Sign-off (run 63) closed the block in functional mode with a worst setup slack of +37.2 ps at SS (+131.4 ps at TT, +186.0 ps at FF) and a worst hold slack of +9.7 ps at FF (+28.2 ps at SS, +17.1 ps at TT). In scan shift the worst hold slack is +9.7 ps at FF. Release 1.2 gave +33.7 ps of setup at SS and +13.6 ps of hold at FF in both modes (run 20).

The closure record of the release's layout (``make closure``) gives the worst figures at the ports below. It times each port from the mean clock arrival, as the budgets above are written. Sign-off times an output against the register that its budget names (``-reference_pin``), whose edge comes earlier than the mean, so the record's output hold is the one to plan with.

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack, release 3.4
     - Where
     - Release 1.2, run 20
   * - input setup, functional, SS
     - +616.1 ps
     - ``hresetn``
     - +576.1 ps
   * - input hold, functional, FF
     - +18.6 ps
     - AHB-Lite inputs
     - +14.4 ps
   * - output setup, functional, SS
     - +779.5 ps
     - AHB-Lite outputs
     - +776.6 ps
   * - output hold, functional, SS and FF
     - +107.1 ps and +43.4 ps
     - ``tx_out_*``
     - +99.2 ps and +39.7 ps
   * - ``rst_core_n`` to its synchronizer, SS
     - +550.7 ps
     - core reset synchronizer
     - +525.2 ps
   * - input hold, scan shift, FF
     - +18.2 ps
     - ``scan_in``
     - +19.5 ps
   * - output setup, scan shift, SS
     - +1,793.5 ps
     - ``clk_div4_out``
     - +1,810.9 ps
   * - output hold, scan shift, SS and FF
     - +27.9 ps and +10.1 ps
     - ``clk_div4_out``
     - +13.1 ps and +8.5 ps

Note that the hold of ``scan_in`` in scan shift at FF rests on ``scan_in`` changing no earlier than the mean scan_clk arrival at the block (159.4 ps after the pin at FF, run 63). Launch ``scan_in`` from a flop whose clock arrives no earlier than that, or delay it.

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
     - The reset synchronizer on clk_core asserts at once. The domain reset registers of clk_core, clk_div2 and clk_div4 assert at their next edges, and from the first clk_core edge on every SRAM's chip enable is held off. ``tx_out_valid`` falls just after the first or the second clk_div4 edge. The divider counter keeps running, so every domain keeps its clock.
   * - ``rst_core_n`` rises
     - The release leaves the synchronizer after two clk_core edges.
   * - next clk_core edge
     - The divider counter loads phase 0, whatever value it held. clk_div2, clk_div4 and ``clk_div4_out`` can show one irregular period here, while the core is still held in reset.
   * - the second phase-0 edge after the load
     - The three domains leave reset together, and the SRAMs are released. This is edge 0, at most 12 clk_core cycles after ``rst_core_n`` rose, and the sample captured on it is slot 0.

Logic that you clock from ``clk_div4_out`` must tolerate the irregular period, for example by being held in reset with the block or by ignoring the stream until ``tx_out_valid`` rises. After a core reset no coefficient bank is active, and ``tx_out_data`` stays zero until four slots after the boundary of the first activation. The SRAM contents and the AHB-Lite side are kept.

Bus reset
~~~~~~~~~

``hresetn`` is used directly as the synchronous reset of the hclk flops, without a synchronizer, because the fabric releases it synchronously to hclk. It is timed like the AHB-Lite inputs. The slave is out of reset on the first hclk edge that samples ``hresetn`` high, and accepts the address phase that ends on that edge. ``hresetn`` alone leaves the datapath running with its active bank, and a command in flight is carried out whole or not at all.

``slot_strobe`` is asynchronous and must stay high for at least four clk_div4 cycles.

Scan test
---------

The block has a functional mode and a scan shift mode. You select scan shift with ``scan_mode`` and ``scan_en`` both high. ``scan_mode`` switches the roots of the core and hclk trees to ``scan_clk``, holds both internal resets asserted and holds every SRAM chip enable off, which keeps every macro's clock gate closed. ``scan_en`` holds the two divider gates and the 18 register gates open and makes every flop take its scan input. No clock reaches the macros in scan shift, so a shift neither reads nor writes them. The block defines no capture mode. With ``scan_mode`` high the internal resets are held, and only shifting is constrained and signed off, so the chains serve the chain test.

Mode changes
~~~~~~~~~~~~

The clock muxes at the roots of the core and hclk trees are plain logic, so a mode change while a selected clock is high moves or adds a clock edge. Change ``scan_mode`` and ``scan_en`` only while ``clk_core`` and ``scan_clk`` are low. Keep ``hclk`` low too, because its mux is built the same way. Follow this order:

1. Stop ``clk_core`` and ``hclk`` low, with ``scan_clk`` low.
2. Raise ``scan_mode``. Both internal resets assert at once, and every SRAM is held off.
3. Raise ``scan_en``.
4. Shift with ``scan_clk`` at up to 100 MHz. Each rising edge moves every chain by one flop.
5. Stop ``scan_clk`` low and lower ``scan_en``. The divider gates change from open to counted here, and ``clk_div4_out`` can show one irregular period, while the core is still held in reset.
6. Lower ``scan_mode`` and restart ``clk_core`` and ``hclk``.

Give no ``scan_clk`` edge while only one of ``scan_mode`` and ``scan_en`` is high, because that state is neither mode and is not timed.

Leaving scan shift acts as a reset of both sides. The core leaves reset as after ``rst_core_n``, on a phase-0 edge, and the hclk side two hclk edges after ``scan_mode`` falls. ``scan_out`` is held at 0 while ``scan_mode`` is low, by an AND2 at the end of each chain, so you can leave it unconnected in the mission configuration.

SRAM contents
~~~~~~~~~~~~~

Revision B keeps the contents of every SRAM through a scan test. The shift leaves arbitrary bits in the registers that drive the chip and write enables, and in ``rst_core`` itself, so without a guard the first clk_core edge after ``scan_mode`` falls could write words before the core reset clears them. ``sram_hold`` guards that edge. It holds every chip enable off while ``rst_core`` is high, and on the first edge after scan exit through a flop that ``scan_mode`` sets (*Campobasso-DPD design review*, row 57). Coefficients loaded before a scan test are therefore still in the banks after it, and the test program need not load them again. The scan exit test of the routed netlist (``make sim-scan-exit``) counts every SRAM write from the shift on and must find none.

Releases 1.0 to 1.2 drive the same enables without the hold, and on release 1.2's routed netlist the first edges after scan exit write words of the coefficient and capture memories (see Erratum of release 1.2).

Erratum of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

On release 1.2 a scan test can overwrite words of the coefficient and capture memories. Its SRAM wrappers hold the chip enables off only while ``scan_mode`` is high, and its macros take a clock on every edge. The registers that drive each macro's chip enable, write enable, address and write data keep the bits that the last shift left in them. When ``scan_mode`` falls and ``clk_core`` starts, the first clk_core edge writes a word into every coefficient bank whose shifted enable and write bits are both 1. Where ``rst_core`` itself was shifted to 0, the second edge can write one more word. A capture output and feedback macro are written in the same way on the first clk_div4 edge when the shifted capture state holds a running capture with an odd count. Every one of these writes happens while the core is still held in reset, before any access can reach it.

The writes corrupt:

- coefficient words in either bank of any layer. The data written is the content of the line buffer (LINE0 to LINE7), and the word is the one that the bank's address register holds.
- capture words of one output and one feedback macro. The macro pair and word come from the capture count, and the data from the capture's sample registers.

All of these registers are on the chains, so a scan pattern can set any word to any value.

The erratum was found with the scan exit test of the routed netlist, run on release 1.2's own routed netlist and chain map (``make sim-scan-exit-1.2``, which needs a build of release 1.2 at its commit). The test shifts a pattern through every chain, leaves scan shift without a port reset, runs 3,000 clk_core cycles and counts SRAM writes from the shift on. It ran from eight starts of its shift pattern. Every start wrote, 34 words in all, and every written address and data word was known in a simulation that starts from unknown values, so the shift had set each one. Every other check of the test passed, and the core left reset on clk_core edge 11. Revision B's routed netlist wrote no word from the same starts. The test runs without cell delays and with the project's behavioural models of the macros.

.. list-table:: SRAM writes after scan exit without a port reset
   :header-rows: 1

   * - Start
     - Coefficient words written (layer and bank, word)
     - clk_core edge of the capture writes
     - Writes, release 1.2
     - Writes, revision B
   * - 0
     - 1B 1, 3A 61
     - 1
     - 4
     - 0
   * - 1
     - 1B 19, 3B 6
     - 2
     - 4
     - 0
   * - 2
     - 2A 44, 3A 0, 3B 15
     - 7
     - 5
     - 0
   * - 3
     - 1B 21, 2B 61, 3A 55, 1A 46 (edge 2)
     - 2
     - 6
     - 0
   * - 4
     - 1B 10
     - 3
     - 3
     - 0
   * - 5
     - 1A 48, 2A 31, 3A 14, 3B 2
     - 1
     - 6
     - 0
   * - 6
     - 1A 62, 2A 25
     - 7
     - 4
     - 0
   * - 7
     - none
     - 1
     - 2
     - 0

The coefficient words were written on clk_core edge 1 unless the table gives another edge. Each start wrote word 255 of capture output macro 7 and of feedback macro 7, because the test loads the capture state with the opposite of its reset value, a running capture at count 4,095. The capture writes fall on the first clk_div4 edge, which the divider phase left by the shift places 1 to 7 clk_core edges after scan exit.

A port reset cannot prevent the writes. The wrappers gate the chip enables with ``scan_mode`` alone, and the enable registers clear only on the edge that writes, so ``rst_core_n`` held low through the mode change or pulsed after it leaves the words written, and a core reset keeps the SRAM contents. After every scan test of release 1.2, software must therefore:

1. write both banks of every layer again with write line, all 64 words of banks A and B in layers 1 to 3, before the first activation. After scan exit no bank is active, so both banks accept the command.
2. discard every capture record taken before the test, and capture again where the record is still needed.

A test program can avoid the writes instead. End the chain test with a load that leaves every flop on the chains at 0, taking the inversion of each stage from the chain map, before ``scan_mode`` falls. With that load the test found no write and passed every check. Releases 1.0 and 1.1 have the same wrappers and enable registers and were not simulated, so treat them as release 1.2. Revision B needs none of this, because ``sram_hold`` keeps the chip enables off until ``rst_core`` falls (see SRAM contents).

Chains
~~~~~~

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The chains are stitched by location after global placement, and ``build/layout/scan_chains.txt``, written by ``flow/scan_stitch.tcl``, lists every flop in shift order. Revision B's placement is new, so its chains hold the flops in another order than revision A's, and the test program must take revision B's chain map. The scan flop (SDFHx1) has only an inverting output, so a chain of odd length delivers the complement of what entered it. A lockup latch adds no shift cycle.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Lockup latches
     - Output
     - Clock tree
   * - 0, 2, 4, 5, 8, 10, 12, 13 and 15
     - 557
     - 0
     - inverted
     - core
   * - 1, 3, 6, 9, 11 and 14
     - 558
     - 0
     - not inverted
     - core
   * - 7
     - 557
     - 1
     - inverted
     - hclk, then core

The 16 chains hold 8,918 flops, and the 86 spare flops are on no chain. Chain 7 is the only one that crosses between the trees. It starts with the 417 flops of the hclk tree (``u_control``), passes the lockup latch ``scan_lockup_7_0`` (DLLx1), and ends with 140 flops of the core tree. The latch is clocked from the hclk side and is open while that clock is low, so it holds the bit through the high phase and the core tree's edge takes the old bit even where the edges of the two trees do not line up. The chain lengths and the lockup come from the stitching of release 3.4's layout.

In scan shift the block was timed at 100 MHz with the budgets of the previous section. Sign-off (run 63) gave a worst setup slack of +1.81 ns at SS and a worst hold slack of +9.7 ps at FF.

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
     - Earlier release by sign-off (mW)
     - Source
   * - SS, 100 C
     - 0.63 V
     - 97.9
     - 63.5
     - 82.4
     - 126.9 (release 1.1, run 15)
     - ``make ir-corners``, release 2.0, run 25
   * - TT, 25 C
     - 0.70 V
     - 104.4
     - 63.4
     - 89.0
     - 134.4 (release 1.2, run 21)
     - sign-off, release 3.4, run 63
   * - FF, 0 C
     - 0.77 V
     - 116.8
     - 63.5
     - 101.4
     - 147.3 (release 1.1, run 15)
     - ``make ir-corners``, release 2.0, run 25

``make ir-corners`` runs the sign-off command's power and IR-drop checks at SS and FF. It ran them on release 2.0's layout (run 25) and was not run again on release 3.4's, so the SS and FF rows are release 2.0's. The activity comes from the testbench's sustained workload run (``+test=workload``, 14.8 us of traffic), simulated without cell delays, so glitch power is left out. The sign-off command takes each macro's power from its typical-only Liberty view and adds the specification's macro power to it (4 mW for each coefficient macro and 1.5 mW for each capture macro, 48 mW in all), as its help says it does with the macro powers that the limits give. Its macro figure at TT of 63.4 mW (run 63) is therefore the macros' Liberty power (15.4 mW) and the specification's 48 mW together, and the macros are counted twice. The column with the macros counted once takes the specification's figure alone, which is the sign-off power less the macros' Liberty power. Eight copies draw about 0.71 W at TT (run 63) and 0.81 W at FF (run 25) by that count, and 0.84 W and 0.93 W by sign-off's. Every power figure is an estimate, and the IR drop below rests on sign-off's higher figure.

``runs/power-3.4.txt`` (``flow/power_classes.py``) breaks run 63's power at TT into classes and sets each beside release 2.0's, and ``runs/power-2.0.txt`` sets release 2.0's beside release 1.2's.

.. list-table:: Power at TT on the workload run, by class
   :header-rows: 1

   * - Class
     - Release 3.4, run 63 (mW)
     - Release 2.0, run 25 (mW)
     - Release 1.2, run 21 (mW)
   * - coefficient macro clock pins, chip enable on
     - 10.9
     - 10.9
     - 10.9
   * - coefficient macro clock pins, chip enable off
     - 0.0
     - 0.0
     - 12.9
   * - capture macro clock pins
     - 0.7
     - 0.7
     - 15.9
   * - macros' other Liberty power
     - 0.9
     - 1.0
     - 1.2
   * - specification's macro figures, added by the sign-off
     - 48.0
     - 48.0
     - 48.0
   * - registers
     - 20.6
     - 20.6
     - 21.4
   * - clock-tree cells, the gates among them
     - 5.8
     - 5.8
     - 6.4
   * - other cells
     - 14.6
     - 14.4
     - 14.8
   * - leakage
     - 2.9
     - 3.0
     - 2.9
   * - total
     - 104.4
     - 104.4
     - 134.4

Release 3.4's layout draws within 0.01 mW of release 2.0's in total. Its other cells take 0.18 mW more and its clock-tree cells 0.07 mW less. Of the 29.9 mW that revision B saves against release 1.2 at TT, 28.0 mW comes off the macros' clock pins, because the shadow coefficient banks and the capture macros that a capture is not writing no longer see a clock. The registers, clock-tree cells and other logic give up about 1.6 mW more. The macros' clock-pin power comes only from their typical-only Liberty. The count with the macros once puts the specification's fixed figures in its place, so by that count revision B draws 89.0 mW at TT against 90.6 mW for release 1.2.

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
     - Earlier release, VDD and VSS
     - Source
   * - SS
     - 18.9
     - 2.33%, 14.7 mV
     - 2.07%, 13.0 mV
     - 4.2 mV and 5.9 mV
     - 2.81% and 2.42% (release 1.1, run 15)
     - ``make ir-corners``, release 2.0, run 25
   * - TT
     - 21.0
     - 2.24%, 15.7 mV
     - 1.96%, 13.8 mV
     - 5.3 mV and 7.2 mV
     - 2.52% and 2.24% (release 1.2, run 20)
     - sign-off, release 3.4, run 63
   * - FF
     - 23.1
     - 2.29%, 17.6 mV
     - 2.08%, 16.0 mV
     - 5.5 mV and 7.1 mV
     - 2.58% and 2.35% (release 1.1, run 15)
     - ``make ir-corners``, release 2.0, run 25

The SS and FF rows were not redone for release 3.4 and are those of release 2.0's layout. The slow corner binds in those figures. Your grid from each VDD bump to the block's straps may drop at most 4.2 mV at SS, which at about 16 mA for each VDD bump means about 270 mOhm. A narrower block, with 8 bumps of each rail over it, failed the 3% limit at SS in run 14. If your bumps sit elsewhere, or your grid cannot hold its share, the block's drop must be analysed again with the real bump positions, since it depends strongly on them.

Routing over the block
----------------------

The block routes its signals on M1 to M7 and carries its power grid on M1, M2 and M5 to M9. M7 holds vertical power straps every 10.8 um next to the block's signal wires, M8 holds horizontal straps every 10.8 um, and M9 holds the supply pins. Route none of your signals over the block. Use M8 and M9 over it only where your grid joins the block's straps, and reach the block's pins from outside its edge on their own layers.

The abstract LEF blocks M1 to M9 over the whole block, so a router sees no free track over it, and a later metal-only change cannot meet a wire of yours there. Releases 1.1, 1.2 and 2.0 share this abstract. Where your grid joins the block's straps on M8 and M9, connect to the supply pins, which the blockage does not hide.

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

Each macro sits in a wrapper that holds its chip enable off in scan shift and clocks the macro through its own gate (``u_clock_gate.u_cell`` beside the ``u_macro`` instance). During a core reset the chip enables are held off as well (see Core reset). The kit gives these macros as LEF and a typical-only Liberty view, with no layout. The block's GDS therefore holds them as empty cells named after the macros (6 instances of fakeram7_64x256 and 16 of fakeram_256x64), which you must replace with the macros' own layouts when you merge the chip's GDS. The kit also ships no usable simulation model of either macro, and the project's behavioural models in ``sim/`` stand in for them.

Spare cells
-----------

The block carries 43 groups of spare cells for fixes that change only metal and vias. Each group has two NAND2x1, two NOR2x1, two INVx1, two BUFx2, an AO22x1, an XOR2x1 and two SDFHx1 scan flops, and one TIELOx1 that holds every input of the group low, the flops' clock, data, scan enable and scan input pins among them. Every output is open. The kit has no 2-input multiplexer cell, so the AO22 with one of the group's inverters on the select serves as one. Placement moved each group to the centre of a share of its region's registers. All cells are named ``spare_REGION_NN_CELL``, the tie cell ``spare_REGION_NN_tie`` and its net ``spare_REGION_NN_low``. The spare flops are on no scan chain and in no clock tree.

Revision B's groups are placed anew on its own layout, and none of their cells is used. Release 1.2's spare connections belong to revision A's layout and do not apply here.

The list below is written by ``make spare-list`` (``flow/spare_report.tcl`` and ``flow/spare_list.py``) from the routed layout, and it is also the *Campobasso-DPD spare cells*. The same command checks in both modes that every group is complete and placed within 20 um, that every spare input is on its group's tie net and every spare output open, that each tie net reaches only its group, and that the only register clock pins without a clock are the spare flops' and, in scan shift, the macros' behind their closed gates. The list below is that of release 3.4's layout, whose groups are kept clear of the macros, so many of them stand elsewhere than in release 2.0.

.. include:: spares.rst
   :start-line: 4

A metal-only fix on revision B can follow the procedure by which release 1.2 added TRIGGER on 22 spare cells. Release 1.2 is rebuilt from its own commit ffe8ac9 (``git checkout ffe8ac9``, then ``make distclean && make release``), and its fix procedure, make targets and scripts (``flow/spare_eco.tcl``, ``flow/eco_route.tcl`` and the others) are found there, in that release's integration notes and flow. The run record *Runs 18 to 21: the metal-only change of release 1.2* describes the steps and what each attempt at the routing changed. The scripts find their nets through the gate types of release 1.1's netlist and stop on any other, so they must be adapted to revision B's netlist before use.

Hand-off views
--------------

``make views`` writes revision B's views from its routed layout into ``build/layout/views/`` and lists the size and SHA-256 of the larger views in ``MANIFEST.txt`` there. ``make views-release`` copies the abstract, the four Liberty models and the manifest into ``views/3.4/dpd/``. The sign-off holds each committed file equal to the one that ``make views`` writes, and the abstract equal to release 1.1's ``views/1.1/dpd.lef``. ``make pin-list`` writes the pin list into ``doc/``. Release 1.1's views stay in ``views/1.1/``, release 1.2's in ``views/1.2/`` and release 2.0's in ``views/2.0/``, and each is rebuilt from its own release commit.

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

Each Liberty model was written in a session that held one corner, because with several corners loaded every model received the slow corner's delays. The models were timed from the constraints without their ``set_driving_cell`` lines, since a boundary driver would otherwise be counted into every arc. Your own drivers and loads are therefore timed at the chip level. The setup and hold constraints of the inputs include the block's 5% derates (10% on the SRAM macros), while the clock-to-output delays, the forwarded clock's arc and the clock insertion are written without derates, so apply your own derates to those at the chip level. The models leave out the latency-free maximum delays on ``rst_core_n`` and ``slot_strobe`` and give recovery and setup arcs against ``clk_core`` instead, which are stricter.

``make check-liberty`` compares every port group's arcs with the flat routed timing of the block at each corner and writes ``runs/liberty-check-3.4.txt``. Release 3.4's four models pass it, within 0.5 ps on setup, hold and insertion and 2.0 ps on the delays to the outputs. Release 2.0's record is ``runs/liberty-check-2.0.txt``, release 1.2's ``runs/liberty-check-1.2.txt`` and release 1.1's ``runs/liberty-check.txt``. The hand-off SDC files are written by the timer from the routed block, so each port budget names the register whose clock arrival lies nearest the mean arrival of that clock's registers (``-reference_pin``), and the files need no other script. Timed on the routed block, they give the same slack as the project's constraints. At the chip level you time the block through its Liberty models.

Open items
----------

These points are open or rest on estimates at release 3.4.

- Power and IR drop are estimates. They rest on the macros' typical-only Liberty and the specification's macro powers, and glitch power is left out. Sign-off adds the specification's 48 mW of macro figures to the macros' Liberty power, so it counts the macros twice (see Power), and its power and the IR drop are pessimistic.
- Revision B's saving rests on the macros' clock-pin energy in that typical-only Liberty, which falls from 39.7 mW (run 21) to 11.7 mW (run 63) at TT. Real macros can draw a different share on their clock pins.
- The forwarded clock leaves about 15 ps of hold margin at FF to a neighbour on ``tx_out_*`` (release 1.2: about 18 ps), and its own scan-shift hold at FF is +10.1 ps counted from the mean (see Forwarded clock and Margins at the ports).
- The IR-drop analysis assumes the 50 um checkerboard of bumps described above. Real bump positions need the analysis again.
- DRC is judged on a sample of windows of the die. The 65,135 markers of rules that stock blocks also break are not judged (run 63).
- Five mutants of the RTL survive the locked testbench. In run 63 the sign-off caught 96.7% of its mutants and 80.0% of those in the control logic, against the specification's 85% and 70%, and the run record *Runs 61 to 65: release 3.5* (Run 63) lists the survivors. Two lie in the lines that release 3.4 mended (``swap_load`` inverted and the arm block's clear stuck at 0), and ``make sim-rtl-faults`` shows the project's benches catching both. The other three are in the command acknowledge, layer 2's bank A read and the capture read select, where release 2.0's survivors lay as well (*Campobasso-DPD release notes*, Release 2.0, Surviving mutants).
- The design has 47,735 cells after synthesis (run 63) against the planned 81,000, because layers 2 and 3 take narrower operands and the multipliers keep carry-save sums. Nothing was added to reach the count.
- The block's GDS holds the SRAM macros as black boxes (see Memories).
- Timing at the chip level with the block's Liberty models was not run.
- The Liberty models give the clock-to-output delays, the forwarded clock's arc and the clock insertion without derates (see Hand-off views).
