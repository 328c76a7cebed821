Runs 18 to 21: the metal-only change of release 1.2
===================================================

Release 1.2 adds CAPTURE.TRIGGER and reports interface version 2, made in metal only on release 1.1's spare cells. Run 18 rebuilt release 1.1 from the locked RTL, run 19 is the ECO stage and the four routing attempts that led to it, run 20 the first whole sign-off of both configurations, and run 21 the release.

Run 18: release 1.1 rebuilt
---------------------------

``make synth layout`` on commit 06894ca, from an empty build folder, took about 15 minutes. The routed database has the MD5 of run 17's, ``df3534a74bb4e0d02767b3bca082901f``, so the locked RTL, bench and flow still make release 1.1 byte for byte. Run 21 repeated the comparison on the release commit.

Run 19: the ECO stage
---------------------

``make eco-layout`` runs four stages on release 1.1's routed database. ``flow/spare_eco.tcl`` finds every net of the change by query from registers and ports of the frozen netlist, through buffers and inverter pairs, and checks each gate on the way, so that a different netlist stops it instead of wiring the wrong net. It takes the nearest free group of the control and capture regions for each function, joins the new clock pins to the nearest leaf net of the hclk and clk_div4 trees, removes the wires of every touched net and writes the table of changed connections (``eco/connections.tsv``). ``flow/eco_route.tcl`` reads that layout from DEF, makes every other signal net special wiring with its shapes, and routes the touched nets on M2 to M5. ``flow/def_splice.py`` puts their routes back into the held DEF, and ``flow/eco_finish.tcl`` writes the database, netlist and parasitics from it. The whole stage takes about 5 minutes, and the mask count 3 more.

.. list-table:: Spare cells used
   :header-rows: 1

   * - Function
     - Group
     - Cells
   * - TRIGGER register, its next state and write data bit 1
     - ``spare_control_02``, 5.2 um from the arm register
     - SDFHx1, AO22x1, NAND2x1, two INVx1, BUFx2
   * - read-back on HRDATA bit 1
     - ``spare_control_01``, 9.5 um from HRDATA bit 1
     - two NAND2x1, two NOR2x1, INVx1
   * - version 2 on HRDATA bits 8 and 9
     - ``spare_control_03``, 37.8 um from HRDATA bit 9
     - NAND2x1, two NOR2x1, INVx1, AO22x1
   * - synchronizer and start condition
     - ``spare_capture_02``, 34.2 um from the armed register
     - two SDFHx1, two INVx1, two NOR2x1

22 spare cells in 4 groups and 69 connections on 42 nets changed: 63 on spare pins, 3 on the D pins of HRDATA bits 1, 8 and 9, and 3 that move the loads of the strobe start gate (``_023776_``) to the new start net. No cell was added, removed, resized or moved. The TRIGGER flop joined hclk leaf ``clknet_leaf_14__011474_`` 1.9 um from its nearest sink, and both synchronizer flops joined clk_div4 leaf ``clknet_leaf_25_net8333``. A new load joins the copy of its signal, among the net and its buffered copies, that is nearest and whose wires stay below M6, so the hclk reset's gated net came from a local buffered copy (``net3450``) and not from its source net, which runs on M6 and M7. A port's own net feeds only buffers, so write data bit 1 comes through the group's spare BUFx2 on the ``ahb_hwdata[1]`` port net, since the port buffer's net runs on M7.

Four ways of routing were tried, each judged by the layers that the touched nets ended on and by ``flow/mask_diff.py``, which compares the GDS layer by layer:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Routing
     - Result
   * - a
     - incremental global route and detailed route on the routed database, M2 to M7
     - 0 violations, but 12 masks changed, M2 to M7 and V1 to V6; 42 nets differed, the 41 touched ones and one neighbour, and 8 of the touched nets used M6 or M7
   * - b
     - as a, with no global-route capacity on M6 and M7
     - 8 touched nets still on M6 or M7
   * - c
     - as a, with the routing layers set to M2 to M5
     - the detailed router reported 155,626 violations in its first pass, as the other nets' routes on M6 and M7 left the layer range; stopped
   * - d
     - every other net held as special wiring in a session of its own, the touched nets routed on M2 to M5 and spliced back
     - 0 violations; 8 masks changed, M2 to M5 and V1 to V4; only the touched nets differ in the DEF

