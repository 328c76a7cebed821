Runs 54 to 60: release 3.4
==========================

Release 3.4 mends six defects in the reset and handshake paths of the shared RTL (commits a93565a and efa0cec) and writes the grade's functional hand-off constraints from its own clocks (5d1bb9c). Run 54 showed the defects on release 3.3's RTL and the mends in simulation and on the synthesized netlists, and covers two CI runs that stopped on the layout. Run 55 was the CI run that built the four layouts of the release and run 56 the record sign-offs, which failed on an unlisted crossing. Run 57 was CI on a clean clone, run 58 ``make release`` on a clean clone, which stopped at the grade's scan shift skew, run 59 the grade's hclk delay choice and run 60 the rest of the release in run 58's build folder. Release 3.5 (runs 61 to 65) closed the grade's skew and signed off the four levels.

Run 54: the defects on release 3.3's RTL and the first builds of the mended RTL
--------------------------------------------------------------------------------

``tests/reset_races_tb.sv`` drives the five races that simulation can show, on each level. On release 3.3's RTL (480ba76) and on the mended RTL, failed attempts over attempts:

.. list-table::
   :header-rows: 1

   * - Case
     - Revision B, ``dpd_h3``, ``dpd_m10``, 3.3
     - ``dpd_491``, 3.3
     - Every level, mended
   * - 1, write line met by ``rst_core_n``
     - 36 / 150
     - 33 / 150
     - 0 / 150
   * - 2, activation and read line met by ``hresetn``
     - 73 / 184
     - 61 / 184
     - 0 / 184
   * - 3, STATUS around a start by TRIGGER then ARM
     - 14 / 88 (below 400 MHz only)
     - 6 / 88
     - 0 / 88
   * - 4, short core reset after CAPTURE = 0x3 or 0x1
     - 22 / 40
     - 26 / 40
     - 0 / 40
   * - 5, short ``rst_core_n`` pulse against an unpulsed instance
     - 38 / 40
     - 38 / 40
     - 0 / 40

On release 3.3's RTL case 5 captured, for example, 0xbd258000 marked valid where the network output was 0xfdabfffb. A first version of the mend left case 4 failing on every level (9 of 40, 6 on the grade): a reset that fell within the slot before the start edge still let the capture start on the first clk_div4 edge after the fall, because the divided reset takes the request one edge later, and the start cleared the kept TRIGGER. The capture now does not start while the SRAM hold is on, and the bench counts a start as before the reset only on or before the first clk_core edge after the fall.

``tests/reset_paths.py`` on release 3.3's synthesized netlists listed 188 pins that ``rst_core_n`` reaches without a flop on revision B and on the grade (the 6 bank gates and 16 capture gates, ``ce_in`` of all 22 macros, and ``we_in`` and ``addr_in`` of the 16 capture macros), for example::

    rst_core_n > _069513_/B > /Y > _026630_ > u_core_reset_sync.reset_out$_DFF_PN1_/SETN > /QN > ...
      > u_datapath.u_layer1.u_bank_a.u_clock_gate.u_cell/ENA

On the mended netlists of the four levels and on revision B's routed netlist it passes, passing only through the two synchronizer flops' set pins.

The locked testbench passed all twelve runs on the mended RTL on revision B, the grade and ``dpd_m10``, with no test changed. The control unit bench's hresetn check counted a command cut by ``hresetn`` as done before the release. With the handshake kept, the command can finish after it, so the check now counts it by its word.

Two CI runs on the mended RTL stopped before the sign-off of their layouts:

- On ``dpd_m10`` the spare check failed: ``FAIL spare_capture_04: cells spread over 21.411 um``. The slice centre of that group fell on a capture macro's halo, and the legalizer split the row to the left of the macro and above it. The placement now moves a group's row by the least distance that clears every macro's box widened by 5 um in x and 2.2 um in y (6bad914). Its first version stopped the grade's placement (``no place clear of the macros near (90203, 43706)``) in a channel narrower than a row, and such a group now stays at its slice centre (c8e287b).
- On ``dpd_h3`` the four-state check of the routed netlist read ``STATUS returns 0000000X`` once, 23 ns after scan exit. The command request, which ``hresetn`` no longer clears, held a shifted unknown bit until the synchronized core reset dropped it, and the request's in-flight delay line carried it on. The hclk side's scan reset now clears the request (efa0cec).

The sign-off's mutant run, which uses the locked testbench only, left alive mutants in the mended lines: ``swap_load`` inverted and the arm block's clear stuck on every level, and on ``dpd_h3`` the ``state != COMMAND_WAIT`` compare stuck at 0 and ``~fault`` stuck at 1 in the read data load. Each is a patch in ``tests/faults/``, and ``make sim-rtl-faults`` requires the project's benches to catch it: the control unit bench (two new checks), the reset race bench (case 4) and the four-state check.

Run 55: CI on commit c8e287b's tree, the release's layouts
----------------------------------------------------------

``make ci`` built the four levels side by side on 3 threads each, from synthesis on. Every target passed up to ``check-liberty``, which failed on every level as it must, since it read the views of earlier releases. The views were then copied into ``views/3.4/LEVEL/`` with ``make views-release``, and ``check-liberty``, ``closure``, the routed gating checks, the capture map tests and the abstract checks passed on each level. Every abstract equals the one released before byte for byte. The closure baselines needed reasons for the classes that lost margin on the new layouts, and now give them with the current paths. Routed databases: revision B a9b7b342…, ``dpd_h3`` e9f3acb9…, ``dpd_491`` 143ecc17…, ``dpd_m10`` dfbd7f92…. The written functional views name each level's own clock periods (``View clocks: all PASS`` on both modes of every level).

