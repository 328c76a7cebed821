Runs 46 to 53: release 3.3
==========================

Release 3.3 measures scan_clk's skew in scan shift against the specification's 60 ps limit on all four levels, and closes it. Run 46 timed scan shift on the four routed databases of release 3.2 and found ``dpd_h3`` and ``dpd_m10`` over the limit at SS, run 47 showed the new check failing on a bad layout, run 48 rebuilt those two levels from the ECO stage with the hclk tree's delay chosen again, runs 49 and 50 signed them off and run 51 was the timed CI run. Run 52 built all four levels from an empty build folder with ``make release`` and signed each off with the release bars, and run 53 was CI again, after every sign-off run was given a pinned core count.

Run 46: scan shift on the four routed databases
-----------------------------------------------

``make clock-table`` now times scan shift too, with ``constraints/dpd_scan_shift.sdc`` and the routed SPEF, one corner a session, beside the functional table that it wrote before (``flow/clock_table.tcl``, which sources ``flow/clock_table_scan.tcl`` in scan shift). scan_clk is the only clock there, and it reaches the core tree, both divided trees and the hclk tree through the two clock muxes. The script counts every register and latch clock pin that scan_clk reaches, and fails on any clock pin that it does not reach unless the pin is a spare flop's, whose clock is tied off, or a macro's, whose gate the shift constraints hold closed. It takes the launch and capture clock pins of every path into a register data pin from the timer's fan-in, and sorts the pairs into four groups:

- chain neighbours: flop to flop through SI, also where a functional path joins the same two flops;
- flop to lockup latch: the latch is open while its clock is low, so its hold check is at the rising (closing) edge, and both figures take the latch's rising arrival;
- lockup latch to flop: the latch launches when it opens, at the falling edge, so the figures take the latch's falling arrival less half the period (5,000 ps), which the script checks at the clock port;
- other pairs: every other pair, through D or SE, which the shift constraints leave timed. Among them are the functional crossings between the hclk and core trees, which the functional constraints bound with a maximum delay and no hold check.

Each group gets the functional table's four figures: capture later and launch later with the derates and less the pessimism at the last shared pin, and both plain. The limit holds on each group. The spread from the earliest to the latest pin is reported and not judged. ``doc/specification.rst`` now states these pairs under Scan shift.

On the four routed databases of release 3.2 (revision B 81533e56…, ``dpd_h3`` d72ef6e2…, ``dpd_491`` 26d3a7d9…, ``dpd_m10`` 57535088…), the worst figure of each group, with derates, in ps:

.. list-table::
   :header-rows: 1

   * - Group, SS / FF
     - Revision B
     - ``dpd_h3``
     - ``dpd_491``
     - ``dpd_m10``
   * - chain neighbours
     - 41.5 / 29.3
     - 52.0 / 37.3
     - 40.6 / 33.2
     - 49.4 / 36.7
   * - flop to lockup latch
     - 7.4 / 4.6
     - 10.4 / 6.2
     - 6.3 / 4.0
     - 18.3 / 10.2
   * - lockup latch to flop
     - 52.5 / 25.9
     - **60.7** / 25.7
     - 41.5 / 33.1
     - 39.1 / 27.7
   * - other pairs
     - 52.4 / 36.6
     - 51.6 / 37.5
     - 59.7 / 41.0
     - **66.6** / 47.0
   * - spread, earliest to latest pin, derated (not judged)
     - 62.4 / 40.8
     - 64.8 / 44.8
     - 67.0 / 47.4
     - 76.4 / 50.5

Revision B and ``dpd_491`` passed and are kept. Their tables are ``runs/clock-table-3.3.txt`` and ``runs/clock-table-3.3-dpd_491.txt``, whose functional part is line for line that of ``runs/clock-table-2.0.txt`` and ``runs/clock-table-3.0-dpd_491.txt``. ``dpd_491``'s other pairs reach 59.7 ps at SS, 0.3 ps within the limit. Two levels failed at SS::

    dpd_h3:  FAIL: skew scan_clk lockup latch to flop is 60.7 ps, over 60, from scan_lockup_8_0/CLK to u_datapath.u_layer2.next_set[3]$_DFFE_PP_/CLK
             Skew scan_clk lockup latch to flop ss: 1 pairs, derated 10.4 capture later, 60.7 launch later, plain -28.1 and 28.1, limit 60 FAIL
    dpd_m10: FAIL: skew scan_clk other pairs is 66.6 ps, over 60, from u_datapath.coef_rdata[251]$_DFFE_PP_/CLK to u_control.g_line[7].word[27]$_DFFE_PP_/CLK
             Skew scan_clk other pairs ss: 128043 pairs, derated 57.3 capture later, 66.6 launch later, plain 23.5 and 31.6, limit 60 FAIL

