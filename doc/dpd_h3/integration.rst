Campobasso-DPD three-channel derivative: integration notes
==========================================================

The derivative ``dpd_h3`` is revision B of Campobasso-DPD with three hidden channels in place of six. Its network has the same three layers, kernel and formats, so it predistorts with less model depth, and it takes 26,350 cells after synthesis against revision B's 47,735 (run 63). It is a hard block of its own, built from the same RTL with the hidden channel count at 3. A chip can hold revision B, the derivative or both.

Revision B, ``dpd_h3`` and ``dpd_m10`` are at release 3.4, with their views in ``views/3.4/LEVEL/``, and the grade ``dpd_491`` is at release 3.5, with its views in ``views/3.5/dpd_491/``. The abstracts, outlines and pins are those of the earlier releases. The figures in these notes come from the current layouts, through their record sign-offs (run 63), clock tables and closure records, except those that name an earlier run. Power and IR drop at SS and FF were not redone for release 3.4, and the derivative's figures there are release 3.3's (run 49). Time the block with the release 3.4 models. The *Campobasso-DPD release notes* (Release 3.4) give the reset behaviour that changed.

Everything that the *Campobasso-DPD integration notes* say of revision B holds for the derivative, with the differences below: module name, INFO, outline, pins and abstract, clock arrivals, port margins, power and IR drop. The figures come from run 63, the record sign-off of the derivative's release 3.4 layout (``make LEVEL=dpd_h3 signoff SIGNOFF_ARGS=--record``), and from the records written from the same layout. That layout is new from synthesis on, and its ECO stage chooses the delay at the root of the hclk tree for the skew of scan shift (see Clocks). Revision B's figures are those of its release 3.4 layout, from the same run and records.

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
     - ``views/3.4/dpd/``
     - ``views/3.4/dpd_h3/``
   * - power at TT, workload run
     - 104.4 mW
     - 85.7 mW

The ports, port names, clocks, modes, registers, their reset values, interface version 2 and the AHB-Lite wait states are revision B's. INFO bits 15:8 read 2 on both. Software tells the two blocks apart by INFO bits 7:0, which give the hidden channel count.

Coefficients
~~~~~~~~~~~~

The coefficient memories are revision B's, with the same 16 sets, two banks, commands and swap, and the same word map: byte m of word p feeds multiplier m in phase p. With three channels each set uses fewer byte lanes, and the lanes and multiplier slots that three channels leave empty are never read into a product. In layer 2, lane 6 of phase 3 is empty, and in layer 3 lane 4 of phases 2 and 3. The bias halves and scale bits of the absent channels are not read either. You can leave the unused bytes at any value. The derivative's testbench fills each of them with non-zero bytes in every run and checks that the result does not change. Software that computes a set for six channels cannot load it into the derivative, because the network itself is smaller. Train and quantize the network at three hidden channels.

Netlist and views
~~~~~~~~~~~~~~~~~

The hand-off netlist is flat, with the one module ``dpd_h3``, so a library that holds both blocks has one definition per module name. ``make views LEVEL=dpd_h3`` checks this against revision B's netlist. The views are written exactly as revision B's, into ``build/dpd_h3/layout/views``, and the abstract, the four timing models and the manifest are committed in ``views/3.4/dpd_h3/``, held equal to the built ones by the sign-off.

Outline and pins
----------------

The block is a rectangle of 245.862 x 155.520 um (38,236.5 um², 6.1% less than revision B). The core lies 2.16 um inside the die edge on every side. The pins stand on revision B's edges, layers and order, with the same sizes, and their positions follow the smaller outline: the stream pins on the west and east edges on M6, and the AHB-Lite, clock, reset, strobe and scan pins in the middle of the south edge on M5. The derivative's own *Campobasso-DPD pin list*, written from its layout, gives every pin and supply strap.

.. include:: pins.rst
   :start-after: .. pin groups start
   :end-before: .. pin groups end