Run 56: record sign-offs of the four layouts
--------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on each level of run 55 (commit 0329c93's tree) failed one check on every level, the crossing check, with 29 checks passed on revision B and ``dpd_h3``::

    FAIL  crossings    8 of 9 items passed
        fail unlisted/func: 1 crossings with no [[crossing]] entry: u_capture.capture_arm_blocked (clk_core) to
        u_control.u_status_sync.stage[0] (hclk)

The arm block is a level that the two-flop status synchronizer takes like the armed, running and done flags, and commit 0ec81d5 lists it with them. ``signoff run --only crossings`` then passed on revision B. The runs of ``dpd_h3`` and revision B went on to the end and passed every other check; those of the grade and ``dpd_m10`` were stopped once the failure showed. ``runs/signoff.csv`` keeps release 3.3's figures, since no record run of release 3.4 passed.

Run 57: CI on a clean clone of commit 0ec81d5
---------------------------------------------

``.ci/run`` with an empty HOME passed in 3,268 s (54.5 minutes), beside run 58 on the same machine. It rebuilt the four routed databases of run 55 byte for byte.

Run 58: make release on a clean clone of commit 0ec81d5
-------------------------------------------------------

``make release`` from an empty build folder rebuilt revision B and ``dpd_h3`` byte for byte as run 55, with their clock tables within every limit (``runs/clock-table-3.4.txt`` and ``runs/clock-table-3.4-dpd_h3.txt``). It stopped at the grade's clock table, which ``make ci`` does not run, on scan_clk's skew in scan shift at SS::

    FAIL: skew scan_clk lockup latch to flop is 94.9 ps, over 60, from scan_lockup_7_0/CLK to u_datapath.u_layer1.weight_select[7]$_DFF_P_/CLK
    FAIL: skew scan_clk other pairs is 64.8 ps, over 60, from u_command.command_error$_DFFE_PP_/CLK to u_control.g_line[0].word[26]$_DFFE_PP_/CLK

Run 59: the grade's hclk delay chosen on the routed trees
---------------------------------------------------------

With ``SCAN_BALANCE`` set on the grade (commit 976e582), the ECO stage of the grade ran again on run 55's routed layout. It tried the last cell of the hclk delay chain in every size and threshold flavour and kept HB1xp67 (RVT) after HB4xp67 (SLVT)::

    Scan balance: before, chain HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL, worst scan_ss 88.2 ps (scan_lockup_7_0/CLK ...)
    Scan balance: chosen chain HB4xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_R, estimated worst scan_ss 56.5 ps (scan_lockup_7_0/CLK ...)
    Scan balance: routed, worst scan_ss 56.4 ps (u_datapath.coef_rdata[237]$_DFFE_PP_/CLK u_control.g_line[7].word[13]$_DFFE_PP_/CLK)

The clock table of the result still fails on the one lockup latch pair, by 2.9 ps, at SS only::

    Skew scan_clk lockup latch to flop ss:      1 pairs, derated 14.2 capture later, 62.9 launch later, plain -28.2 and 28.2, limit 60 FAIL
    Skew scan_clk other pairs          ss: 121007 pairs, derated 45.5 capture later, 50.6 launch later, plain 15.9 and 12.6, limit 60 PASS

The step's own estimate of that pair (56.5 ps) and the clock table's (62.9 ps) differ by 6.4 ps, which was not traced. A shorter hclk delay, which that pair needs, makes the pairs from the core tree into the hclk tree worse (65.7 ps with an LVT cell and 71.9 ps with an SLVT one), so the root delay alone cannot bring both within 60 ps, and closing it needs a change of chain 7's crossing or of its lockup latch. The functional table of the grade passes (clk_core insertion 288.9 ps derated at SS, worst functional pair 50.1 ps). The grade's views, routed database MD5 (d1011971…) and closure record were taken from this layout (commit ddb8433). Its setup at SS in the ECO session fell from 22.4 to 11.9 ps, on the router's parasitics.

Run 60: the release finished on run 58's build folder
-----------------------------------------------------

Run 58's clone was brought to commit ddb8433, which changes nothing that revision B and ``dpd_h3`` build from, and the same commands as ``make release`` built the grade (from its ECO stage) and ``dpd_m10`` there, then ``signoff run signoff/LEVEL.toml --release`` ran on each level. The grade's clock table was left out, since it fails as run 59 shows.

The sign-offs with the release bars, as far as they had run when this record was written:

- ``dpd_h3``: ``SIGNOFF FAIL dpd_h3 (not signed off): 30 passed; failed: record``. The record check holds each figure to ``runs/signoff.csv``, which keeps release 3.3's figures, and found ``excepted_endpoints: 4297, recorded as 4295``.
- Revision B: 29 checks passed and none failed, still running. Its record check will read the same file.
- ``dpd_491`` and ``dpd_m10``: 26 checks passed each and none failed, still running.

Both routed databases of the grade and ``dpd_m10`` equal those of runs 59 and 55 (d1011971… and dfbd7f92…), and ``dpd_m10``'s clock table equals run 55's line for line. The grade's clock table was not run again. Not run: a record sign-off of any level of release 3.4, and CI on the last commits, which change documents, records and the grade's hclk delay.
