Campobasso-DPD 491.52 Msample/s grade: integration notes
========================================================

The speed grade ``dpd_491`` is revision B of Campobasso-DPD run at 491.52 Msample/s, for carriers up to 200 MHz wide. It computes the same network with the same six hidden channels, registers, macros and ports, from a clk_core of 1966.08 MHz instead of 1474.56 MHz. Each convolution layer holds one more clk_core cycle, so the latency is 10 slots instead of 8. It is a hard block of its own, built from the same RTL with the pipeline parameter at 1. A chip can hold revision B, the derivative ``dpd_h3``, the grade, or any mix of them.

Release 3.4 has a new layout of every level, built from the RTL with the reset and handshake mends of that release, and its views are in ``views/3.4/LEVEL/``. The abstracts, outlines and pins are unchanged. The figures in these notes are those of the release and run that each names, and were not redone for release 3.4. The README and the *Campobasso-DPD release notes* (Release 3.4) give release 3.4's figures and the reset behaviour that changed. Time the block with the release 3.4 models.

Everything that the *Campobasso-DPD integration notes* say of revision B holds for the grade, with the differences below: module name, clocks, latency, INFO, outline, pins and abstract, clock arrivals, port margins, power and IR drop. The figures come from run 34, the whole sign-off of the grade's layout (``signoff run signoff/dpd_491.toml --record``, commit 43719a7), and from the records written from the same layout. Revision B's figures are those of its release 2.0 (run 25).

What differs from revision B
----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Revision B (``dpd``)
     - Grade (``dpd_491``)
   * - module, LEF macro and Liberty cell
     - ``dpd``
     - ``dpd_491``
   * - clk_core, clk_div2, clk_div4
     - 1474.56, 737.28, 368.64 MHz
     - 1966.08, 983.04, 491.52 MHz
   * - sample rate
     - 368.64 Msample/s
     - 491.52 Msample/s
   * - latency, port to port
     - 8 slots (21.70 ns)
     - 10 slots (20.35 ns)
   * - INFO
     - 0x0000_0206
     - 0x0001_0206 (bits 23:16 give the added pipeline cycles)
   * - die
     - 254.826 x 159.840 um (40,731 um²)
     - 259.362 x 168.480 um (43,697 um²)
   * - views
     - ``views/2.0/``
     - ``views/3.0/``
   * - power at TT, workload run
     - 104.4 mW
     - 139.0 mW

hclk (400 MHz) and scan_clk (100 MHz) do not change. The ports, port names, modes, registers, their reset values, interface version 2, the commands and the AHB-Lite wait states are revision B's. Because the core is faster against hclk, a command and a capture read cross into the core in fewer hclk cycles, within the wait states that the *Campobasso-DPD interface* allows. Software tells the grade apart by INFO bits 23:16 and finds the latency as 8 + 2 × INFO[23:16] slots.

Coefficients and capture
~~~~~~~~~~~~~~~~~~~~~~~~

Coefficient sets, banks, commands and the swap are revision B's, and a set computed for revision B gives the same outputs on the grade. Each layer's switch takes the same number of samples. The activation stays pending one slot longer (until slot B + 5, against B + 4), because layers 2 and 3 start half a slot later each. A capture records 4,096 slots as on revision B, which at the grade's rate take 8.33 us instead of 11.1 us.

Netlist and views
~~~~~~~~~~~~~~~~~

The hand-off netlist is flat, with the one module ``dpd_491``, so a library that holds several of the blocks has one definition per module name. ``make views LEVEL=dpd_491`` checks this against revision B's and ``dpd_h3``'s netlists. The views are written as revision B's, into ``build/dpd_491/layout/views``, and the abstract, the four timing models and the manifest are committed in ``views/3.0/``, held equal to the built ones by the sign-off. The timing models carry the grade's clocks.

Outline and pins
----------------

The block is a rectangle of 259.362 x 168.480 um (43,697 um², 7.3% more than revision B), chosen from three routed candidates (run 33). The core lies 2.16 um inside the die edge on every side. The pins stand on revision B's edges, layers and order, with the same sizes, and their positions follow the larger outline. The grade's own *Campobasso-DPD pin list*, written from its layout, gives every pin and supply strap.

.. include:: pins.rst
   :start-after: .. pin groups start
   :end-before: .. pin groups end

The macros keep revision B's plan, with 18.5 um coefficient channels against revision B's 17 um and a core 4 rows of 16 taller. The supply mesh on M8 and M9 is twice as dense as revision B's (a 5.4 um pitch), so each rail has twice as many straps, and your grid above the block should meet them at that pitch.

Clocks
------

The port budgets are the specification's absolute figures, as on revision B, and they count from the mean clock arrival at the block's registers. Balance your tree against these figures.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival at SS (ps)
     - At TT (ps)
     - At FF (ps)
     - Revision B at SS (ps)
   * - clk_core
     - 237.0
     - 180.2
     - 149.8
     - 233.3
   * - clk_div2
     - 234.0
     - 175.5
     - 143.8
     - 231.9
   * - clk_div4
     - 235.0
     - 177.4
     - 146.3
     - 229.2
   * - hclk
     - 230.7
     - 171.9
     - 139.6
     - 231.7
   * - scan_clk, scan shift
     - 261.4
     - 193.9
     - 157.8
     - 268.1

