Campobasso-DPD 491.52 Msample/s grade: integration notes
========================================================

The speed grade ``dpd_491`` is revision B of Campobasso-DPD run at 491.52 Msample/s, for carriers up to 200 MHz wide. It computes the same network with the same six hidden channels, registers, macros and ports, from a clk_core of 1966.08 MHz instead of 1474.56 MHz. Each convolution layer holds one more clk_core cycle, so the latency is 10 slots instead of 8. It is a hard block of its own, built from the same RTL with the pipeline parameter at 1. A chip can hold revision B, the derivative ``dpd_h3``, the grade, or any mix of them.

Revision B, ``dpd_h3`` and ``dpd_m10`` are at release 3.4, with their views in ``views/3.4/LEVEL/``, and the grade ``dpd_491`` is at release 3.5, with its views in ``views/3.5/dpd_491/``. The abstracts, outlines and pins are those of the earlier releases. The figures in these notes come from the current layouts, through their record sign-offs (run 63), clock tables and closure records, except those that name an earlier run. Power and IR drop at SS and FF were not redone for releases 3.4 and 3.5, and the grade's figures there are release 3.0's (run 34). Time the grade with the release 3.5 models. The *Campobasso-DPD release notes* (Release 3.4) give the reset behaviour that changed.

Everything that the *Campobasso-DPD integration notes* say of revision B holds for the grade, with the differences below: module name, clocks, latency, INFO, outline, pins and abstract, clock arrivals, port margins, power and IR drop. The figures come from run 63, the record sign-off of the grade's release 3.5 layout (``make LEVEL=dpd_491 signoff SIGNOFF_ARGS=--record``), and from the records written from the same layout. That layout is release 3.4's, built from synthesis on, with its ECO stage run again in run 62 (see Clocks). Revision B's figures are those of its release 3.4 layout, from the same run and records.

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
     - ``views/3.4/dpd/``
     - ``views/3.5/dpd_491/``
   * - power at TT, workload run
     - 104.4 mW
     - 138.9 mW

hclk (400 MHz) and scan_clk (100 MHz) do not change. The ports, port names, modes, registers, their reset values, interface version 2, the commands and the AHB-Lite wait states are revision B's. Because the core is faster against hclk, a command and a capture read cross into the core in fewer hclk cycles, within the wait states that the *Campobasso-DPD interface* allows. Software tells the grade apart by INFO bits 23:16 and finds the latency as 8 + 2 × INFO[23:16] slots.

Coefficients and capture
~~~~~~~~~~~~~~~~~~~~~~~~

Coefficient sets, banks, commands and the swap are revision B's, and a set computed for revision B gives the same outputs on the grade. Each layer's switch takes the same number of samples. The activation stays pending one slot longer (until slot B + 5, against B + 4), because layers 2 and 3 start half a slot later each. A capture records 4,096 slots as on revision B, which at the grade's rate take 8.33 us instead of 11.1 us.

Netlist and views
~~~~~~~~~~~~~~~~~

The hand-off netlist is flat, with the one module ``dpd_491``, so a library that holds several of the blocks has one definition per module name. ``make views LEVEL=dpd_491`` checks this against revision B's and ``dpd_h3``'s netlists. The views are written as revision B's, into ``build/dpd_491/layout/views``, and the abstract, the four timing models and the manifest are committed in ``views/3.5/dpd_491/``, held equal to the built ones by the sign-off. The timing models carry the grade's clocks.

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
     - 259.6
     - 196.8
     - 162.6
     - 245.4
   * - clk_div2
     - 258.3
     - 192.7
     - 157.0
     - 245.5
   * - clk_div4
     - 256.3
     - 193.5
     - 159.5
     - 240.3
   * - hclk
     - 260.8
     - 193.0
     - 156.4
     - 229.0
   * - scan_clk, scan shift
     - 274.1
     - 205.0
     - 167.2
     - 260.3

These are the sign-off's means over each clock's port registers (run 63). The clock table of the routed layout (``make clock-table LEVEL=dpd_491``, ``runs/clock-table-3.5-dpd_491.txt``) gives the latest arrival with derates at SS as 288.9 ps on clk_core, 280.5 ps on clk_div2 and 284.2 ps on clk_div4, against the specification's limits of 380 ps and 450 ps. The worst skew with derates between two registers that a path joins is 50.1 ps at SS, from a coefficient macro's clock into its read-word register within clk_core, against the limit of 60 ps (revision B: 54.5 ps).

In scan shift the same table gives scan_clk's insertion with derates as 236.7 to 305.5 ps at SS and 139.2 to 185.0 ps at FF. The worst skew with derates over the pairs that scan shift times is 56.4 ps at SS, from a coefficient read register on the core tree into a line-buffer word on the hclk tree, and 41.3 ps at FF (revision B: 57.8 and 41.8 ps). That is 3.6 ps within the limit of 60 ps. The pair from chain 7's lockup latch ``scan_lockup_7_0`` into the core tree reads 56.3 ps at SS. On release 3.4's layout it read 62.9 ps (run 59), because the threshold recovery of the ECO stage had moved the hclk mux from SLVT to LVT after the hclk delay was chosen. Release 3.5's recovery keeps every cell that drives a clock at its threshold (*Campobasso-DPD release notes*, Release 3.5).