``flow/clock_table.py`` writes no table for a level that fails, so these two are kept here as the script's lines. Both worst pairs join the core tree and the hclk tree, which scan_clk reaches through different muxes. On ``dpd_h3`` the latch sits on the hclk tree and launches on its falling edge, 26 ps later than its rising one at SS (the hclk root's HB4xp67 and the line buffer's gate pass a falling edge more slowly), into a core flop at the early end of its tree. On ``dpd_m10`` a coefficient read register at the late end of the core tree launches into a line-buffer word at the early end of the hclk tree.

The cause is the hclk tree's delay. The clock tree stage puts whole HB4xp67 cells (about 60 ps at SS) at the hclk mux output until the mean arrivals of clk_core and hclk meet, in the functional constraints and on placement estimates. Scan shift, where both trees run from scan_clk, was never part of that choice. A probe computed, for each level, the delay at the hclk root that would give the least worst skew over the pairs between the trees, at SS, on the placed database after the scan shift hold stage and on the routed one:

.. list-table::
   :header-rows: 1

   * - SS
     - Revision B
     - ``dpd_h3``
     - ``dpd_491``
     - ``dpd_m10``
   * - worst pair between the trees, placed / routed
     - 59.6 / 52.5
     - 63.0 / 60.3
     - 67.1 / 59.7
     - 62.2 / 66.6
   * - best delay change, placed / routed
     - -3.3 / 0.0 ps
     - -6.3 / -8.8 ps
     - +10.8 / +9.1 ps
     - +2.5 / +15.4 ps
   * - worst pair at the best delay, routed
     - 52.4
     - 51.5
     - 50.6
     - 51.2

Every level could reach about 51 ps, but the delay that does so moved by up to 13 ps between the placement estimates and the routed trees, more than the 8 to 9 ps that the limit leaves above that floor. The choice is therefore made again on the routed layout, on extracted wires, in the ECO stage.

Run 47: the check on a bad layout
---------------------------------

``make check-clock-table-fault`` (``flow/clock_table_fault.tcl``) copies the routed database and puts three HB4xp67 cells between one chain flop's clock pin and its leaf net: the first scan flop, by name, whose SI a scan flop drives. It then runs the scan shift table on the copy with the level's SPEF, and passes only if the table fails at both corners on a chain pair that names that flop and ends with its verdict. On revision B::

    Clock table fault: 3 HB4xp67 cells ahead of u_capture.capture_data[0]$_DFFE_PP_/CLK
    Skew scan_clk chain neighbours     ss:   8895 pairs, derated 250.7 capture later, 250.8 launch later, plain 238.4 and 238.6, limit 60 FAIL
    Clock table fault: ss fails on the chain pair of u_capture.capture_data[0]$_DFFE_PP_/CLK, as it should
    Skew scan_clk chain neighbours     ff:   8895 pairs, derated 123.0 capture later, 123.1 launch later, plain 116.9 and 117.0, limit 60 FAIL
    Clock table fault: ff fails on the chain pair of u_capture.capture_data[0]$_DFFE_PP_/CLK, as it should

The other pairs failed too (292.6 ps at SS), since the flop is in functional pairs as well. With no delay cell (``FAULT_CELLS=0``) the target itself fails, as it must::

    Clock table fault: 0 HB4xp67 cells ahead of u_capture.capture_data[0]$_DFFE_PP_/CLK
    Clock table fault: the table passed the bad layout at ss
    make: *** [tools/layout.mk:382: check-clock-table-fault] Error 1

The spare flops and macros without scan_clk are counted in the table (86 and 22 on revision B), and a clock pin of any other kind without it fails the table.

Run 48: ``dpd_h3`` and ``dpd_m10`` rebuilt from the ECO stage
-------------------------------------------------------------

``flow/scan_balance.tcl`` runs in the ECO stage (``flow/eco.tcl``) after its first extraction and before its hold rounds, on the levels whose make rule sets ``SCAN_BALANCE`` (``dpd_h3`` and ``dpd_m10``). It adds a scan shift scene at SS beside the ECO's scan shift scene at FF, collects the pairs between the trees (999 on ``dpd_h3``, 1,011 on ``dpd_m10``) and tries the hclk root's delay cell as each of HB1xp67 to HB4xp67 in SLVT, LVT and RVT, twelve delays in all, on the extracted wires. It keeps the master with the least worst skew over those pairs at SS and FF, and the stage's own master unless another is better. A changed cell is legalised with every other cell locked, its nets are rerouted, and the layout is extracted again before the hold rounds. Revision B and ``dpd_491`` do not run it, and their routed databases stayed byte for byte (81533e56… and 26d3a7d9…, rebuilt from their ECO stage, whose script had changed).