These are the sign-off's means over each clock's port registers (run 34). The clock table of the routed layout (``make clock-table LEVEL=dpd_491``, ``runs/clock-table-3.0-dpd_491.txt``) gives the latest arrival with derates at SS as 269.3 ps on clk_core, 255.6 ps on clk_div2 and 262.0 ps on clk_div4, against the specification's limits of 380 ps and 450 ps. The worst skew with derates between two registers that a path joins is 52.5 ps, from a capture corner's hold copy into a capture macro (clk_core into clk_div4) at SS, against the limit of 60 ps (revision B: 41.9 ps).

In scan shift the clock table of release 3.3 (run 46, ``runs/clock-table-3.3-dpd_491.txt``, on the same layout) gives scan_clk's insertion with derates as 228.9 to 295.9 ps at SS and 131.0 to 178.3 ps at FF. The worst skew with derates over the pairs that scan shift times is 59.7 ps at SS, from a coefficient read register at the late end of the core tree into a line-buffer word on the hclk tree, and 41.0 ps at FF (revision B: 52.5 and 36.6 ps). That is 0.3 ps within the limit of 60 ps. The grade keeps release 3.0's layout, since it passes.

The forwarded clock ``clk_div4_out`` is built as in revision B. Its edge at the pin lies 35.2 ps (early) to 121.7 ps (late) after the clk_div4 register mean at SS, and 20.2 to 69.7 ps at FF, from section 2a of the closure record.

Margins at the ports
--------------------

Sign-off closed the grade in functional mode with a worst setup slack of +22.4 ps at SS (+71.3 ps at TT, +90.6 ps at FF) and a worst hold slack of +14.5 ps at FF (+31.8 ps at SS, +22.6 ps at TT). In scan shift the worst hold slack is +14.9 ps at FF. The closure record (``runs/closure-record-3.0-dpd_491.txt``) gives the worst figures at the ports below, timed from the mean clock arrival as the budgets are written.

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack, grade
     - Where
   * - input setup, functional, SS
     - +451.1 ps
     - ``fb_in_*``
   * - input hold, functional, FF
     - +17.8 ps
     - ``tx_in_*``
   * - output setup, functional, SS
     - +383.2 ps
     - ``tx_out_*``
   * - output hold, functional, SS and FF
     - +101.2 ps and +42.0 ps
     - ``tx_out_*``
   * - ``rst_core_n`` to its synchronizer, SS
     - +341.3 ps
     - core reset synchronizer

The stream budgets are the same absolute figures as on revision B, in a clk_div4 period 678 ps shorter. ``tx_out_*`` changes at the pins no earlier than about 42 ps after the clk_div4 mean at FF. Time the output hold at the chip level with the block's models.

Power
-----

Sign-off gives 139.0 mW at TT on the grade's workload run, the whole run with no window, against the project's goal of 150 mW and revision B's 104.4 mW. At SS it is 129.4 mW and at FF 156.4 mW (``make ir-corners LEVEL=dpd_491``). The goal is set at TT, and a supply that you size for the FF corner must carry the larger figure. As for revision B, the total holds the specification's fixed macro figures on top of the macros' Liberty power, so it counts the macros twice, and for the grade those figures are four thirds of the specification's (5.333 mW a coefficient macro, 2.0 mW a capture macro, 64.0 mW in all).

``runs/power-3.0-dpd_491.txt`` (``flow/power_classes.py``) gives each class against revision B.

.. list-table::
   :header-rows: 1

   * - Class
     - Grade (mW)
     - Revision B (mW)
     - Cause
   * - macro clock pins
     - 15.20
     - 11.68
     - The gates open on the same edges per sample, at four thirds of the rate.
   * - macros' other power, fixed figures included
     - 65.64
     - 48.96
     - 16.0 mW are the larger fixed figures. The rest is the rate.
   * - registers
     - 26.97
     - 20.58
     - The rate, and 559 more registers (the selects decoded ahead and the resolved sums). The bias constants, resolved sums and results load through gates of their own.
   * - clock-tree cells
     - 7.77
     - 5.83
     - The rate, with 440 tree cells against 406.
   * - other cells
     - 20.55
     - 14.41
     - The rate, and the larger datapath.
   * - leakage
     - 2.92
     - 2.95
     - Almost all the macros'. The threshold recovery leaves 4.1% of the cells SLVT.
   * - total
     - 139.03
     - 104.41
     -

IR drop
-------

The static drop stays within 3% on each rail at every corner, with the grade's denser M8 and M9 mesh.

.. list-table::
   :header-rows: 1

   * - Corner
     - VDD
     - VSS
   * - TT (sign-off)
     - 1.65%
     - 1.42%
   * - SS
     - 1.71%
     - 1.52%
   * - FF
     - 1.77%
     - 1.46%

The analysis assumes revision B's bump grid, 50 um apart over the die, with 10 bumps of each rail on the block, and feeds each rail at 255 points of the M9 straps (``signoff/dpd_491.power.toml``, written by ``make power-sources LEVEL=dpd_491``). Real bump positions need the analysis again.

Open items
----------

The grade shares revision B's open items (see the *Campobasso-DPD integration notes*, Open items, and the *Campobasso-DPD release notes*). In short, power and IR drop count the macros' power twice, the SRAM macros are black boxes in the GDS, and DRC is judged on a sample of windows.
