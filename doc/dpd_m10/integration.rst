Campobasso-DPD ten-macro derivative: integration notes
======================================================

The derivative ``dpd_m10`` is revision B of Campobasso-DPD with each capture record held in two 256x256 SRAM macros instead of eight 256x64 macros. It has 10 macros against revision B's 22, so a chip of eight blocks carries 96 fewer SRAM instances, each with its test collar and repair and test entry. Function, ports, registers, address map, interface version, clocks, latency and network are revision B's, and so are the outline, the pins and the pin order, so your floorplan can take the derivative in place of revision B. It is a hard block of its own, built from the same RTL with the capture parameter ``PAIRS_PER_WORD`` at 8.

Revision B, ``dpd_h3`` and ``dpd_m10`` are at release 3.4, with their views in ``views/3.4/LEVEL/``, and the grade ``dpd_491`` is at release 3.5, with its views in ``views/3.5/dpd_491/``. The abstracts, outlines and pins are those of the earlier releases. The figures in these notes come from the current layouts, through their record sign-offs (run 63), clock tables and closure records, except those that name an earlier run. Power and IR drop at SS and FF were not redone for release 3.4, and the derivative's figures there are release 3.3's (run 50). Time the block with the release 3.4 models. The *Campobasso-DPD release notes* (Release 3.4) give the reset behaviour that changed.

Everything that the *Campobasso-DPD integration notes* say of revision B holds for the derivative, with the differences below: module name, macros, the record map and what a read returns around a core reset, clock arrivals, port margins, power and IR drop. The figures come from run 63, the record sign-off of the derivative's release 3.4 layout (``make LEVEL=dpd_m10 signoff SIGNOFF_ARGS=--record``), and from the records written from the same layout. That layout is new from synthesis on, and its ECO stage chooses the delay at the root of the hclk tree for the skew of scan shift (see Clocks). Revision B's figures are those of its release 3.4 layout, from the same run and records.

What differs from revision B
----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Revision B (``dpd``)
     - Derivative (``dpd_m10``)
   * - module, LEF macro and Liberty cell
     - ``dpd``
     - ``dpd_m10``
   * - SRAM macros
     - 22: 6 fakeram7_64x256, 16 fakeram_256x64
     - 10: 6 fakeram7_64x256, 4 fakeram7_256x256
   * - capture record
     - 8 macros of 512 pairs, two pairs to a 64-bit word
     - 2 macros of 2,048 pairs, eight pairs to a 256-bit word
   * - cells after synthesis, run 63
     - 47,735
     - 49,807
   * - die, pins and pin order
     - 254.826 x 159.840 um (40,731 um²)
     - the same, every pin on release 2.0's rectangle
   * - views
     - ``views/3.4/dpd/``
     - ``views/3.4/dpd_m10/``
   * - power at TT, workload run
     - 104.4 mW
     - 102.7 mW

The ports, port names, clocks, modes, registers, their reset values, interface version 2, the commands and the AHB-Lite wait states are revision B's. INFO reads 0x0000_0206 on both, so software cannot tell the two blocks apart by INFO and needs no change.

Capture
~~~~~~~

The capture windows, CAPTURE_SLOT, the wait states of a capture read and the timing of CAPTURE_DONE and CAPTURE_RUNNING are revision B's: DONE rises on edge c + 4,096 on both. Macro k of a record holds pairs 2,048k to 2,048k + 2,047, pair n in word (n mod 2,048) / 8 at bits 32 × (n mod 8) + 31 to 32 × (n mod 8). Each pair is first taken into a staging register of its lane, and the word is written from the eight lanes on the edge after lane 7 takes its pair, so each macro is written once in eight slots and every capture data input comes from a register. A read of a pair that is taken but not yet written is served from its staging register, so a read during a running capture returns what revision B returns from the same slot.

Only a core reset that stops a running capture leaves a different record. The staged pairs of the unfinished word are lost, up to eight on the derivative against up to two on revision B, and their addresses read what the macro word held before. The *Campobasso-DPD interface* (Requests that meet) gives the exact rule. Software that reads a record only after CAPTURE_DONE, as the interface asks, sees no difference.

Memory test and repair
~~~~~~~~~~~~~~~~~~~~~~

Your memory test and repair plan lists four fakeram7_256x256 instances in place of sixteen fakeram_256x64. They are ``u_capture.g_wide.g_record_macro[k].u_output.u_macro`` and ``u_capture.g_wide.g_record_macro[k].u_feedback.u_macro`` for k = 0 and 1, each behind the wrapper ``dpd_sram_256x256``, whose chip enable is held off in scan mode and whose writes ``sram_hold`` holds off from the core reset request on, as on revision B. Scan exit writes no SRAM word (``make verify LEVEL=dpd_m10``).

