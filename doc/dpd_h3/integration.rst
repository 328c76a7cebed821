Campobasso-DPD three-channel derivative: integration notes
==========================================================

The derivative ``dpd_h3`` is revision B of Campobasso-DPD with three hidden channels in place of six. Its network has the same three layers, kernel and formats, so it predistorts with less model depth, and it takes 26,131 cells against revision B's 46,527. It is a hard block of its own, built from the same RTL with the hidden channel count at 3. A chip can hold revision B, the derivative or both.

Release 3.4 has a new layout of every level, built from the RTL with the reset and handshake mends of that release, and its views are in ``views/3.4/LEVEL/``. The abstracts, outlines and pins are unchanged. The figures in these notes are those of the release and run that each names, and were not redone for release 3.4. The README and the *Campobasso-DPD release notes* (Release 3.4) give release 3.4's figures and the reset behaviour that changed. Time the block with the release 3.4 models.

Everything that the *Campobasso-DPD integration notes* say of revision B holds for the derivative, with the differences below: module name, INFO, outline, pins and abstract, clock arrivals, port margins, power and IR drop. The figures come from run 49, the whole sign-off of the derivative's layout of release 3.3 (``signoff run signoff/dpd_h3.toml --record``, commit 0d698be), and from the records written from the same layout. That layout is release 2.1's except the delay cell at the root of the hclk tree, which the ECO stage now chooses for the skew of scan shift (see Clocks). Revision B's figures are those of its release 2.0 (run 25).

What differs from revision B
----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Revision B (``dpd``)
     - Derivative (``dpd_h3``)
   * - module, LEF macro and Liberty cell
     - ``dpd``
     - ``dpd_h3``
   * - hidden channels, INFO bits 7:0
     - 6, INFO reads 0x0000_0206
     - 3, INFO reads 0x0000_0203
   * - multipliers
     - 54
     - 21
   * - die
     - 254.826 x 159.840 um (40,731 um²)
     - 245.862 x 155.520 um (38,236.5 um²)
   * - M9 straps
     - 23 a rail
     - 22 a rail
   * - views
     - ``views/2.0/``
     - ``views/2.1/``
   * - power at TT, workload run
     - 104.4 mW
     - 85.7 mW

The ports, port names, clocks, modes, registers, their reset values, interface version 2 and the AHB-Lite wait states are revision B's. INFO bits 15:8 read 2 on both. Software tells the two blocks apart by INFO bits 7:0, which give the hidden channel count.

Coefficients
~~~~~~~~~~~~

The coefficient memories are revision B's, with the same 16 sets, two banks, commands and swap, and the same word map: byte m of word p feeds multiplier m in phase p. With three channels each set uses fewer byte lanes, and the lanes and multiplier slots that three channels leave empty are never read into a product. In layer 2, lane 6 of phase 3 is empty, and in layer 3 lane 4 of phases 2 and 3. The bias halves and scale bits of the absent channels are not read either. You can leave the unused bytes at any value. The derivative's testbench fills each of them with non-zero bytes in every run and checks that the result does not change. Software that computes a set for six channels cannot load it into the derivative, because the network itself is smaller. Train and quantize the network at three hidden channels.

Netlist and views
~~~~~~~~~~~~~~~~~

The hand-off netlist is flat, with the one module ``dpd_h3``, so a library that holds both blocks has one definition per module name. ``make views LEVEL=dpd_h3`` checks this against revision B's netlist. The views are written exactly as revision B's, into ``build/dpd_h3/layout/views``, and the abstract, the four timing models and the manifest are committed in ``views/2.1/``, held equal to the built ones by the sign-off.

Outline and pins
----------------

The block is a rectangle of 245.862 x 155.520 um (38,236.5 um², 6.1% less than revision B). The core lies 2.16 um inside the die edge on every side. The pins stand on revision B's edges, layers and order, with the same sizes, and their positions follow the smaller outline: the stream pins on the west and east edges on M6, and the AHB-Lite, clock, reset, strobe and scan pins in the middle of the south edge on M5. The derivative's own *Campobasso-DPD pin list*, written from its layout, gives every pin and supply strap.