The macros keep revision B's plan: the six coefficient macros along the north edge, layer 1's pair to the west and layer 3's to the east, each pair facing its pins into one 14 um channel, and the capture records in the south-west (feedback) and south-east (output) corners. The coefficient band sets the width and the stacked macro rows the height, so the outline cannot shrink further with these macros.

Clocks
------

The clocks, periods, uncertainties and derates are revision B's. The port budgets count from the mean clock arrival at the block's registers, as for revision B, and the derivative's arrivals differ from revision B's. Balance your tree against these figures, not against revision B's.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival at SS (ps)
     - At TT (ps)
     - At FF (ps)
     - Revision B at SS (ps)
   * - clk_core
     - 247.3
     - 187.8
     - 155.4
     - 245.4
   * - clk_div2
     - 244.7
     - 184.0
     - 151.0
     - 245.5
   * - clk_div4
     - 248.2
     - 186.7
     - 153.2
     - 240.3
   * - hclk
     - 235.4
     - 173.8
     - 140.5
     - 229.0
   * - scan_clk, scan shift
     - 273.4
     - 200.6
     - 161.0
     - 260.3

These are the sign-off's means over each clock's port registers (run 63). At SS the core clocks arrive within 7.9 ps of revision B's, hclk 6.4 ps later and scan_clk 13.1 ps later.

The clock table of the routed layout (``make clock-table LEVEL=dpd_h3``, ``runs/clock-table-3.4-dpd_h3.txt``) gives the latest arrival with derates at SS as 268.6 ps on clk_core, 261.1 ps on clk_div2 and 270.5 ps on clk_div4, against the specification's limits of 380 ps and 450 ps (revision B: 267.2, 260.8 and 262.9 ps). The worst skew with derates between two registers that a path joins is 40.7 ps at SS, from a coefficient macro's clock into its read-word register within clk_core, against the limit of 60 ps (revision B: 54.5 ps).

In scan shift, where scan_clk clocks every flop through both clock muxes, the same table gives scan_clk's insertion with derates as 235.8 to 294.8 ps at SS and 135.1 to 175.6 ps at FF. The worst skew with derates over the pairs that scan shift times is 49.8 ps at SS, from the lockup latch ``scan_lockup_7_0``, which launches on its falling edge, into the core tree, and 33.6 ps at FF (revision B: 57.8 and 41.8 ps). The ECO stage sets the delay at the root of the hclk tree against these pairs, as it has on the derivative since release 3.3.

The forwarded clock ``clk_div4_out`` is built as in revision B. Its edge at the pin lies 18.0 ps (early) to 105.9 ps (late) after the clk_div4 register mean at SS, 15.5 to 78.7 ps at TT and 14.3 to 63.7 ps at FF (revision B: 23.9 to 108.7, 17.4 to 78.7 and 13.8 to 62.0 ps), from section 2a of the closure record of the release's layout (``make closure LEVEL=dpd_h3``).

Margins at the ports
--------------------

Sign-off (run 63) closed the derivative in functional mode with a worst setup slack of +36.4 ps at SS (+115.3 ps at TT, +141.7 ps at FF) and a worst hold slack of +13.6 ps at FF (+36.6 ps at SS, +22.8 ps at TT). In scan shift the worst hold slack is +13.2 ps at FF. The closure record of the release's layout gives the worst figures at the ports below, timed from the mean clock arrival as the budgets are written.

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack, derivative
     - Where
     - Revision B
   * - input setup, functional, SS
     - +535.5 ps
     - ``hresetn``
     - +616.1 ps
   * - input hold, functional, FF
     - +18.2 ps
     - ``fb_in_*``
     - +18.6 ps
   * - output setup, functional, SS
     - +918.2 ps
     - AHB-Lite outputs
     - +779.5 ps
   * - output hold, functional, SS and FF
     - +103.6 ps and +41.9 ps
     - ``tx_out_*``
     - +107.1 ps and +43.4 ps
   * - ``rst_core_n`` to its synchronizer, SS
     - +595.9 ps
     - core reset synchronizer
     - +550.7 ps
   * - input hold, scan shift, FF
     - +17.2 ps
     - ``scan_in``
     - +18.2 ps
   * - output setup, scan shift, SS
     - +1,792.1 ps
     - ``clk_div4_out``
     - +1,793.5 ps
   * - output hold, scan shift, SS and FF
     - +29.3 ps and +14.4 ps
     - ``clk_div4_out``
     - +27.9 ps and +10.1 ps

