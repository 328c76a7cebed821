Campobasso-DPD ten-macro derivative: integration notes
======================================================

The derivative ``dpd_m10`` is revision B of Campobasso-DPD with each capture record held in two 256x256 SRAM macros instead of eight 256x64 macros. It has 10 macros against revision B's 22, so a chip of eight blocks carries 96 fewer SRAM instances, each with its test collar and repair and test entry. Function, ports, registers, address map, interface version, clocks, latency and network are revision B's, and so are the outline, the pins and the pin order, so your floorplan can take the derivative in place of revision B. It is a hard block of its own, built from the same RTL with the capture parameter ``PAIRS_PER_WORD`` at 8.

Release 3.4 has a new layout of every level, built from the RTL with the reset and handshake mends of that release, and its views are in ``views/3.4/LEVEL/``. The abstracts, outlines and pins are unchanged. The figures in these notes are those of the release and run that each names, and were not redone for release 3.4. The README and the *Campobasso-DPD release notes* (Release 3.4) give release 3.4's figures and the reset behaviour that changed. Time the block with the release 3.4 models.

Everything that the *Campobasso-DPD integration notes* say of revision B holds for the derivative, with the differences below: module name, macros, the record map and what a read returns around a core reset, clock arrivals, port margins, power and IR drop. The figures come from run 50, the whole sign-off of the derivative's layout of release 3.3 (``signoff run signoff/dpd_m10.toml --record``, commit f1d2f57), and from the records written from the same layout. That layout is release 3.2's except the delay cell at the root of the hclk tree, which the ECO stage now chooses for the skew of scan shift (see Clocks). Revision B's figures are those of its release 2.0 (run 25).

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
   * - cells after synthesis
     - 46,527
     - 49,017
   * - die, pins and pin order
     - 254.826 x 159.840 um (40,731 um²)
     - the same, every pin on release 2.0's rectangle
   * - views
     - ``views/2.0/``
     - ``views/3.2/``
   * - power at TT, workload run
     - 104.4 mW
     - 102.3 mW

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

The hand-off netlist is flat, with the one module ``dpd_m10``, so a library that holds several of the blocks has one definition per module name. ``make views LEVEL=dpd_m10`` checks this against revision B's, ``dpd_h3``'s and ``dpd_491``'s netlists. The abstract, the four timing models and the manifest are committed in ``views/3.2/``, held equal to the built ones by the sign-off. ``make check-abstract LEVEL=dpd_m10`` compares the abstract's outline, pin order and every pin's direction, use, layer and rectangle with release 2.0's abstract and finds no difference.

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
     - 233.5
     - 179.4
     - 150.4
     - 233.3
   * - clk_div4
     - 236.4
     - 176.1
     - 143.1
     - 229.2
   * - hclk
     - 236.9
     - 176.1
     - 143.0
     - 231.7
   * - scan_clk, scan shift
     - 255.3
     - 191.8
     - 157.7
     - 268.1

These are the sign-off's means over each clock's port registers (run 50). hclk arrives 13.2 ps later than in release 3.2 (223.7 ps at SS), because its root's delay cell is now an LVT HB4xp67 instead of an SLVT one. The core clocks did not move. clk_div2 drives no port, so the sign-off gives it no mean, and the clock table below gives its insertion. scan_clk reaches its muxes through one buffer, as on revision B. In release 3.1 timing repair had put two inverters on that net, and scan_clk arrived at 378.2 ps at SS. It clocks only scan shift, at 100 MHz, and its port budgets are met. The clock table below gives its insertion.

The clock table of the routed layout (``make clock-table LEVEL=dpd_m10``, ``runs/clock-table-3.3-dpd_m10.txt``) gives the latest arrival with derates at SS as 271.0 ps on clk_core, 255.0 ps on clk_div2 and 265.4 ps on clk_div4, against the specification's limits of 380 ps and 450 ps (revision B: 261.4, 250.2 and 261.1 ps). The worst skew with derates between two registers that a path joins is 52.4 ps, from a coefficient macro's clock into its read-word register within clk_core at SS, against the limit of 60 ps (revision B: 41.9 ps).

In scan shift, where scan_clk clocks every flop through both clock muxes, the same table gives scan_clk's insertion with derates as 228.8 to 293.6 ps at SS and 133.6 to 179.7 ps at FF. The worst skew with derates over the pairs that scan shift times is 55.4 ps at SS, from the lockup latch ``scan_lockup_6_0``, which launches on its falling edge, into the core tree, and 42.6 ps at FF (revision B: 52.5 and 36.6 ps). On release 3.2's layout it was 66.6 ps at SS, from a coefficient read register at the late end of the core tree into a line-buffer word at the early end of the hclk tree, over the limit, which is why the hclk tree's delay changed.

The forwarded clock ``clk_div4_out`` is built as in revision B. Its edge at the pin lies 20.7 ps (early) to 109.2 ps (late) after the clk_div4 register mean at SS, and 18.2 to 67.5 ps at FF, from section 2a of the closure record.