.. include:: pins.rst
   :start-after: .. pin groups start
   :end-before: .. pin groups end

The macros keep revision B's plan: the six coefficient macros along the north edge, layer 1's pair to the west and layer 3's to the east, each pair facing its pins into one 14 um channel, and the capture records in the south-west (feedback) and south-east (output) corners. The coefficient band sets the width and the stacked macro rows the height, so the outline cannot shrink further with these macros.

Clocks
------

The clocks, periods, uncertainties and derates are revision B's. The port budgets count from the mean clock arrival at the block's registers, as for revision B, and the derivative's smaller trees make those arrivals earlier. Balance your tree against these figures, not against revision B's.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival at SS (ps)
     - At TT (ps)
     - At FF (ps)
     - Revision B at SS (ps)
   * - clk_core
     - 212.0
     - 160.5
     - 132.4
     - 233.3
   * - clk_div2
     - 215.4
     - 160.9
     - 131.0
     - 231.9
   * - clk_div4
     - 224.1
     - 169.3
     - 139.8
     - 229.2
   * - hclk
     - 204.7
     - 152.2
     - 123.7
     - 231.7
   * - scan_clk, scan shift
     - 235.1
     - 172.5
     - 138.4
     - 268.1

These are the sign-off's means over each clock's port registers (run 49). At SS the core clocks arrive 5 to 21 ps earlier than on revision B, hclk 27 ps and scan_clk 33 ps earlier. hclk arrives 11.8 ps earlier than in release 2.1 (216.5 ps at SS), because its root's delay cell is now an HB3xp67 instead of an HB4xp67. The core clocks did not move.

The clock table of the routed layout (``make clock-table LEVEL=dpd_h3``, ``runs/clock-table-3.3-dpd_h3.txt``) gives the latest arrival with derates at SS as 237.5 ps on clk_core, 232.6 ps on clk_div2 and 255.3 ps on clk_div4, against the specification's limits of 380 ps and 450 ps (revision B: 261.4, 250.2 and 261.1 ps). The worst skew with derates between two registers that a path joins is 45.1 ps, within clk_div4 at SS, against the limit of 60 ps (revision B: 41.9 ps).

In scan shift, where scan_clk clocks every flop through both clock muxes, the same table gives scan_clk's insertion with derates as 204.0 to 276.1 ps at SS and 115.7 to 166.3 ps at FF. The worst skew with derates over the pairs that scan shift times is 53.7 ps at SS and 37.5 ps at FF, between the hclk tree and a core synchronizer (revision B: 52.5 and 36.6 ps). On release 2.1's layout it was 60.7 ps at SS, from the lockup latch into the core tree, over the limit, which is why the hclk tree's delay changed.

The forwarded clock ``clk_div4_out`` is built as in revision B. Its edge at the pin lies 72.2 ps after the clk_div4 register mean at SS, 51.5 ps at TT and 40.3 ps at FF (revision B: 72.5, 53.0 and 41.4 ps), from section 2a of the closure record.

Margins at the ports
--------------------

Sign-off closed the derivative in functional mode with a worst setup slack of +36.9 ps at SS (+93.9 ps at TT, +124.3 ps at FF) and a worst hold slack of +16.6 ps at FF (+37.8 ps at SS, +22.9 ps at TT). In scan shift the worst hold slack is +16.6 ps at FF. The closure record (``runs/closure-record-3.3-dpd_h3.txt``) gives the worst figures at the ports below, timed from the mean clock arrival as the budgets are written.

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack, derivative
     - Where
     - Revision B
   * - input setup, functional, SS
     - +525.0 ps
     - ``hresetn``
     - +532.6 ps
   * - input hold, functional, FF
     - +19.4 ps
     - AHB-Lite inputs
     - +17.6 ps
   * - output setup, functional, SS
     - +824.9 ps
     - AHB-Lite outputs
     - +817.8 ps
   * - output hold, functional, SS and FF
     - +100.8 ps and +41.7 ps
     - ``tx_out_*``
     - +92.4 ps and +42.2 ps
   * - ``rst_core_n`` to its synchronizer, SS
     - +581.9 ps
     - core reset synchronizer
     - +536.9 ps
   * - input hold, scan shift, FF
     - +19.0 ps
     - ``scan_in``
     - +21.4 ps
   * - output setup, scan shift, SS
     - +1,773.4 ps
     - ``clk_div4_out``
     - +1,782.9 ps
   * - output hold, scan shift, SS and FF
     - +49.5 ps and +25.2 ps
     - ``clk_div4_out``
     - +35.2 ps and +15.6 ps