The forwarded clock ``clk_div4_out`` is built as in revision B. Its edge at the pin lies 20.7 ps (early) to 107.5 ps (late) after the clk_div4 register mean at SS, 13.8 to 76.6 ps at TT and 9.7 to 59.3 ps at FF (revision B: 23.9 to 108.7, 17.4 to 78.7 and 13.8 to 62.0 ps), from section 2a of the closure record of the release's layout (``make closure LEVEL=dpd_491``). At FF the early edge is 9.7 ps after the late mean of the 98 stream registers. The clock-tree stage aims for 10 ps against the later of the clk_core and clk_div4 means over all their registers, before routing, and not against the stream registers.

Margins at the ports
--------------------

Sign-off (run 63) closed the grade in functional mode with a worst setup slack of +15.5 ps at SS (+81.8 ps at TT, +108.7 ps at FF) and a worst hold slack of +12.6 ps at FF (+36.3 ps at SS, +22.9 ps at TT). In scan shift the worst hold slack is +12.6 ps at FF. The closure record of the release's layout gives the worst figures at the ports below, timed from the mean clock arrival as the budgets are written.

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack, grade
     - Where
   * - input setup, functional, SS
     - +486.4 ps
     - ``fb_in_*``
   * - input hold, functional, FF
     - +18.8 ps
     - ``fb_in_*``
   * - output setup, functional, SS
     - +383.5 ps
     - ``tx_out_*``
   * - output hold, functional, SS and FF
     - +81.4 ps and +35.9 ps
     - ``tx_out_*``
   * - ``rst_core_n`` to its synchronizer, SS
     - +434.8 ps
     - core reset synchronizer

The stream budgets are the same absolute figures as on revision B, in a clk_div4 period 678 ps shorter. With the output hold slack of +35.9 ps at FF and 10 ps of hold uncertainty, ``tx_out_*`` changes at the pins no earlier than about 46 ps after the clk_div4 mean at FF. Time the output hold at the chip level with the block's models.

Power
-----

Sign-off (run 63) gives 138.9 mW at TT on the grade's workload run, the whole run with no window, against the project's goal of 150 mW and revision B's 104.4 mW. At SS it was 129.4 mW and at FF 156.4 mW on release 3.0's layout (``make ir-corners LEVEL=dpd_491``, run 34), and these two were not redone for releases 3.4 and 3.5. The goal is set at TT, and a supply that you size for the FF corner must carry the larger figure. As for revision B, the total holds the specification's fixed macro figures on top of the macros' Liberty power, so it counts the macros twice, and for the grade those figures are four thirds of the specification's (5.333 mW a coefficient macro, 2.0 mW a capture macro, 64.0 mW in all).

``runs/power-3.5-dpd_491.txt`` (``flow/power_classes.py``) gives each class of run 63 against release 3.0 (run 34), and ``runs/power-3.4.txt`` gives revision B's classes of the same run.

.. list-table::
   :header-rows: 1

   * - Class
     - Grade (mW)
     - Revision B (mW)
     - Cause
   * - macro clock pins
     - 15.20
     - 11.66
     - The gates open on the same edges per sample, at four thirds of the rate.
   * - macros' other power, fixed figures included
     - 65.52
     - 48.91
     - 16.0 mW are the larger fixed figures. The rest is the rate.
   * - registers
     - 26.54
     - 20.57
     - The rate, and 569 more registers (the selects decoded ahead and the resolved sums). The bias constants, resolved sums and results load through gates of their own.
   * - clock-tree cells
     - 8.24
     - 5.76
     - The rate, with 545 tree cells against 429.
   * - other cells
     - 20.46
     - 14.59
     - The rate, and the larger datapath.
   * - leakage
     - 2.93
     - 2.93
     - Almost all the macros'. The threshold recovery leaves 5.5% of the cells SLVT (``make check-vt``, run 62).
   * - total
     - 138.88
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
   * - TT (sign-off, release 3.5, run 63)
     - 1.52%
     - 1.42%
   * - SS (``make ir-corners``, release 3.0, run 34)
     - 1.71%
     - 1.52%
   * - FF (``make ir-corners``, release 3.0, run 34)
     - 1.77%
     - 1.46%

The analysis assumes revision B's bump grid, 50 um apart over the die, with 10 bumps of each rail on the block, and feeds each rail at 255 points of the M9 straps (``signoff/dpd_491.power.toml``, written by ``make power-sources LEVEL=dpd_491``). Real bump positions need the analysis again.

Open items
----------

The grade shares revision B's open items (see the *Campobasso-DPD integration notes*, Open items, and the *Campobasso-DPD release notes*). In short, power and IR drop count the macros' power twice, the SRAM macros are black boxes in the GDS, and DRC is judged on a sample of windows.