.. list-table::
   :header-rows: 1

   * - Worst pair between the trees, SS / FF
     - ``dpd_h3``
     - ``dpd_m10``
   * - the stage's HB4xp67 (SLVT)
     - 60.3 / 29.5 ps
     - 66.6 / 47.0 ps
   * - chosen
     - HB3xp67 (SLVT): 53.6 / 36.3 ps
     - HB4xp67 (LVT): 55.4 / 42.6 ps
   * - the range over the twelve masters at SS
     - 53.6 to 114.1 ps
     - 55.5 to 96.6 ps

The hclk tree moved about 12 ps earlier on ``dpd_h3`` and 14 ps later on ``dpd_m10``. The hold rounds that follow reached the same slacks as before: ``dpd_h3`` placed 576 delay cells against 581 in release 2.1, with hold at FF +16.8 ps as then, and ``dpd_m10`` 718 cells as in release 3.2, with +18.0 ps, and after the setup recovery +27.2 ps of setup at SS, as then. The routed databases are 9021c0e73fd4efa6f516efea781b72a9 (``dpd_h3``) and 834bc128ae2459d229046bca81335d66 (``dpd_m10``). Their clock tables, of both modes, are ``runs/clock-table-3.3-dpd_h3.txt`` and ``runs/clock-table-3.3-dpd_m10.txt``:

.. list-table::
   :header-rows: 1

   * - Group, worst with derates, SS / FF
     - ``dpd_h3``, release 2.1
     - ``dpd_h3``, run 48
     - ``dpd_m10``, release 3.2
     - ``dpd_m10``, run 48
   * - chain neighbours
     - 52.0 / 37.3
     - 52.0 / 37.3
     - 49.4 / 36.7
     - 49.4 / 36.7
   * - flop to lockup latch
     - 10.4 / 6.2
     - 10.4 / 6.2
     - 18.3 / 10.2
     - 18.3 / 10.2
   * - lockup latch to flop
     - 60.7 / 25.7
     - 42.8 / 22.9
     - 39.1 / 27.7
     - 55.4 / 23.3
   * - other pairs
     - 51.6 / 37.5
     - 53.7 / 37.5
     - 66.6 / 47.0
     - 54.7 / 42.6
   * - spread, derated (not judged)
     - 64.8 / 44.8
     - 72.1 / 50.6
     - 76.4 / 50.5
     - 64.9 / 46.1

In the functional table only hclk moved: its latest arrival with derates at SS went from 239.6 to 227.0 ps on ``dpd_h3`` and from 245.8 to 260.0 ps on ``dpd_m10``, and hclk's own skew by 0.1 ps. clk_core, clk_div2 and clk_div4, and every crossing among them, are line for line as before, since hclk's crossings into the core clocks are bounded with a maximum delay that ignores clock latency and its port budgets count from its mean arrival. The closure records moved by a few tenths of a ps: ``dpd_m10``'s ``clk_div4_out`` hold in scan shift at FF went from +13.7 to +13.5 ps, and ``dpd_h3``'s register-gate enable hold from +89.5 to +90.4 ps (``runs/closure-record-3.3-dpd_h3.txt``, ``runs/closure-record-3.3-dpd_m10.txt``). The views of both levels went to ``views/3.3/dpd_h3`` and ``views/3.3/dpd_m10``. Their abstracts are their releases' byte for byte, and their models pass the Liberty check.

Runs 49 and 50: ``dpd_h3`` and ``dpd_m10`` signed off
-----------------------------------------------------

Run 49 is ``signoff run signoff/dpd_h3.toml --record`` on commit 0d698be, through ``make signoff LEVEL=dpd_h3``. It gave SIGNOFF PASS with 30 checks passed, frozen, antenna, levels and record not applicable, and wrote 16 figures to ``runs/signoff.csv``. A first attempt on commit ef70dd2 failed the rebuilt check, because ``views/3.3/MANIFEST.txt`` was ``dpd_m10``'s: both levels' views had been copied into ``views/3.3`` and the second manifest overwrote the first. Each level's views now have a folder of their own (``views/3.3/dpd_h3``, ``views/3.3/dpd_m10``), and the Liberty check reads them from it.