Netlist and views
~~~~~~~~~~~~~~~~~

The hand-off netlist is flat, with the one module ``dpd_m10``, so a library that holds several of the blocks has one definition per module name. ``make views LEVEL=dpd_m10`` checks this against revision B's, ``dpd_h3``'s and ``dpd_491``'s netlists. The abstract, the four timing models and the manifest are committed in ``views/3.4/dpd_m10/``, held equal to the built ones by the sign-off. ``make check-abstract LEVEL=dpd_m10`` compares the abstract's outline, pin order and every pin's direction, use, layer and rectangle with release 2.0's abstract and finds no difference.

Outline and pins
----------------

The block is revision B's rectangle of 254.826 x 159.840 um, with the core 2.16 um inside the die edge on every side. Every signal pin stands on revision B's layer and rectangle, in revision B's order. The derivative's own *Campobasso-DPD pin list*, written from its layout, gives every pin and supply strap.

.. include:: pins.rst
   :start-after: .. pin groups start
   :end-before: .. pin groups end

The six coefficient macros keep revision B's north band with 17 um channels. Each capture record is one mirrored pair of 256x256 macros, 84 um high and flush with the south edge, feedback in the south-west and output in the south-east, facing their pins into one 17 um channel under a hard placement blockage. The supply mesh is revision B's.

Clocks
------

The clocks, periods, uncertainties and derates are revision B's. The port budgets count from the mean clock arrival at the block's registers, as for revision B. Balance your tree against these figures.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival at SS (ps)
     - At TT (ps)
     - At FF (ps)
     - Revision B at SS (ps)
   * - clk_core
     - 223.2
     - 169.6
     - 140.7
     - 245.4
   * - clk_div4
     - 228.6
     - 169.9
     - 137.7
     - 240.3
   * - hclk
     - 228.0
     - 167.3
     - 134.5
     - 229.0
   * - scan_clk, scan shift
     - 242.1
     - 183.2
     - 151.3
     - 260.3

These are the sign-off's means over each clock's port registers (run 63). clk_div2 drives no port, so no budget counts from it. scan_clk reaches its muxes through one buffer, as on revision B. In release 3.1 timing repair had put two inverters on that net, and scan_clk arrived at 378.2 ps at SS. It clocks only scan shift, at 100 MHz, and its port budgets are met. The clock table below gives the insertion of clk_div2 and scan_clk.

The clock table of the routed layout (``make clock-table LEVEL=dpd_m10``, ``runs/clock-table-3.4-dpd_m10.txt``) gives the latest arrival with derates at SS as 250.0 ps on clk_core, 243.1 ps on clk_div2 and 254.5 ps on clk_div4, against the specification's limits of 380 ps and 450 ps (revision B: 267.2, 260.8 and 262.9 ps). The worst skew with derates between two registers that a path joins is 41.3 ps at SS, from an output staging lane of the capture (clk_div4) into a layer 2 accumulator register (clk_core), against the limit of 60 ps (revision B: 54.5 ps).

In scan shift, where scan_clk clocks every flop through both clock muxes, the same table gives scan_clk's insertion with derates as 216.4 to 274.3 ps at SS and 125.4 to 167.8 ps at FF. The worst skew with derates over the pairs that scan shift times is 46.6 ps at SS, from the capture's armed flag on the core tree into a status synchronizer stage on the hclk tree, and 36.8 ps at FF (revision B: 57.8 and 41.8 ps). The lockup latch ``scan_lockup_6_0``, which launches on its falling edge, gives 46.2 ps into the core tree at SS. The ECO stage sets the delay at the root of the hclk tree against these pairs, as it has on the derivative since release 3.3.

The forwarded clock ``clk_div4_out`` is built as in revision B. Its edge at the pin lies 20.4 ps (early) to 106.5 ps (late) after the clk_div4 register mean at SS, 18.8 to 80.5 ps at TT and 17.7 to 65.5 ps at FF (revision B: 23.9 to 108.7, 17.4 to 78.7 and 13.8 to 62.0 ps), from section 2a of the closure record of the release's layout (``make closure LEVEL=dpd_m10``).

Margins at the ports
--------------------

