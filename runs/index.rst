Campobasso-DPD runs
===================

Each row is one run of the flow at full size, of revision B (``HIDDEN`` = 6) up to run 26, of the derivative ``dpd_h3`` (``HIDDEN`` = 3) in runs 27 to 29, where run 29 also covers revision B, of the 491.52 Msample/s grade ``dpd_491`` in runs 30 to 34, and of the ten-macro derivative ``dpd_m10`` from run 36. Runs 39 to 41, 43 to 46, 48, 51 to 58, 60, 61 and 63 to 65 cover more than one level. Slack is the worst setup slack at SS (0.63 V, 100 C) with 5% derates and the specification's uncertainties, over all clocks. Until the clock tree is built, clocks are ideal and hold is not judged. A record follows each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um²)
     - Record
   * - 1
     - 5b21452
     - synthesis
     - -117 (no wires)
     - -38,249
     - not judged
     - n/a
     - n/a
     - 7,122
     - First synthesis
   * - 2
     - 5b21452
     - placement
     - +12.2
     - 0
     - not judged
     - 0.099 (placer)
     - n/a
     - 8,193
     - First placement
   * - 3
     - 7bd9323
     - placement
     - +14.1
     - 0
     - not judged
     - 0.100 (placer)
     - n/a
     - 8,196
     - First placement
   * - 4
     - 98409b8
     - GDS
     - +16.1
     - 0
     - +5.7 (FF)
     - 0
     - 8
     - 8,204
     - First routed run
   * - 5
     - 93c5e2b
     - GDS
     - +19.1
     - 0
     - +6.4 (FF); scan shift -202 (SS)
     - 0
     - 0
     - 8,243
     - First routed run
   * - 6
     - b3b4da3
     - GDS and views
     - +11.6
     - 0
     - +6.7 (FF); scan shift +6.7 (FF)
     - 0
     - 0
     - 8,313
     - Forwarded clock and port buffers
   * - 7
     - 0941522
     - GDS, sign-off
     - +14.3
     - 0
     - +6.0 (FF, scan shift)
     - 0
     - 0
     - 8,339
     - Sign-off pass
   * - 8
     - 161e546
     - GDS, sign-off
     - +14.3
     - 0
     - +6.0 (FF, scan shift)
     - 0
     - 0
     - 8,339
     - Sign-off under the frozen outline
   * - 9
     - 8a49a0e
     - hold ECO, sign-off timing only
     - +14.3
     - 0
     - +14.6 (FF, both modes)
     - 0
     - n/a
     - 8,374
     - Closure ECO
   * - 10
     - 306da08
     - GDS, views, sign-off
     - +30.8
     - 0
     - +13.9 (FF, both modes)
     - 0
     - 0
     - 8,312
     - Release
   * - 11
     - dfd55c8
     - release, from an empty build folder
     - +30.8
     - 0
     - +13.9 (FF, both modes)
     - 0
     - 0
     - 8,312
     - Release
   * - 12
     - dfd55c8 and the Liberty fault
     - faults only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release
   * - 13
     - 98615da with candidates A to G
     - clock tree, global route
     - +21.7 to +23.2 (after the tree)
     - 0
     - +5.1 to +5.7 (after the tree)
     - 0
     - n/a
     - n/a
     - Outline candidates
   * - 14
     - 98615da to 6e2483f with candidates D, B2, G, H and I
     - GDS, sign-off timing, clock and IR checks
     - +23.1 to +34.7
     - 0
     - +13.4 to +14.8 (FF)
     - 0
     - n/a
     - 8,336 to 8,386
     - Outline candidates
   * - 15
     - 5bd238e
     - GDS, views, sign-off
     - +33.7
     - 0
     - +13.9 (FF, scan shift)
     - 0
     - 0
     - 8,356
     - Release 1.1
   * - 16
     - 8a49a0e and 175c6c9, four seeds each
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Synthesis swing
   * - 17
     - 7880d23
     - release, from an empty build folder
     - +33.7
     - 0
     - +13.9 (FF, scan shift)
     - 0
     - 0
     - 8,356
     - Release 1.1
   * - 18
     - 06894ca
     - routed, release 1.1 rebuilt from the locked RTL (routed database MD5 as run 17's)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 8,356
     - Release 1.2
   * - 19
     - 9685e2f
     - metal-only change on run 18's database, four ways of routing
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 8,356
     - Release 1.2
   * - 20
     - 9685e2f
     - sign-off of release 1.2 with ``--record``
     - +33.7
     - 0
     - +13.6 (FF)
     - 0
     - 0
     - 8,356
     - Release 1.2
   * - 21
     - ffe8ac9
     - release of both configurations, from an empty build folder
     - +33.7
     - 0
     - +13.6 (FF)
     - 0
     - 0
     - 8,356
     - Release 1.2
   * - 22
     - 83a0a1e
     - first layout of the gated RTL, whole sign-off
     - +38.9
     - 0
     - +13.4 (FF)
     - 0
     - 0
     - 8,361
     - Revision B
   * - 23
     - working copy
     - SRAM hold on rst_core alone, scan exit test
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 8,270
     - Revision B
   * - 24
     - 0b61505
     - sign-off with ``--record`` (port_buffers failed)
     - +34.7
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 8,247
     - Revision B
   * - 25
     - 4e53b6e
     - sign-off with ``--record``
     - +44.3
     - 0
     - +11.7 (FF)
     - 0
     - 0
     - 8,283
     - Revision B
   * - 26
     - 551513a
     - release, from an empty build folder
     - +44.3
     - 0
     - +11.7 (FF)
     - 0
     - 0
     - 8,283
     - Revision B
   * - 27
     - 85dcb8a (candidate scripts)
     - three derivative outlines routed, power and IR at TT, SS and FF
     - +52.2 (A), +44.5 (B), +35.2 (C), flow
     - 0
     - +16.8, +17.4, +11.1 (FF), flow
     - 0
     - n/a
     - 4,685 (A)
     - Three-channel derivative
   * - 28
     - 28d5f69
     - derivative sign-off with ``--record``
     - +36.9
     - 0
     - +16.6 (FF)
     - 0
     - 0
     - 4,685
     - Three-channel derivative
   * - 29
     - 732ffcc
     - release of both levels, from an empty build folder
     - +44.3 and +36.9
     - 0
     - +11.7 and +16.6 (FF)
     - 0
     - 0
     - 8,283 and 4,685
     - Three-channel derivative
   * - 30
     - 63d1175 with the grade's top and constraints (99671dc)
     - revision B's RTL at the grade's clocks, synthesized, placed and routed
     - -0.1 placed, -23.3 routed
     - -24.8
     - +17.3 (FF), flow
     - 0
     - 0
     - 8,810
     - 491.52 Msample/s grade
   * - 31
     - 99671dc, 6a4f85d
     - the revised RTL routed, before and after the threshold recovery
     - +7.2, +6.9
     - 0
     - +14.8 (FF), flow
     - 0
     - 0
     - 9,128
     - 491.52 Msample/s grade
   * - 32
     - 6a4f85d
     - first sign-off of the grade (revision B's outline and grid)
     - +10.8
     - 0
     - +14.8 (FF)
     - 0
     - 0
     - 9,128
     - 491.52 Msample/s grade
   * - 33
     - 40c894d (candidate runs)
     - grid variants and three outlines routed, power and IR at TT, SS and FF
     - +11.4 (A), +20.9 (B), flow
     - 0
     - +13.1, +14.2 (FF), flow
     - 0
     - 0
     - 9,078 (A), 9,251 (B)
     - 491.52 Msample/s grade
   * - 34
     - 43719a7
     - grade sign-off with ``--record``
     - +22.4
     - 0
     - +14.5 (FF)
     - 0
     - 0
     - 9,182
     - 491.52 Msample/s grade
   * - 35
     - 9b2e0cd
     - release of all three levels, from an empty build folder
     - +44.3, +36.9 and +22.4
     - 0
     - +11.7, +16.6 and +14.5 (FF)
     - 0
     - 0
     - 8,283, 4,685 and 9,182
     - 491.52 Msample/s grade
   * - 36
     - 8de257c, e1fa7bc
     - ten-macro derivative routed at a 17 um capture channel, setup recovery, first whole sign-off (FAIL: rtl, sdc)
     - +10.4 (sign-off, before the recovery); -12.5 and +29.4 (closure record, before and after)
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 8,721
     - ten-macro derivative
   * - 37
     - 8de257c (candidate runs)
     - capture channels of 14 and 21 um at global route, 14 um routed
     - +21.3 (14 um) and +20.2 (21 um) at placement; +0.5 (14 um) routed, flow
     - 0
     - not judged
     - 0
     - 0
     - 8,761 (14 um)
     - ten-macro derivative
   * - 38
     - 45ad149
     - ten-macro derivative rebuilt with the macro derate and packed lanes, sign-off with ``--record``
     - +21.5
     - 0
     - +15.4 (FF)
     - 0
     - 0
     - 8,729
     - ten-macro derivative
   * - 39
     - d6e12bc
     - CI alone: the four levels side by side on 3 threads each, every routed database byte for byte as at 8 threads
     - +44.3, +36.9, +22.4 and +21.5 (the releases' and run 38's databases)
     - 0
     - not judged
     - 0
     - 0
     - as runs 25, 28, 34 and 38
     - ten-macro derivative
   * - 40
     - d6e12bc
     - release of all four levels, from an empty build folder
     - +44.3, +36.9, +22.4 and +21.5
     - 0
     - +11.7, +16.6, +14.5 and +15.4 (FF)
     - 0
     - 0
     - 8,283, 4,685, 9,182 and 8,729
     - ten-macro derivative
   * - 41
     - 3688be1 with the clock roots held (trial worktree)
     - the four levels from their placed databases through finishing, with the clock root nets held out of repair
     - +44.3, +36.9, +22.4 (the releases' databases, byte for byte); +27.2 on ``dpd_m10`` (router)
     - 0
     - +18.0 (FF, router, ``dpd_m10``)
     - 0
     - 0
     - as runs 25, 28 and 34; 8,730 (``dpd_m10``)
     - release 3.2
   * - 42
     - 705bca6
     - ten-macro derivative rebuilt from the clock tree stage with the scan_clk root held, sign-off with ``--record``
     - +30.8
     - 0
     - +16.1 (FF)
     - 0
     - 0
     - 8,730
     - release 3.2
   * - 43
     - 1a1e219
     - make's dry run on revision B's build folder, and the hold ECO's aim raised to 19 ps and back
     - +44.3 (release 2.0's database again)
     - 0
     - not judged
     - 0
     - 0
     - 8,283
     - release 3.2
   * - 44
     - 91de591
     - CI alone: the four levels side by side on 3 threads each
     - +44.3, +36.9, +22.4 and +30.8 (the releases' and run 42's databases)
     - 0
     - not judged
     - 0
     - 0
     - as runs 25, 28, 34 and 42
     - release 3.2
   * - 45
     - 91de591
     - release of all four levels, from an empty build folder
     - +44.3, +36.9, +22.4 and +30.8
     - 0
     - +11.7, +16.6, +14.5 and +16.1 (FF)
     - 0
     - 0
     - 8,283, 4,685, 9,182 and 8,730
     - release 3.2
   * - 46
     - f810146
     - scan shift timed by the clock table on the four routed databases of release 3.2
     - +44.3, +36.9, +22.4 and +30.8 (the releases' databases)
     - 0
     - not judged
     - 0
     - 0
     - as runs 25, 28, 34 and 42
     - release 3.3
   * - 47
     - f810146
     - the scan shift clock table on a copy of revision B's routed database with three delay cells ahead of one chain flop's clock, which it fails
     - not judged
     - n/a
     - not judged
     - n/a
     - n/a
     - 8,283
     - release 3.3
   * - 48
     - f810146
     - ``dpd_h3`` and ``dpd_m10`` rebuilt from the ECO stage with the hclk tree's delay cell chosen for scan shift's skew; revision B and ``dpd_491`` rebuilt from the ECO stage unchanged
     - +38.7 and +27.2 (router)
     - 0
     - +16.8 and +18.0 (FF, router)
     - 0
     - 0
     - 4,684 and 8,730
     - release 3.3
   * - 49
     - 0d698be
     - ``dpd_h3`` sign-off with ``--record``
     - +36.9
     - 0
     - +16.6 (FF)
     - 0
     - 0
     - 4,684
     - release 3.3
   * - 50
     - f1d2f57
     - ``dpd_m10`` sign-off with ``--record``
     - +30.8
     - 0
     - +16.1 (FF)
     - 0
     - 0
     - 8,730
     - release 3.3
   * - 51
     - 47bc415
     - CI alone: the four levels side by side on 3 threads each
     - +44.3, +38.7, +22.4 and +27.2 (revision B's and the grade's releases' databases, run 48's for the others)
     - 0
     - not judged
     - 0
     - 0
     - as runs 25, 49, 34 and 50
     - release 3.3
   * - 52
     - d10da17
     - ``make release``: the four levels from an empty build folder, signed off with the release bars
     - +44.3, +36.9, +22.4 and +30.8 (revision B, ``dpd_h3``, ``dpd_491``, ``dpd_m10``)
     - 0
     - +11.7, +16.6, +14.5 and +16.1 (FF)
     - 0
     - 0
     - as runs 25, 49, 34 and 50
     - release 3.3
   * - 53
     - d10da17
     - CI alone, with each level's sign-off runs on 3 cores
     - as run 52
     - 0
     - not judged
     - 0
     - 0
     - as run 52
     - release 3.3
   * - 54
     - 480ba76 and a93565a to c8e287b
     - the reset race bench and the reset path check on release 3.3's and the mended RTL, and two CI runs that stopped on the layout (``dpd_m10``'s spare spread, the grade's placement, ``dpd_h3``'s four-state check)
     - not judged
     - 0
     - not judged
     - 0
     - 0
     - n/a
     - release 3.4
   * - 55
     - c8e287b
     - CI: the four levels from synthesis, the release's layouts
     - as runs 56 and 60
     - 0
     - not judged
     - 0
     - 0
     - as runs 56 and 60
     - release 3.4
   * - 56
     - 0329c93
     - record sign-offs of the four levels, failed on one unlisted crossing
     - +37.2 and +36.4 (revision B and ``dpd_h3``; the other two stopped)
     - 0
     - +9.7 and +13.6 (FF)
     - 0
     - 0
     - 8,387 and 4,696
     - release 3.4
   * - 57
     - 0ec81d5
     - CI on a clean clone, beside run 58
     - as run 55
     - 0
     - not judged
     - 0
     - 0
     - as run 55
     - release 3.4
   * - 58
     - 0ec81d5
     - ``make release``: revision B and ``dpd_h3`` built, stopped at the grade's scan shift skew (94.9 ps)
     - not judged
     - 0
     - not judged
     - 0
     - 0
     - as run 55
     - release 3.4
   * - 59
     - 976e582
     - the grade from its ECO stage with the hclk delay chosen on the routed trees; scan shift skew 62.9 ps at SS
     - +11.9 (ECO session, router's parasitics)
     - 0
     - +12.7 (FF)
     - 0
     - 0
     - as run 55
     - release 3.4
   * - 60
     - ddb8433
     - the release finished in run 58's build folder: the grade and ``dpd_m10`` built, the four sign-offs with the release bars
     - +36.4 (``dpd_h3``; the other three not finished)
     - 0
     - +13.6 (FF, ``dpd_h3``)
     - 0
     - 0
     - 4,696 (``dpd_h3``)
     - release 3.4
   * - 61
     - fc0090f
     - CI of release 3.4's last commit, passed
     - as run 55
     - 0
     - not judged
     - 0
     - 0
     - as run 55
     - release 3.5
   * - 62
     - cca217b
     - the grade from its ECO stage with the clock-driving cells kept at their threshold; scan shift skew 56.4 ps at SS
     - +12.0 (ECO session, router's parasitics)
     - 0
     - +12.7 (FF)
     - 0
     - 0
     - as run 55
     - release 3.5
   * - 63
     - 1215f45
     - record sign-offs of the four levels on the trees of commits fc0090f to 1215f45, SIGNOFF PASS on each, figures in commit 24640b0
     - +37.2, +36.4, +15.5 and +35.4 (revision B, ``dpd_h3``, ``dpd_491``, ``dpd_m10``)
     - 0
     - +9.7, +13.2, +12.6 and +13.7 (FF, both modes)
     - 0
     - 0
     - 8,387, 4,696, 9,190 and 8,753
     - release 3.5
   * - 64
     - 24640b0
     - ``make release`` on a clean clone: the four levels built byte for byte, revision B's release sign-off, then the other three release sign-offs side by side
     - as run 63
     - 0
     - as run 63
     - 0
     - 0
     - as run 63
     - release 3.5
   * - 65
     - 24640b0
     - CI on a clean clone, beside run 64, passed in 3,231 s
     - as run 63
     - 0
     - not judged
     - 0
     - 0
     - as run 63
     - release 3.5