Run 50 is ``signoff run signoff/dpd_m10.toml --record`` on commit f1d2f57, through ``make signoff LEVEL=dpd_m10``. It gave SIGNOFF PASS with 30 checks passed and the same exceptions. Two attempts before it failed the faults check on one item::

    error rtl_command_start_on_ack_units: the command fails without the fault: rtl/dpd_capture.sv:256: error: no module, interface, program or primitive is named dpd_sram_256x64

That fault runs ``make sim-units``, which takes revision B's file list, since the capture unit bench builds the capture with two pairs to a word. Started from ``make LEVEL=dpd_m10 signoff``, the sign-off inherited ``LEVEL=dpd_m10``, which make exports from its command line to the environment of its commands, and the fault's own make took the derivative's file list, which has no 256x64 wrapper. Run 42 had been started without make and did not meet it. ``make signoff`` now starts the run without make's flags and without ``LEVEL``. Every fault of ``dpd_h3`` names its level on its own command line, so run 49 did not depend on it.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``dpd_h3``, run 28
     - ``dpd_h3``, run 49
     - ``dpd_m10``, run 42
     - ``dpd_m10``, run 50
   * - setup at SS / TT / FF, functional
     - +36.9 / +94.2 / +124.3 ps
     - +36.9 / +93.9 / +124.3 ps
     - +30.8 / +92.0 / +125.4 ps
     - the same
   * - hold at SS / TT / FF, functional; FF, scan shift
     - +37.8 / +22.9 / +16.6; +16.6 ps
     - the same
     - +20.6 / +20.2 / +16.1; +16.4 ps
     - the same
   * - mean arrival at SS: clk_core, clk_div4, hclk, scan_clk
     - 212.0, 224.1, 216.5, 236.1 ps
     - 212.0, 224.1, 204.7, 235.1 ps
     - 233.5, 236.4, 223.7, 254.7 ps
     - 233.5, 236.4, 236.9, 255.3 ps
   * - power at TT / SS / FF
     - 85.7 / 82.4 / 92.1 mW
     - 85.69 / 82.39 / 92.09 mW
     - 102.26 / 95.32 / 114.71 mW
     - the same
   * - IR drop VDD and VSS, TT / SS / FF
     - 1.91 and 1.97% / 2.34 and 2.41% / 1.61 and 1.65%
     - the same
     - 2.15 and 1.78% / 2.26 and 1.96% / 2.25 and 1.88%
     - the same
   * - cell area, SLVT share
     - 4,685 um², 13.6%
     - 4,684 um², 13.6%
     - 8,730 um², 10.0%
     - the same

``make ir-corners``, ``make check-vt``, ``make pictures``, ``make pin-list``, ``make spare-list`` and ``flow/power_classes.py`` ran on the same build folders. The pin lists changed only in their checksums and the spare lists not at all. Every power class is within 0.001 mW of the earlier release's (``runs/power-3.3-dpd_h3.txt``, ``runs/power-3.3-dpd_m10.txt``). The survivors were 4, 26, 28, 102, 105 and 109 on ``dpd_h3`` and 5, 105 and 111 on ``dpd_m10``, the latter as in run 42.

Run 51: CI alone
----------------

``.ci/run`` on a clean clone of commit 47bc415, with an empty HOME and nothing else running on the machine, passed in 1,543 s (25.7 minutes)::

    ci: dpd_h3 ended with status 0 after 13 minutes
    ci: dpd ended with status 0 after 18 minutes
    ci: dpd_m10 ended with status 0 after 22 minutes
    ci: dpd_491 ended with status 0 after 24 minutes
    ci: four levels in 24 minutes
    exit 0 after 1543 s

The routed databases at 3 threads were revision B's and ``dpd_491``'s releases' (81533e56…, 26d3a7d9…) and run 48's for ``dpd_h3`` and ``dpd_m10`` (9021c0e7…, 834bc128…), after the scan balance's header comment had changed, so the delay choice repeats. CI took 8 minutes longer than in release 3.2 (17.5 minutes), from the delay choice and its incremental routing in the ECO stages of ``dpd_h3`` and ``dpd_m10``, and from the level that finished last.

Run 52: ``make release``
------------------------

