Runs 22 to 26: revision B
=========================

Revision B puts release 1.2's capture trigger into the RTL and clocks the macros and 18 register groups through gates, in release 1.1's outline and pins. Run 22 is the first layout of the gated RTL, run 23 a layout with the first change for the scan exit writes, runs 24 and 25 the whole sign-off with ``--record``, and run 26 the release.

Run 22: the first layout of the gated RTL
-----------------------------------------

Commit 83a0a1e holds the outline at release 1.1's core of 155.52 um (the floorplan had sized it from the area, and the gated netlist asked for the same height) and sets each gate beside its macro's clock pin or at the centre of its registers after global placement. Synthesis gave 47,074 cells with 42 clock gates, and the flow routed the block with no violation. Sign-off gave 104.4 mW at TT on the workload run, against release 1.2's 134.4 mW, with setup +38.9 ps at SS and hold +13.4 ps at FF.

The whole sign-off failed four checks. The crossing list still named ``u_control.line``, which the gated line buffer had split into eight words. Two planted faults no longer applied to the gated RTL, the unit benches lacked the gate module, the Liberty fault read release 1.1's models, and the closure record that three constraint faults run failed for want of reasons. The record check failed on figures that differ from release 1.1's row, as it must on a new design. Gatesim failed bench run scan_exit on the routed netlist from three of its four random starts:

::

    BENCH FAIL: 520 errors in test scan_exit
    [3243.413 ns] ERROR: scan_exit: edge 563 (line 80, slot 79): tx_out valid 1 data 4c35aada, expected valid 1 data 01a90214

A build of the same netlist with a monitor on every coefficient macro showed four words written at 1582.113 ns, the first clk_core edge after ``scan_mode`` fell. The coefficient and capture chip and write enables still held shifted bits there, and the core reset that scan exit starts had not yet cleared them (review row 57). The passing start wrote words outside the loaded set.

Run 23: a hold on rst_core alone
--------------------------------

A working copy held the coefficient chip enables off with ``rst_core`` and the capture's writes with ``rst_div4``. The scan exit test, which now counts every SRAM write from the shift on, still found three writes (one coefficient word and a capture pair) on its routed netlist, because ``rst_core`` and ``rst_div4`` are scan flops that hold shifted bits at that edge. Commit 0b61505 takes ``sram_hold``, the reset synchronizer's request or ``rst_core``, which ``scan_mode`` asserts at once. The scan exit test then found no write (``SRAM writes from the shift on: 0``, 91,288 checks passed).

Run 24: sign-off of commit 0b61505
----------------------------------

``signoff run signoff/dpd.toml --record`` passed 29 checks, with gatesim clean from every start, and failed one item:

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n

Placement had left ``rst_core_n`` on a buffer from its own repair (``rebuffer625``), and setup repair after the tree removed it. The tree stage now buffers again every input port that repair left on logic and holds those buffers (commit 2f929e6). Seven ports were buffered again, ``rst_core_n``, ``scan_mode`` and five ``scan_in`` bits. A layout that held the port buffers from placement on instead still left the port on logic, because placement's own repair had already replaced that buffer, and was not kept.

Runs 25 and 26
--------------

Run 25 is ``signoff run signoff/dpd.toml --record`` on commit 4e53b6e, whose layout commit 2f929e6 made. It gave SIGNOFF PASS with 30 checks passed, and wrote its figures to ``runs/signoff.csv``. ``make ir-corners`` and ``flow/power_classes.py`` ran on the same build folder.

.. list-table:: Revision B against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 20)
     - Release 2.0 (run 25)
   * - power at TT, workload run
     - 134.4 mW
     - 104.4 mW
   * - macro clock pins
     - 39.7 mW
     - 11.7 mW
   * - setup at SS
     - +33.7 ps
     - +44.3 ps
   * - hold at FF, functional and scan shift
     - +13.6 and +13.6 ps
     - +11.7 and +16.8 ps
   * - IR drop at SS, VDD
     - 2.81%
     - 2.33%
   * - SLVT share
     - 10.0%
     - 13.8%

The closure record's classes that lost margin against release 1.1 each give their reason in ``runs/closure-1.1-database.tsv``.

Run 26 is ``make release`` on commit 551513a in a clean clone with an empty build folder. It took 18 minutes, rebuilt run 25's routed database byte for byte (MD5 ``81533e56861ba7cdd060b326566019ff``), left the clone without a changed file, and ended:

::

    figures: ... power_mw=104.41 period_ns=0.67817 setup_slack_ns=0.044268 hold_slack_ns=0.011728 ...
    SIGNOFF PASS dpd: 30 passed; not applicable: lock, frozen, antenna, levels

The lock check did not apply there, because it found no lock beside the clone; run 25, in the project's own checkout, compared the lock equal. CI (``.ci/run`` with an empty HOME in another clean clone) passed on the same commit in 11 minutes. Its first run, on commit 2b64787, stopped at the planted fault of the core reset synchronizer, whose netlist pattern ran past a tie cell into the bus reset synchronizer (commit b97ac5f).

Power by class against release 1.2
----------------------------------

``python3 flow/power_classes.py FOLDER --out runs/power-2.0.txt --against runs/power-1.2.txt`` gives each class of run 25 beside run 21's. Leakage is its own class.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2 (mW)
     - Release 2.0 (mW)
     - Cause
   * - coefficient macro clock pins, enable on
     - 10.935
     - 10.935
     - The gate passes exactly the edges with the chip enable on, so this share is unchanged.
   * - coefficient macro clock pins, enable off
     - 12.870
     - 0.000
     - The shadow bank's gate is closed.
   * - capture macro clock pins
     - 15.867
     - 0.746
     - A capture macro is clocked only for the words it writes and for reads of its window.
   * - macros' other power and fixed figures
     - 49.198
     - 48.961
     - The fixed 48.0 mW stay. The macros' read data pins switch less, most likely because a stopped macro holds its read data, while the model drives them unknown on an edge with the chip enable off (random in the sign-off's two-state simulation). Not traced further.
   * - registers on clk_core
     - 20.810
     - 20.161
     - The coefficient read word and the boundary slot are gated. The datapath's registers load every cycle and stay ungated.
   * - registers on clk_div2, clk_div4 and hclk
     - 0.613
     - 0.414
     - The AHB register file, line buffer, command fields and the capture's state and slots are gated.
   * - clock-tree cells
     - 6.386
     - 5.832
     - The gated branches carry fewer edges, which outweighs the 40 new gates.
   * - other cells
     - 14.759
     - 14.407
     - Most likely the same read data, whose loads now see fewer changes. Not traced further.
   * - leakage
     - 2.925
     - 2.951
     - The gates and the buffers of the new tree add leakage.
   * - total
     - 134.361
     - 104.406
     -

What was not done
-----------------

The macro clocks could not be brought earlier than the tree builder placed them. They arrive 9 to 14 ps before the mean clk_core register at SS, against 13 to 16 ps in release 1.1, and the tightest pair within clk_core already joins a macro and a read word register at 38.8 ps, and the worst pair across the crossings is at 41.9 ps, of the 60 ps skew limit. No power figure was taken from a second well-founded attempt, since the first met the goal.