As for revision B, ``tx_out_*`` changes at the pins no earlier than about 52 ps after the clk_div4 mean at FF, and ``clk_div4_out`` reaches its pin about 40 ps after the mean, which leaves about 12 ps for your wires, your clock insertion after the pin and the hold time of your flops. Time this hold at the chip level with the block's models.

Power
-----

Sign-off gives 85.7 mW at TT on the derivative's workload run, the whole run with no window, against the project's goal of 95 mW and revision B's 104.4 mW. At SS it is 82.4 mW and at FF 92.1 mW (``make ir-corners LEVEL=dpd_h3``). As for revision B, the total holds the specification's fixed macro figures (48.0 mW) on top of the macros' Liberty power, so it counts the macros twice.

``runs/power-2.1-dpd_h3.txt`` (``flow/power_classes.py``) gives each class against revision B, and ``runs/power-3.3-dpd_h3.txt`` each class of run 49 against release 2.1, every one of which is the same to 0.001 mW. The table gives run 49's.

.. list-table::
   :header-rows: 1

   * - Class
     - Derivative (mW)
     - Revision B (mW)
     - Cause
   * - macro clock pins
     - 11.68
     - 11.68
     - The gates open on the same edges, since the schedule and workload cadence do not depend on the channel count.
   * - macros' other power, fixed figures included
     - 50.03
     - 48.96
     - The coefficient macros' read data toggles more. The derivative's workload words carry random padding in every unused lane, and the three layers' words change 384 bits a phase against revision B's 240. Zero padding would remove this.
   * - registers
     - 10.31
     - 20.58
     - 4,149 registers on clk_core against 7,987, with the multipliers, accumulators and weight registers of 21 multipliers against 54.
   * - clock-tree cells
     - 3.46
     - 5.83
     - 362 tree cells against 406, for 5,000 flops against 8,916.
   * - other cells
     - 7.31
     - 14.41
     - The smaller datapath.
   * - leakage
     - 2.91
     - 2.95
     - Leakage at TT is almost all the macros' (2.84 mW), which do not change.
   * - total
     - 85.69
     - 104.41
     -

IR drop
-------

The static drop stays within 3% on each rail at every corner. It is largest at the coefficient macros in the north corners, as on revision B.

.. list-table::
   :header-rows: 1

   * - Corner
     - VDD, derivative
     - VSS, derivative
     - VDD, revision B
     - VSS, revision B
   * - TT (sign-off)
     - 1.91%
     - 1.97%
     - 2.19%
     - 1.96%
   * - SS
     - 2.34%
     - 2.41%
     - 2.33%
     - 2.07%
   * - FF
     - 1.61%
     - 1.65%
     - 2.29%
     - 2.08%

The analysis assumes revision B's bump grid, 50 um apart over the die. On the derivative's 245.9 um width it places 8 bumps of each rail on the block, against 10 on revision B, and feeds each rail at 98 points of the M9 straps (``signoff/dpd_h3.power.toml``, written by ``make power-sources LEVEL=dpd_h3``). Less power over fewer bumps gives about revision B's drop at SS. Real bump positions need the analysis again.

Open items
----------

The derivative shares revision B's open items (see the *Campobasso-DPD integration notes*, Open items, and the *Campobasso-DPD release notes*). In short, power and IR drop count the macros' power twice, the SRAM macros are black boxes in the GDS, and DRC is judged on a sample of windows.