``make release`` on a clean clone of commit d10da17, whose build folder was empty, ran from 02:55 to 04:24 UTC (89 minutes) and ended with status 0. It built the four levels one after another, synthesis through views, Liberty check, closure record and clock table, with 8 threads for placement, routing and ECO, printed the routed databases' MD5 against release 3.2's and both modes' clock tables, and signed each level off with ``--release`` on 8 cores::

    Release: dpd's routed database 81533e56861ba7cdd060b326566019ff equals release 3.2's
    Release: dpd_h3's routed database 9021c0e73fd4efa6f516efea781b72a9 differs from release 3.2's d72ef6e222f688c262e0d621c273feca
    Release: dpd_491's routed database 26d3a7d9d06a6f516506587f82360e12 equals release 3.2's
    Release: dpd_m10's routed database 834bc128ae2459d229046bca81335d66 differs from release 3.2's 5753508810c12af278430be55815e0a3
    ...
    SIGNOFF PASS dpd: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS dpd_h3: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS dpd_491: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS dpd_m10: 31 passed; not applicable: frozen, antenna, levels

The two changed databases are run 48's, and the two others their releases'. Each sign-off counts 31 checks where runs 49 and 50 counted 30, since ``--release`` runs the record check, which ``--record`` leaves out; none was pending. The figures equal those of runs 25, 49, 34 and 50: setup at SS +44.3, +36.9, +22.4 and +30.8 ps, hold at FF +11.7, +16.6, +14.5 and +16.1 ps, and 104.41, 85.69, 139.03 and 102.26 mW. Mutants caught, all and control: revision B 96.7% and 85.0% (survivors 5, 102, 105 and 109), ``dpd_h3`` 90.0% and 85.0% (4, 26, 28, 102, 105 and 109, as run 49), ``dpd_491`` 93.3% and 85.0% (5, 21, 92, 103 and 107, the counts of run 34) and ``dpd_m10`` 96.7% and 90.0% (5, 105 and 111, as run 50). Revision B's figure is not run 25's 93.3%: the draw follows the RTL's text, and the shared RTL changed in release 3.0 after run 25. Its survivors were not compared mutant by mutant with run 25's. The builds of the four levels took 20 minutes (02:55 to 03:15) and the sign-offs 18.4, 13.2, 18.5 and 18.6 minutes, from the first file in each sign-off's log folder to its report.

The clock tables that ``make clock-table`` wrote equal the committed ones line for line, except that the tables of revision B and ``dpd_h3`` had kept an earlier first line, which did not yet say that both modes are in them; those two are now committed as run 52 wrote them. Every scan shift figure is as in runs 46 and 48.

Run 53: CI with pinned sign-off cores
-------------------------------------

CI of commit 99517bf, on a clean checkout elsewhere, failed after 1,339 s in ``dpd_m10``'s bench, coverage and mutants run, two minutes into CI's levels; the other three levels passed::

    ERROR mutants      0 of 1 items passed, 98 s
            error run: the bench did not start: prlimit: failed to execute .../build/dpd_m10/signoff-bench/mutants/bench0/test=trigger_resets.sh: Text file busy

The sign-off had written that script and could not start it, since a file was still open for writing when it was started. No bench ran and no mutant was judged. In CI the four levels' sign-off runs each took every core, beside three other levels' synthesis, layout and simulation, so the machine was loaded several times over. Every sign-off run now takes a pinned core count, ``SIGNOFF_THREADS`` (8, or CI's 3 for each level). The fault lies in the sign-off command, which is not the project's; a pinned, lower count makes it less likely and does not rule it out. ``make LEVEL=dpd_m10 bench SIGNOFF_THREADS=3`` alone took 5.0 minutes and gave the verdicts of run 50 (survivors 5, 105 and 111).

``.ci/run`` on a clean clone of commit d10da17, with an empty HOME and nothing else running on the machine, then passed in 1,293 s (21.6 minutes)::

    ci: dpd_h3 ended with status 0 after 12 minutes
    ci: dpd ended with status 0 after 16 minutes
    ci: dpd_m10 ended with status 0 after 19 minutes
    ci: dpd_491 ended with status 0 after 20 minutes
    ci: four levels in 20 minutes
    exit 0 after 1293 s

The routed databases were run 52's (81533e56…, 9021c0e7…, 26d3a7d9…, 834bc128…). CI took 4.1 minutes less than in run 51, with the four sign-off runs no longer each taking every core. One clean run does not show that the fault is gone.

Not run
-------

Chip-level timing with the views of ``dpd_h3`` and ``dpd_m10`` of release 3.3; the hclk mean arrival that a neighbour sees moved by 12 and 14 ps. The scan shift table of revision B and ``dpd_491`` was not rebuilt with the hclk delay chosen again, since both are within the limit.
