Runs 41 to 45: release 3.2
===========================

Release 3.2 cleans up release 3.1 for hand-off. It keeps scan_clk's root on ``dpd_m10`` out of timing repair, makes a dry run of make honest and shortens the README, with revision B's, ``dpd_h3``'s and ``dpd_491``'s routed databases unchanged. Run 41 found why repair had touched the scan_clk root and tried the fix on all four levels, run 42 rebuilt and signed off ``dpd_m10``, run 43 showed the dry run, run 44 was the timed CI run and run 45 the release of all four levels.

Run 41: the scan_clk root
-------------------------

On release 3.1's ``dpd_m10`` the scan_clk port drove a BUFx2 and two INVx1 in series (``rebuffer10153`` and ``rebuffer10154``) ahead of the two clock muxes, where revision B has one BUFx4. A probe of each stage's database placed the change in the clock tree stage, in its setup repair (``repair_timing -setup``), which names the cells it inserts ``rebuffer``. After the scan stitch both muxes stand beside the pins at the south edge, and the scan_clk root is a BUFx3 driving 0.12 fF of wire. The tree builder (``clock_tree_synthesis``) then moves the muxes into the core, to about 90 um from the pin. A probe that ran the clock tree script up to its repair found the muxes moved by the tree builder itself, and read the root:

.. list-table::
   :header-rows: 1

   * - Before repair, clock tree stage
     - ``dpd_m10``
     - Revision B
   * - root driver
     - BUFx3 (SLVT)
     - BUFx3 (SLVT)
   * - wire capacitance
     - 21.6 fF
     - 17.2 fF
   * - slew at the mux input, SS
     - 148.1 ps (limit 320 ps)
     - 105.8 ps
   * - load at FF
     - 22.9 fF (limit 92.2 fF)
     - 18.5 fF
   * - fanout
     - 2
     - 2

The stage reads only the functional constraints, at SS and FF, and in functional mode scan_clk is no clock. Repair therefore took the root for an untimed data net. No slew, capacitance or fanout limit was broken on either level, so nothing tied the root to clock quality, and the repair's sizing of all cells for slack and area chose a BUFx2 and two inverters on ``dpd_m10`` and a BUFx4 on revision B. The two levels differ only in how far the tree builder moved the muxes (the hclk mux to (95, 95) um on ``dpd_m10`` against (110, 85) um).

``flow/clock_roots.tcl`` walks back from the clock inputs of both muxes (A1 and B1) through buffers and inverters to the ports, and holds those nets (clk_core, hclk, scan_clk and the first net after each port) as don't-touch for the repairs of the clock tree and routing stages. It clears the flag before each database is written, so that a layout in which repair never touched these nets is written unchanged. With the nets held, repair only resizes the root's driver, to a BUFx8 on ``dpd_m10``.

The fix was tried on all four levels in a scratch worktree from their own placed databases. Revision B's, ``dpd_h3``'s and ``dpd_491``'s databases after the clock tree, routing and finishing stages came out byte for byte as before (routed 81533e56…, d72ef6e2… and 26d3a7d9…), so no other level moves.

Run 42: ``dpd_m10`` rebuilt and signed off
------------------------------------------

The flow on main rebuilt ``dpd_m10`` from the clock tree stage on (routed database 5753508810c12af278430be55815e0a3). After the hold ECO the setup recovery took the router's worst setup at SS from -22.3 ps to +27.2 ps with two swaps, and hold at FF stayed +18.0 ps. ``signoff run signoff/dpd_m10.toml --record`` on commit 705bca6 gave SIGNOFF PASS with 30 checks passed, frozen, antenna, levels and record not applicable, and wrote 16 figures to ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  faults       29 of 29 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS dpd_m10: 30 passed; not applicable: frozen, antenna, levels, record

``make scan-clock LEVEL=dpd_m10`` (``flow/scan_clock.tcl``) times scan_clk in scan shift from the routed SPEF, one corner a session. Insertion runs from the port to the 9,302 register and macro clock pins, with derates, and the spread is the latest less the earliest. The mean arrival is the sign-off's, over the 698 port registers.

