Runs 15 and 17: sign-off of the 72.9% layout, and release 1.1
=============================================================

Run 15 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 5bd238e with an empty build folder. The command built the netlist, the layout, the views and the Liberty check's flat timing on its own, since the floorplan stage now depends on the netlist (review row 27), and then ran the whole sign-off with ``--record``. It took 14 minutes. The closure record, clock table, pin list, spare list, pictures, IR corners, SLVT count and floorplan check were then made on the same build folder, one make at a time, and ``flow/drc_summary.py`` wrote the DRC summary from the run's DRC folder. Run 17 is ``make release`` on commit 7880d23, which adds the records, documents and the closure record's comparison with release 1.0 to run 15's inputs, in another clean clone with an empty build folder. It took 17 minutes, rebuilt the routed database byte for byte (the same MD5 as run 15's) and left the clone without a changed file.

Empty build folders
-------------------

Besides run 15's ``make signoff``, ``make -n views``, ``make -n closure`` and ``make -n clock-table`` in a clean clone with an empty build folder each start with synthesis and then list the layout stages (18, 12 and 12 stage runs of the layout tool), where 1.0 stopped at once for want of the netlist. Those three were dry runs only; their real runs happened inside run 17's ``make release``, after synthesis.

The floorplan check fails on 1.0's outline: commit dfd55c8 placed again from the same netlist, and the current ``flow/check_floorplan.py`` run on its placement, gave "FAIL the floorplan's sum is 63.2% of the core, under 66%" with 321 checks passed, 1 failed and exit status 1. On run 15's layout it passes all 322.

Result
------

Run 15 gave SIGNOFF PASS with 30 checks passed, and run 17 SIGNOFF PASS with 31 passed (the record compared, 18 of 18 figures within 2%) and nothing open::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  slack        39 of 39 items passed, 165 s
    PASS  ir           2 of 2 items passed, 474 s
    PASS  clocks       19 of 19 items passed, 484 s
    PASS  drc          3 of 3 items passed, 514 s
    PASS  faults       23 of 23 items passed, 156 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dpd: 31 passed; not applicable: frozen, antenna, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (release 1.0)
     - Run 15 (release 1.1)
   * - setup, SS, functional
     - +30.8 ps
     - +33.7 ps
   * - setup, TT and FF, functional
     - +124.0 and +153.8 ps
     - +107.1 and +137.6 ps
   * - hold, SS, TT and FF, functional
     - +28.6, +22.8 and +13.9 ps
     - +35.3, +25.6 and +15.8 ps
   * - hold, FF, scan shift
     - +13.9 ps
     - +13.9 ps
   * - worst slew, SS (limit 320 ps)
     - 274.7 ps
     - 275.1 ps
   * - worst capacitance (limit 23.04 fF)
     - 14.86 fF
     - 14.99 fF
   * - clock skew, sign-off
     - 30.9 ps
     - 41.0 ps
   * - worst launch-capture skew with derates, clock table
     - 56.0 ps
     - 39.3 ps
   * - die area
     - 46,732 um²
     - 40,731 um²
   * - cell area
     - 8,312 um²
     - 8,356 um²
   * - wire length
     - 578,068 um
     - 556,283 um
   * - power, TT, workload, by sign-off
     - 134.8 mW
     - 134.4 mW
   * - static IR drop, TT, VDD and VSS
     - 2.31% and 2.12%
     - 2.52% and 2.24%
   * - router violations, DRC violations
     - 0 and 0
     - 0 and 0

The deck ran on 84 of the die's 416 windows and found 67,589 markers in 16 rules that stock ASAP7 blocks also break, which the sign-off command does not judge; ``runs/drc-summary.txt`` lists them by rule and gives each window's box. GATE.S.1, with 220 markers, is a rule that 1.0's windows did not show; where its markers lie was not traced.

The sign-off's clock skew figure rose from 30.9 to 41.0 ps while the clock table's worst pair fell from 56.0 to 39.3 ps. The two measure different things: the clock table takes the worst launch-capture pair that a timed path joins, with derates, and the sign-off figure is its own; the clock check judges only the port registers' spread (4.7 ps against 33.9 ps on clk_core at SS).