Sign-off (run 63) closed the derivative in functional mode with a worst setup slack of +35.4 ps at SS (+118.4 ps at TT, +142.0 ps at FF) and a worst hold slack of +13.7 ps at FF (+29.3 ps at SS, +22.7 ps at TT). In scan shift the worst hold slack is +13.7 ps at FF. The closure record of the release's layout gives the worst figures at the ports below, timed from the mean clock arrival as the budgets are written.

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack, derivative
     - Where
     - Revision B
   * - input setup, functional, SS
     - +628.1 ps
     - ``hresetn``
     - +616.1 ps
   * - input hold, functional, FF
     - +19.5 ps
     - ``fb_in_*``
     - +18.6 ps
   * - output setup, functional, SS
     - +738.1 ps
     - AHB-Lite outputs
     - +779.5 ps
   * - output hold, functional, SS and FF
     - +171.3 ps and +77.4 ps
     - AHB-Lite outputs
     - +107.1 ps and +43.4 ps
   * - ``rst_core_n`` to its synchronizer, SS
     - +526.6 ps
     - core reset synchronizer
     - +550.7 ps
   * - input hold, scan shift, FF
     - +20.0 ps
     - ``slot_strobe``
     - +18.2 ps
   * - output setup, scan shift, SS
     - +1,784.9 ps
     - ``clk_div4_out``
     - +1,793.5 ps
   * - output hold, scan shift, SS and FF
     - +33.4 ps and +15.1 ps
     - ``clk_div4_out``
     - +27.9 ps and +10.1 ps

``fb_in_*`` loads the eight staging lanes of the feedback record (256 endpoints against 32), with +949.5 ps of setup at SS, and its +19.5 ps of hold at FF is the worst input hold of the derivative. ``clk_div4_out`` in scan shift keeps +15.1 ps of hold at FF, 5.0 ps more than on revision B. Time both holds at the chip level with the block's models.

Power
-----

Sign-off (run 63) gives 102.7 mW at TT on the derivative's workload run, the whole run with no window, against the project's goal of 104.4 mW. At SS it was 95.3 mW and at FF 114.7 mW on release 3.3's layout (``make ir-corners LEVEL=dpd_m10``, run 50), and these two were not redone for release 3.4. As for revision B, the total holds the specification's fixed macro figures on top of the macros' Liberty power, so it counts the macros twice. The derivative's figures are 4.0 mW for each coefficient macro and 6.0 mW for each capture macro, 48.0 mW in all as on revision B.

``runs/power-3.4-dpd_m10.txt`` (``flow/power_classes.py``) gives each class of run 63 against release 3.3 (run 50), and ``runs/power-3.4.txt`` gives revision B's classes of the same run. The table sets the two side by side.

.. list-table::
   :header-rows: 1

   * - Class
     - Derivative (mW)
     - Revision B (mW)
     - Cause
   * - macro clock pins
     - 11.10
     - 11.66
     - The coefficient macros are revision B's (10.91 mW). The four capture macros draw 0.19 mW against the sixteen 256x64 macros' 0.74 mW, since each is clocked once in eight slots while a capture runs.
   * - macros' other power, fixed figures included
     - 48.86
     - 48.91
     - 48.0 mW are the fixed figures in both.
   * - registers
     - 20.33
     - 20.57
     - 9,399 registers against 9,010. The 512 staging flops replace revision B's sample and feedback registers and load once in eight slots behind their lane gates.
   * - clock-tree cells
     - 6.07
     - 5.76
     - 498 tree cells against 429.
   * - other cells
     - 14.90
     - 14.59
     - 0.31 mW more than revision B.
   * - leakage
     - 1.39
     - 2.93
     - Almost all the macros'. The kit gives a 256x256 macro the leakage of a 256x64, and the derivative has 4 capture macros against 16.
   * - total
     - 102.65
     - 104.41
     -

IR drop
-------

The static drop stays within 3% on each rail at every corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - VDD
     - VSS
     - Revision B, VDD and VSS
   * - TT (sign-off, run 63)
     - 2.18%
     - 1.75%
     - 2.24% and 1.96%
   * - SS (``make ir-corners``, derivative run 50, revision B run 25)
     - 2.26%
     - 1.96%
     - 2.33% and 2.07%
   * - FF (``make ir-corners``, derivative run 50, revision B run 25)
     - 2.25%
     - 1.88%
     - 2.29% and 2.08%

The analysis assumes revision B's bump grid, 50 um apart over the die, with 10 bumps of each rail on the block, and feeds VDD at 105 and VSS at 120 points of the M9 straps (``signoff/dpd_m10.power.toml``, written by ``make power-sources LEVEL=dpd_m10``). Each capture macro counts 6.0 mW over its 2,793 um², about the density of four 256x64 macros at 1.5 mW over 702 um² each. Real bump positions need the analysis again.

Open items
----------

The derivative shares revision B's open items (see the *Campobasso-DPD integration notes*, Open items, and the *Campobasso-DPD release notes*). In short, power and IR drop count the macros' power twice, the SRAM macros are black boxes in the GDS, and DRC is judged on a sample of windows. The 6.0 mW figure of a 256x256 capture macro is derived, not taken from the requirements or a datasheet.