.. list-table::
   :header-rows: 1

   * - scan_clk in scan shift
     - Release 3.1 (run 38)
     - Run 42
     - Revision B (release 2.0)
   * - root cells
     - BUFx2, INVx1, INVx1
     - BUFx8
     - BUFx4
   * - arrival at the clock mux input, SS
     - 192.4 ps
     - 62.5 ps
     - 70.2 ps
   * - mean arrival at the port registers, SS / TT / FF (sign-off)
     - 378.2 / 268.6 / 207.8 ps
     - 254.7 / 191.5 / 157.5 ps
     - 268.1 ps at SS
   * - insertion at SS, earliest to latest
     - 333.5 to 425.4 ps
     - 217.2 to 293.6 ps
     - 233.9 to 296.3 ps
   * - insertion at FF, earliest to latest
     - 176.9 to 232.6 ps
     - 129.2 to 179.7 ps
     - 134.7 to 175.5 ps
   * - spread at SS / FF
     - 91.9 / 55.7 ps
     - 76.4 / 50.5 ps
     - 62.4 / 40.8 ps
   * - port skew of the port registers at SS (sign-off, limit 500 ps)
     - not recorded
     - 16.7 ps
     - not recorded
   * - ``clk_div4_out`` hold at FF, closure record
     - +11.2 ps
     - +13.7 ps
     - +15.6 ps
   * - ``clk_div4_out`` hold at FF, sign-off
     - +25.6 ps
     - +24.8 ps
     - not recorded
   * - ``clk_div4_out`` hold at FF, ``make scan-clock``
     - +9.4 ps
     - +8.3 ps
     - +8.8 ps