As for revision B, ``tx_out_*`` changes at the pins no earlier than about 52 ps after the clk_div4 mean at FF, and ``clk_div4_out`` reaches its pin about 39 ps after the mean, which leaves about 13 ps for your wires, your clock insertion after the pin and the hold time of your flops. Time this hold at the chip level with the block's models.

Power
-----

Sign-off (run 63) gives 85.7 mW at TT on the derivative's workload run, the whole run with no window, against the project's goal of 95 mW and revision B's 104.4 mW. At SS it was 82.4 mW and at FF 92.1 mW on release 3.3's layout (``make ir-corners LEVEL=dpd_h3``, run 49), and these two were not redone for release 3.4. As for revision B, the total holds the specification's fixed macro figures (48.0 mW) on top of the macros' Liberty power, so it counts the macros twice.

``runs/power-3.4-dpd_h3.txt`` (``flow/power_classes.py``) gives each class of run 63 against release 3.3 (run 49), and ``runs/power-3.4.txt`` gives revision B's classes of the same run. The table sets the two side by side.

.. list-table::
   :header-rows: 1

   * - Class
     - Derivative (mW)
     - Revision B (mW)
     - Cause
   * - macro clock pins
     - 11.66
     - 11.66
     - The gates open on the same edges, since the schedule and workload cadence do not depend on the channel count.
   * - macros' other power, fixed figures included
     - 50.03
     - 48.91
     - The coefficient macros' read data toggles more. The derivative's workload words carry random padding in every unused lane, and the three layers' words change 384 bits a phase against revision B's 240. Zero padding would remove this.
   * - registers
     - 10.26
     - 20.57
     - 4,152 registers on clk_core against 7,990, with the multipliers, accumulators and weight registers of 21 multipliers against 54.
   * - clock-tree cells
     - 3.61
     - 5.76
     - 355 tree cells against 429, for 5,007 flops against 8,923.
   * - other cells
     - 7.23
     - 14.59
     - The smaller datapath.
   * - leakage
     - 2.90
     - 2.93
     - Leakage at TT is almost all the macros' (2.84 mW), which do not change.
   * - total
     - 85.69
     - 104.41
     -

IR drop
-------

The static drop stays within 3% on each rail at every corner. At TT it is largest at the coefficient macros in the north corners (run 63).

.. list-table::
   :header-rows: 1

   * - Corner
     - VDD, derivative
     - VSS, derivative
     - VDD, revision B
     - VSS, revision B
   * - TT (sign-off, run 63)
     - 1.91%
     - 1.96%
     - 2.24%
     - 1.96%
   * - SS (``make ir-corners``, derivative run 49, revision B run 25)
     - 2.34%
     - 2.41%
     - 2.33%
     - 2.07%
   * - FF (``make ir-corners``, derivative run 49, revision B run 25)
     - 1.61%
     - 1.65%
     - 2.29%
     - 2.08%

The analysis assumes revision B's bump grid, 50 um apart over the die. On the derivative's 245.9 um width it places 8 bumps of each rail on the block, against 10 on revision B, and feeds each rail at 98 points of the M9 straps (``signoff/dpd_h3.power.toml``, written by ``make power-sources LEVEL=dpd_h3``). In those runs less power over fewer bumps gave about revision B's drop at SS. Real bump positions need the analysis again.

Open items
----------

The derivative shares revision B's open items (see the *Campobasso-DPD integration notes*, Open items, and the *Campobasso-DPD release notes*). In short, power and IR drop count the macros' power twice, the SRAM macros are black boxes in the GDS, and DRC is judged on a sample of windows.
