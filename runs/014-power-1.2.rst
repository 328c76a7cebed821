Release 1.2's power by class
============================

Release 1.2's sign-off is run 21 (``make release`` on commit ffe8ac9). It gives 134.4 mW at TT on the testbench's workload run (``+test=workload``, the whole run, activity from a simulation without cell delays). ``flow/power_classes.py`` breaks that figure into classes from the sign-off's own files: the power of each instance, the macros' Liberty models and the activity that the power run read. The clock of each register comes from the timer on the routed database with the sign-off's functional constraints (``flow/power_clocks.tcl``). The output is ``runs/power-1.2.txt``. The script stops if an input is missing, a line cannot be read, a macro's clock-pin power exceeds its internal power, or the classes miss the sign-off total by more than 0.1 mW. It was seen to stop on a mangled number, a short row, a missing column, a missing activity file and a raised clock-pin energy.

How the total is formed
-----------------------

The Liberty power of the 134,444 instances adds up to 86.361 mW (65.366 mW internal, 18.070 mW switching and 2.925 mW leakage). The sign-off adds the specification's macro figures on top, 4.0 mW for each of the 6 coefficient macros and 1.5 mW for each of the 16 capture macros, 48.000 mW in all. 86.361 + 48.000 = 134.361 mW, the report's total. The fixed figures do not depend on activity, so no RTL change moves them.

Classes
-------

Classes 1 to 5 hold internal and switching power, and leakage is class 6, so that it is counted once.

.. list-table:: Run 21, TT, workload run
   :header-rows: 1

   * - Class
     - Cells
     - mW
   * - 1 coefficient macro clock pins, chip enable on
     - 6
     - 10.935
   * - 1 coefficient macro clock pins, chip enable off (shadow bank)
     - 6
     - 12.870
   * - 1 capture macro clock pins
     - 16
     - 15.867
   * - 2 macros' other Liberty power
     - 22
     - 1.198
   * - 2 fixed macro figures added by the sign-off
     - 22
     - 48.000
   * - 3 registers on clk_core
     - 7,987
     - 20.810
   * - 3 registers on clk_div2, clk_div4 and hclk
     - 930
     - 0.613
   * - 4 clock-tree cells (buffers, muxes, divider gates, delay cells)
     - 312
     - 6.386
   * - 5 other cells
     - 45,234
     - 14.759
   * - 6 leakage
     - 54,568
     - 2.925
   * - total
     -
     - 134.361

A macro's clock-pin power is the clock pin's energy in its Liberty (1.345 pJ a toggle for both macros) times the pin's toggle rate in the activity. The rest of the macro's internal and switching power is class 2. Each coefficient macro's clock-pin power is split by the duty of its ``ce_in``, the fraction of the run in which the chip enable is 1. That share is counted as edges with the enable on, and the rest as edges with it off. The 83 spare flops have no clock and draw nothing. Against the report's own groups, with leakage added back, the macros (91.706 mW) and the registers (21.438 mW) agree exactly, and the clock and combinational groups differ by 0.0009 mW, the scan_clk input buffer, which the script counts in the clock tree.

Where the power goes to waste
-----------------------------

Every macro is clocked on every edge of its clock, whether its chip enable is on or not, and the 22 clock pins take 39.7 mW. A coefficient bank is read only while it is active, for the two slots before a boundary and in its command cycles, and over the workload its ``ce_in`` is 1 for 46% of the run. A capture writes one macro pair at a time for 512 slots, yet all 16 capture macros run on every clk_div4 edge, and their ``ce_in`` is 1 for 4.7% of the run. Together 28.0 mW goes into macro clock edges with the chip enable off: 12.9 mW in the shadow banks and 15.1 mW in the capture macros.

This is the reason for revision B's clock gates (review row 59): a gate ahead of each macro that opens only on the edges at which its chip enable is 1. The next class that activity could move is the clk_core registers, 20.8 mW, most of them in the datapath, which loads on every cycle and stays ungated. The register groups that load under one enable are small by comparison (0.4 mW on hclk and clk_div4 together), and are gated for their share.