Margins at the ports
--------------------

Sign-off closed the derivative in functional mode with a worst setup slack of +30.8 ps at SS (+92.0 ps at TT, +125.4 ps at FF) and a worst hold slack of +16.1 ps at FF (+20.6 ps at SS, +20.2 ps at TT). In scan shift the worst hold slack is +16.4 ps at FF. The closure record (``runs/closure-record-3.3-dpd_m10.txt``) gives the worst figures at the ports below, timed from the mean clock arrival as the budgets are written.

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack, derivative
     - Where
     - Revision B
   * - input setup, functional, SS
     - +619.0 ps
     - ``hresetn``
     - +532.6 ps
   * - input hold, functional, FF
     - +23.9 ps
     - ``tx_in_data``
     - +17.6 ps
   * - output setup, functional, SS
     - +749.9 ps
     - AHB-Lite outputs
     - +817.8 ps
   * - output hold, functional, SS and FF
     - +168.9 ps and +75.9 ps
     - AHB-Lite outputs
     - +92.4 ps and +42.2 ps
   * - ``rst_core_n`` to its synchronizer, SS
     - +526.4 ps
     - core reset synchronizer
     - +536.9 ps
   * - input hold, scan shift, FF
     - +19.8 ps
     - ``scan_in``
     - +21.4 ps
   * - output setup, scan shift, SS
     - +1,780.5 ps
     - ``clk_div4_out``
     - +1,782.9 ps
   * - output hold, scan shift, SS and FF
     - +33.7 ps and +13.5 ps
     - ``clk_div4_out``
     - +35.2 ps and +15.6 ps

``fb_in_data`` now loads the eight staging lanes of the feedback record (256 endpoints against 32), with +939.5 ps of setup at SS and +25.5 ps of hold at FF. ``clk_div4_out`` in scan shift keeps +13.5 ps of hold at FF, 2.1 ps less than on revision B. Time that hold at the chip level with the block's models.

Power
-----

Sign-off gives 102.3 mW at TT on the derivative's workload run, the whole run with no window, against the project's goal of 104.4 mW, revision B's figure. At SS it is 95.3 mW and at FF 114.7 mW (``make ir-corners LEVEL=dpd_m10``). As for revision B, the total holds the specification's fixed macro figures on top of the macros' Liberty power, so it counts the macros twice. The derivative's figures are 4.0 mW for each coefficient macro and 6.0 mW for each capture macro, 48.0 mW in all as on revision B.

``runs/power-3.1-dpd_m10.txt`` (``flow/power_classes.py``) gives each class of release 3.1 against revision B, ``runs/power-3.2-dpd_m10.txt`` each class of run 42 against release 3.1, and ``runs/power-3.3-dpd_m10.txt`` each class of run 50 against release 3.2, every one of which is the same to 0.001 mW. The table gives run 50's.

.. list-table::
   :header-rows: 1

   * - Class
     - Derivative (mW)
     - Revision B (mW)
     - Cause
   * - macro clock pins
     - 11.12
     - 11.68
     - The coefficient macros are revision B's (10.94 mW). The four capture macros draw 0.19 mW against the sixteen 256x64 macros' 0.75 mW, since each is clocked once in eight slots while a capture runs.
   * - macros' other power, fixed figures included
     - 48.87
     - 48.96
     - 48.0 mW are the fixed figures in both.
   * - registers
     - 20.59
     - 20.58
     - 9,392 registers against 9,003. The 512 staging flops replace revision B's sample and feedback registers and load once in eight slots behind their lane gates.
   * - clock-tree cells
     - 5.75
     - 5.83
     - 425 tree cells against 406.
   * - other cells
     - 14.55
     - 14.41
     - Within 1.0% of revision B.
   * - leakage
     - 1.38
     - 2.95
     - Almost all the macros'. The kit gives a 256x256 macro the leakage of a 256x64, and the derivative has 4 capture macros against 16.
   * - total
     - 102.26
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
   * - TT (sign-off)
     - 2.15%
     - 1.78%
     - 2.19% and 1.96%
   * - SS
     - 2.26%
     - 1.96%
     - 2.33% and 2.07%
   * - FF
     - 2.25%
     - 1.88%
     - 2.29% and 2.08%

The analysis assumes revision B's bump grid, 50 um apart over the die, with 10 bumps of each rail on the block, and feeds VDD at 105 and VSS at 120 points of the M9 straps (``signoff/dpd_m10.power.toml``, written by ``make power-sources LEVEL=dpd_m10``). Each capture macro counts 6.0 mW over its 2,793 um², about the density of four 256x64 macros at 1.5 mW over 702 um² each. Real bump positions need the analysis again.

Open items
----------

The derivative shares revision B's open items (see the *Campobasso-DPD integration notes*, Open items, and the *Campobasso-DPD release notes*). In short, power and IR drop count the macros' power twice, the SRAM macros are black boxes in the GDS, and DRC is judged on a sample of windows. The 6.0 mW figure of a 256x256 capture macro is derived, not taken from the requirements or a datasheet.