The root now reaches the muxes 130 ps sooner at SS, and the whole scan_clk tree moves by about the same, so the hold of ``clk_div4_out``, which counts from the mean register arrival, moves little: the forwarded clock and its reference move together. The three sources time that hold differently (the sign-off from its own mean and reference, the closure record from its means, ``make scan-clock`` from the constraints' reference register), and all three pass. The spread within scan_clk is 14 ps wider at SS than on revision B, from the ``dpd_m10`` trees; it is not a checked limit in scan shift.

The other figures of the derivative against release 3.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (run 38)
     - Run 42
   * - setup at SS / TT / FF, functional, sign-off
     - +21.5 / +84.1 / +119.1 ps
     - +30.8 / +92.0 / +125.4 ps
   * - hold at SS / TT / FF, functional, sign-off
     - +26.3 / +19.6 / +15.4 ps
     - +20.6 / +20.2 / +16.1 ps
   * - hold at FF, scan shift, sign-off
     - +15.4 ps
     - +16.4 ps
   * - insertion at SS, clk_core / clk_div2 / clk_div4 (clock table)
     - 270.7 / 254.1 / 265.0 ps
     - 271.0 / 255.0 / 265.4 ps
   * - worst skew pair with derates (clock table)
     - 52.2 ps
     - 52.4 ps
   * - power at TT / SS / FF, workload run
     - 102.24 / 95.3 / 114.7 mW
     - 102.26 / 95.32 / 114.71 mW
   * - IR drop VDD and VSS at TT
     - 2.08% and 1.78%
     - 2.15% and 1.78%
   * - IR drop VDD and VSS at SS
     - 2.20% and 1.94%
     - 2.26% and 1.96%
   * - IR drop VDD and VSS at FF
     - 2.18% and 1.88%
     - 2.25% and 1.88%
   * - SLVT share of cells
     - 9.7%
     - 10.0%
   * - clock-tree cells
     - 427
     - 425
   * - synthesized cells, mutants caught (all / control)
     - 49,017, 96.7% / 90.0%
     - the same

``make views``, ``make check-abstract`` (outline and 232 pins, 0 differences; the moved pin still fails it), ``make check-liberty`` against ``views/3.2/``, ``make closure``, ``make clock-table``, ``make pictures``, ``make spare-list`` and ``make pin-list`` ran on the same build folder, and ``flow/power_classes.py`` gave ``runs/power-3.2-dpd_m10.txt`` against release 3.1. The closure record's reasons for each class that lost margin against revision B were rewritten for the new layout, since several named release 3.1's paths. The pin list changed only in its checksums, and two spare groups moved by less than 0.5 um.

Run 43: make's dry run
----------------------

Each stage's checksum list (``STAGE.md5``) now has a stamp (``STAGE.checked``) that depends on the stage's input files. The list is checked only when an input is newer than the stamp, and rewritten only when a sum changed, and the stage reruns only when its list changed. The check runs while make expands the recipe, so a dry run takes the same sums. The lists keep their content, so existing build folders rebuild nothing.

On revision B's build folder of main, after the clock roots joined the inputs of the clock tree and routing stages, the dry run listed both stages, and the real run reran them in 36 s with byte-identical databases (routed 81533e56…). After that complete build::

    $ make -n LEVEL=dpd
    make: Nothing to be done for 'all'.
    $ make -n LEVEL=dpd all pictures clock-table
    make: Nothing to be done for 'all'.
    make: Nothing to be done for 'pictures'.
    make: Nothing to be done for 'clock-table'.

``make -n views`` still prints the command of its check of the views (``flow/check_views.py``), which rebuilds nothing. The hold ECO's aim in ``flow/eco.tcl`` was then raised from 18 to 19 ps::

    $ make -n LEVEL=dpd
    Layout: inputs of eco changed
    (the router's command line for flow/eco.tcl)
    Layout: finish is checked after the rebuild of 5_3_eco.odb
    $ make LEVEL=dpd
    Layout: eco on 8 threads, log build/layout/logs/eco.log
    ECO: 986 delay cells in 1 routed rounds, 4 endpoints under 19 ps left as they are
    Layout: inputs of finish changed
    Layout: finish on 8 threads, log build/layout/logs/finish.log
    Layout: inputs of gds changed
    Layout: inputs of report_final changed

The ECO, finishing, GDS and final report reran, since each one's input had changed. The earlier stages did not. Reverting the line reran the same four (814 delay cells) and gave release 2.0's routed database again (81533e56…), after which ``make -n`` listed nothing. A touched input whose content is unchanged reruns nothing, in a dry run or a real one. A dry run writes the stamps, and where a sum changed, the list, so the real run that follows reruns the stage without printing "inputs of ... changed" again.

Run 44: CI alone
----------------

``.ci/run`` on a clean clone of commit 91de591, with an empty HOME and nothing else running on the machine, passed in 1,052 s (17.5 minutes). The model's tests, the generated files, the three proofs and the unit benches took about 2 minutes, and the four levels then ran side by side on 3 threads each::

    ci: dpd_h3 ended with status 0 after 9 minutes
    ci: dpd ended with status 0 after 12 minutes
    ci: dpd_m10 ended with status 0 after 15 minutes
    ci: dpd_491 ended with status 0 after 16 minutes
    ci: four levels in 16 minutes
    exit 0 after 1052 s

The routed databases at 3 threads were revision B's, ``dpd_h3``'s and ``dpd_491``'s releases' (81533e56…, d72ef6e2… and 26d3a7d9…) and run 42's for ``dpd_m10`` (57535088…). After CI's complete build, ``make -n`` listed nothing on any of the four levels. CI ran the equivalence proofs, the four-state, scan exit and divider runs, the scan shift simulation, the gating check of the routed netlist and the capture map test on ``dpd_m10``'s new netlist, and all passed.

Run 45: release of the four levels
----------------------------------

``make release`` on a clean clone of commit 91de591, from an empty build folder, ran for 4,035 s (67 minutes): synthesis, layout, views, the Liberty check, the closure record and the clock table of the four levels in about 17 minutes, then the four sign-off runs with their release bars::

    Release: revision B's routed database 81533e56861ba7cdd060b326566019ff equals release 2.0's
    Release: dpd_h3's routed database d72ef6e222f688c262e0d621c273feca equals release 2.1's
    Release: dpd_491's routed database 26d3a7d9d06a6f516506587f82360e12 equals release 3.0's
    Release: dpd_m10's routed database 5753508810c12af278430be55815e0a3 differs from release 3.1's 103bee3262e87991fb6c4555039995fa
    SIGNOFF PASS dpd: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS dpd_h3: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS dpd_491: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS dpd_m10: 30 passed; not applicable: lock, frozen, antenna, levels

``dpd_m10``'s database differs from release 3.1's on purpose, and is run 42's. Every level repeated its figures (setup at SS +44.3, +36.9, +22.4 and +30.8 ps, hold at FF +11.7, +16.6, +14.5 and +16.1 ps). The four sign-offs ran one after the other and took about 49 minutes, against about 37 in run 40. The lock check has no lock beside a clone, and ``signoff lock`` in the main checkout gave LOCK PASS.

Not run
-------

Chip-level timing with ``dpd_m10``'s views, in which the forwarded clock's hold at the neighbours should be checked again, a memory test of the 256x256 macros, and the capture map test in Verilator.