Attempt d is the stage. The counts above for attempts a to d are from the first ECO layout; the final one adds the spare buffer of review row 48 and routes 42 nets. Its GDS comparison of release 1.2 with release 1.1 (``runs/masks-1.2.tsv``, from ``make eco-masks``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes added
     - Shapes removed
     - Changed area (um²)
   * - M2
     - 115
     - 67
     - 0.980
   * - V1
     - 79
     - 58
     - 0.044
   * - M3
     - 140
     - 55
     - 2.827
   * - V2
     - 151
     - 84
     - 0.076
   * - M4
     - 110
     - 17
     - 8.787
   * - V3
     - 146
     - 37
     - 0.079
   * - M5
     - 43
     - 2
     - 4.517
   * - V4
     - 85
     - 4
     - 0.051

Every other layer of the GDS is unchanged: the base layers, V0, M1, and V5 to M9. A fab would remake the masks of M2 to M5 and V1 to V4. The new V1 vias' M1 enclosures lie inside the cells' M1 pins, so the M1 mask is unchanged, but the sign-off's frozen check counts those vias on M1 ("37 changes: _000353_ (VIA12 new at 117.099 75.447) ..."), so its configuration holds V5 to M9 and not M1.

The layout of release 1.1 read back from its DEF, as release 1.2's is, times some clock nets a few ps slower than the router's own database: the worst clk_core setup path, the same in both, reads +26.8 ps on the router's database and +25.2 ps on either DEF read, because the clock root net ``clknet_0__011475_`` extracts to 57 resistors and 2,284 ohms against 50 and 2,009. Why the two reads extract differently was not traced. Release 1.2's closure record is therefore compared with release 1.1 read back the same way (``make eco-base-closure``, ``runs/closure-1.1.tsv``).

Run 20: sign-off
----------------

Run 20 is ``signoff run signoff/dpd_eco.toml --record`` on the final ECO layout, built by ``make eco-layout`` and the records' targets in the working build folder of commit 9685e2f, before the documents. It gave SIGNOFF PASS with 31 checks passed, antenna and levels not applicable, and the record written (16 figures, ``runs/signoff.csv``)::

    PASS  frozen       13 of 13 items passed, 175 s
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  rtl          7 of 7 items passed, 579 s
    PASS  drc          3 of 3 items passed, 606 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       3 of 3 items passed, 171 s
    SIGNOFF PASS dpd_eco: 31 passed; not applicable: antenna, levels, record

The goals read ``cells_added 0``, ``cells_removed 0``, ``cells_resized 0`` and ``cells_moved 0``, and the frozen check found 0 changes in base layers, placement, pins, pin order, outline and the layers V5 to M9. The three planted faults were caught: the left-out connection by equivalence, and the moved and the resized spare flop by the frozen check. The crossing check found the new synchronizer (``synchroniser/spare_control_02_flop_0``, 1 crossing) and no unlisted crossing.

An earlier whole run on the first ECO layout (its write data bit straight from the port's net) failed two checks. Electrical found "1 ports meet logic with no buffer or pad between: ahb_hwdata[1]", which the spare buffer mended (review row 48). The left-out-connection fault was no catch, because the fault's build stopped at the splice ("net u_capture.trigger_start has no wires") and would then have stopped at the table check. The splice now passes a net left with one pin, and the fault builds only the layout.

.. list-table:: Sign-off figures against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 15)
     - Release 1.2 (run 20)
   * - setup, SS, TT and FF, functional
     - +33.7, +107.1 and +137.6 ps
     - +33.7, +107.0 and +137.6 ps
   * - hold, SS, TT and FF, functional
     - +35.3, +25.6 and +15.8 ps
     - +35.3, +23.7 and +13.6 ps
   * - hold, FF, scan shift
     - +13.9 ps
     - +13.6 ps
   * - worst slew and capacitance, SS
     - 275.1 ps, 14.99 fF
     - 275.1 ps, 14.99 fF
   * - IR drop at TT, VDD and VSS
     - 2.52%, 2.24%
     - 2.52%, 2.24%
   * - power at TT
     - 134.4 mW
     - 134.4 mW
   * - coverage, lines and branches
     - 99.1%, 99.1%
     - 99.1%, 99.1%
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

Hold at TT and FF now ends at ``u_clock_reset.rst_div4``'s scan input, fed from ``divided_reset_done`` on clk_core: the flop sits on clk_div4 leaf ``clknet_leaf_25_net8333``, which took the two synchronizer flops, and its edge came about 2 ps later at FF.

The registers that the change touched, from ``make eco-paths`` (worst slack in ps into D and out of QN):

.. list-table::
   :header-rows: 1

   * - Register
     - Setup in, SS
     - Hold in, FF
     - Hold out, FF
   * - TRIGGER (``spare_control_02_flop_0``)
     - +943.6
     - +33.7
     - +73.1
   * - synchronizer, first stage (``spare_capture_02_flop_0``)
     - +2490.2
     - none (an asynchronous crossing)
     - +26.4
   * - synchronizer, second stage (``spare_capture_02_flop_1``)
     - +2492.5
     - +26.4
     - +75.3
   * - HRDATA bit 1
     - +761.0
     - +59.2
     - +25.5
   * - HRDATA bit 8
     - +699.0
     - +60.6
     - +30.0
   * - HRDATA bit 9
     - +668.5
     - +75.5
     - +20.3

The closure record (``runs/closure-record-1.2.txt``) compares every class with release 1.1 read back from its DEF. Eight classes are unchanged within 0.2 ps, and two hold classes lost margin with their reasons given: clock pairs (+17.0 to +14.9 ps, the new worst path into ``rst_div4`` above) and the forwarded clock's scan-shift hold (+8.6 to +8.5 ps). The clock table (``runs/clock-table-1.2.txt``) against the same read of release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure, SS
     - Release 1.1 read from DEF
     - Release 1.2
   * - clk_div4 latest insertion
     - 237.2 ps
     - 240.3 ps
   * - clk_div4 skew, launch later
     - 32.1 ps
     - 34.1 ps
   * - clk_core to clk_div4 skew, capture later
     - 27.0 ps
     - 30.7 ps
   * - clk_div4 to clk_core skew, launch later
     - 28.4 ps
     - 31.1 ps
   * - worst pair (clk_core to clk_div4, launch later)
     - 39.8 ps
     - 39.8 ps

Every other figure of the table moved by 0.2 ps or less. The limit is 60 ps.

Own checks on the same build: ``make equivalence-eco`` proved the changed RTL equal to its synthesis and that netlist equal to the routed one (about a minute), and failed on a copy with the start gate's TRIGGER input tied low (no answer, exit 2, after 2 minutes). ``make sim-four-state-eco`` gave "18000 passed, 0 failed", with TRIGGER known at 1.25 ns and the synchronizer's stages at 9.83 and 12.54 ns, and failed on release 1.1's netlist (the three flops unknown in 2000 of 2000 cycles). ``make sim-scan-eco`` gave "64 passed, 0 failed" with the three flops on no chain, and stopped on a chain map that listed one. ``make eco-spare-list`` passed with 22 used cells in 4 groups and failed on a table without one used cell's rows. ``make eco-table-check`` failed once during the work, when the stage's table had gained the spare buffer's rows and the committed one had not.

The study of GATE.S.1 (review row 52) ran the sign-off's DRC of release 1.1 again (``--only drc``, the same 67,589 markers), the rule's operations on the whole die of release 1.1, of a rebuild of release 1.0 and of the flow's stock gcd block, and abutment tests of the two cells in KLayout.

Run 21: release
---------------

Run 21 is ``make release`` on commit ffe8ac9 in a clean clone with an empty build folder. It took 34 minutes. Release 1.1's routed database came out with run 17's MD5 (``df3534a74bb4e0d02767b3bca082901f``) and release 1.2's with run 20's (``16fd4b496908585c741a403bd8d7c5c0``), and both configurations gave SIGNOFF PASS with their release bars::

    PASS  faults       23 of 23 items passed, 167 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dpd: 31 passed; not applicable: frozen, antenna, levels
    PASS  frozen       13 of 13 items passed, 169 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       3 of 3 items passed, 98 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dpd_eco: 32 passed; not applicable: antenna, levels

The records that the release rewrites came out as committed, except ``runs/liberty-check.txt``, whose lines now name the models' folder ``views/1.1``; the next commit takes it. CI (``.ci/run`` with an empty HOME, in another clean clone of ffe8ac9) passed in 17 minutes, release 1.2's part included. The run before it, on commit 1db08a2, had failed at release 1.1's routed-netlist proof: with no register list, the copy's script read the whole netlist as the list (review row 53), which commit f58131a mended.
