Runs 13 and 14: outline candidates for release 1.1
==================================================

Run 13 is the set of placement candidates A to G below, and run 14 the three candidates that were routed to the end with the spare cells. Both ran on the uncommitted flow that became commit 98615da, with only the utilization and the coefficient channel width changed between candidates.

Release 1.0 signed off at 263.844 x 177.120 um with the core at 63.2% by the floorplan's own sum (cells, the scan flops' growth and macros over the core). The specification starts at 66%. The floorplan script set the width by the coefficient band and the height by the area at a 1.5:1 aspect, and then rounded the height up to whole 16-row steps, so the core came out 4.5% larger than 66% asks.

Cause
-----

The coefficient band (six 33.25 um macros and three 20 um pin channels, 259.5 um) is wider than a 1.5:1 core of 42,900 um² (253.7 um). Taking that width, the area at 66% asks for a height of 165.4 um, which rounded up to 172.8 um. Rounded down instead, to 164.16 um, the core holds 66.5%.

The 1.0 congestion map (``make pictures`` on the 1.0 layout, global route of ``4_2_scan_hold``) showed where a lower core would hurt. These counts are 2.3 um windows at 100% or more of the free tracks, and in brackets at 90% or more:

====  ==========  ==========  ==========  ==========  ==========  ==========
Run   M2          M3          M4          M5          M6          M7
====  ==========  ==========  ==========  ==========  ==========  ==========
1.0   14 (44)     4 (31)      86 (230)    0 (26)      0 (6)       3 (4)
====  ==========  ==========  ==========  ==========  ==========  ==========

The fullest windows lie along the south edge of the coefficient band, at the three channel mouths, in the 2 um gap between the capture rows and at the pin edge of the east corner's first capture macro (120% of what detailed routing can fill, by the global router). Every signal pin of every macro faces a blocked pin channel, so the 5 um keep-out on the macros' north and south edges held no pin escape and only took rows.

Candidates
----------

Each candidate ran from the 1.0 netlist through placement, clock trees, scan-shift hold repair and the congestion map, on 4 threads, without spare cells. Slack is the flow's own timing at SS with estimated wires.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Outline
     - Sum over core
     - Die aspect
     - Setup after placement / after the tree (ps)
     - Hold after the tree (ps)
     - Windows at 100%, M2 / M4 (at 90%)
     - Overflow
   * - A: height rounded down, 5 um keep-outs
     - 259.524 x 164.160 um
     - 66.5%
     - 1.57
     - +20.7 / +21.9
     - +5.4
     - 27 / 140 (63 / 228)
     - 0
   * - B: A with 2 um keep-outs north and south, and soft blockages 8 um deep under the coefficient channel mouths
     - 259.524 x 164.160 um
     - 66.5%
     - 1.57
     - +29.0 / +21.7
     - +5.5
     - 20 / 96 (55 / 228)
     - 0
   * - C: B at 68%
     - 259.524 x 159.840 um
     - 68.3%
     - 1.61
     - +16.8 / +22.0
     - +5.1
     - 27 / 115 (51 / 231)
     - 0
   * - E: B at 70%
     - 259.524 x 155.520 um
     - 70.2%
     - 1.65
     - +18.5 / +22.6
     - +5.1
     - 27 / 94 (39 / 222)
     - 0
   * - F: B at the least height, a 14 um row band between the keep-outs
     - 259.524 x 151.200 um
     - 72.2%
     - 1.70
     - +29.7 / +21.8
     - +5.2
     - 20 / 77 (36 / 194)
     - 0
   * - G: B at 70% with 17 um coefficient channels
     - 250.506 x 159.840 um
     - 70.7%
     - 1.55
     - +14.1 / +23.2
     - +5.7
     - 14 / 72 (33 / 219)
     - 0

B against A isolates the keep-outs and the mouth blockages: at the same outline, full M4 windows fell from 140 to 96 and full M2 windows from 27 to 20. Every lower core kept global routing free of overflow and the tree-stage slack near +22 ps, and the full windows did not grow with density, because the wires got shorter. C was routed to the end on 4 threads to see detailed routing at that density: setup at global route +24.2 ps, 0 router violations, and +30.3 ps of setup at SS and +14.5 ps of hold at FF after the hold ECO.

Limit
-----

Neither timing nor routing set the limit. At the coefficient band's width the height cannot go below 151.2 um (candidate F), because the coefficient row (46.8 um), two capture rows with their gap (86.0 um), two 2 um keep-outs and the narrowest tapped row (14 um) must stack. Before that, the outline leaves the 1.4 to 1.6 aspect at 68% (C, 1.61), so at this width 66.5% is the densest outline that keeps the aspect. Narrowing the coefficient channels lets the height come down with the width. Candidate G, with 17 um channels, reached 70.7% at 1.55:1, and its channel mouths ran fewer full windows than the 20 um channels of A.

Routed candidates
-----------------

Run 14 took five outlines through the whole flow with the 43 spare groups in the floorplan's sum, on the committed flow's thread counts: D, C's outline with the spare cells; B2, B with the spare cells at 66%; G; H, G's 17 um channels at 72%, whose height rounds down one more 16-row step; and I, 14 um channels at 75%. Setup and hold are first the flow's own figures after the hold ECO (setup at SS, hold at FF in the functional and scan-shift modes, the latter set by ``clk_div4_out`` timed from its reference register). For B2, G, H and I the sign-off command then ran its placement, electrical, slack, routing, power, ir, clocks and constrained checks (``--only``), and ``make clock-table`` gave the skew. The IR drop at SS and FF is from ``make ir-corners``.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Core, die
     - Sum over core, die aspect
     - Setup SS, flow / sign-off (ps)
     - Hold FF, flow functional / scan shift; sign-off (ps)
     - clk_core skew SS, clock table (ps)
     - IR drop VDD / VSS at TT; SS; FF
     - Router violations
   * - D
     - 259.524 x 159.840 um, 263.844 x 164.160 um
     - 68.4%, 1.61
     - +32.2 / not run
     - +13.8 / +9.8; not run
     - 49.3
     - not run
     - 0
   * - B2
     - 259.524 x 164.160 um, 263.844 x 168.480 um (44,452 um²)
     - 66.6%, 1.57
     - +34.7 / +39.9
     - +13.8 / +13.8; +12.3
     - 43.3
     - 2.43% / 2.32%; not run; not run
     - 0
   * - G
     - 250.506 x 159.840 um, 254.826 x 164.160 um (41,832 um²)
     - 70.9%, 1.55
     - +24.8 / +30.1
     - +13.4 / +9.5; +13.3
     - 50.0
     - 2.40% / 1.95%; 2.89% / 2.31%; 2.40% / 2.03%
     - 0
   * - H
     - 250.506 x 155.520 um, 254.826 x 159.840 um (40,731 um²)
     - 72.9%, 1.59
     - +26.8 / +33.7
     - +14.8 / +4.8; +13.9
     - 36.9
     - 2.52% / 2.24%; 2.81% / 2.42%; 2.58% / 2.35%
     - 0
   * - I
     - 241.542 x 155.520 um, 245.862 x 159.840 um (39,299 um²)
     - 75.6%, 1.54
     - +23.1 / +31.5
     - +14.7 / +10.5; +14.5
     - 44.9
     - 2.98% / 3.08%; 3.62% / 3.72%; not run
     - 0

D was set aside for its aspect. An earlier try of D's outline gave every spare input a tie cell of its own, because repair split the shared tie net (778 tie cells were added). The floorplan now holds each group's tie cell and net from repair, and ``make spare-list`` fails when an input is not on its group's tie net.

G's sign-off run (``make signoff`` with ``--record`` from an empty build folder in a clean clone of commit 48e8317) gave SIGNOFF PASS with 30 checks passed. H and I were run after it, and G's figures were not committed. H's whole sign-off is run 15.

Decision
--------

H was taken. It is the densest outline that met every target, at 72.9% by the floorplan's sum and 40,731 um² of die, 12.8% less than release 1.0's 46,732 um². Against release 1.0, sign-off setup at SS is +33.7 ps (1.0: +30.8), FF hold +13.9 ps (1.0: +13.9), and the clock table's clk_core skew at SS 36.9 ps (1.0: 56.0), set by the coefficient macros' early clock as before. Its IR drop at SS, 2.81% on VDD, equals 1.0's 2.82%.

One figure is thinner than in G: the forwarded clock. The clock-tree stage adds delay cells on ``clk_div4_out`` until its early edge lies 10 ps after the late mean arrival of the clk_core and clk_div4 registers, by wires estimated from placement. In H one cell met that aim by 3 ps, and on the routed layout the early edge lies only 8.2 ps (SS) and 9.0 ps (FF) after the late mean, so the port's scan-shift hold at FF, counted from the mean, is +7.4 ps by the closure record, against +13.9 ps in G with two cells. The same offset leaves the neighbours more hold margin on ``tx_out_*`` (about 19 ps at FF against 13 ps in G).

Where the limit lay
~~~~~~~~~~~~~~~~~~~

At 17 um channels the next 16-row step (151.2 um, the least height) would leave the 1.4 to 1.6 aspect (1.64). A denser outline needs a narrower core, and candidate I narrowed it by taking the coefficient channels to 14 um. Candidate I routed clean with every timing target met, but the static IR drop reached 3.62% on VDD and 3.72% on VSS at SS, and 3.08% on VSS at TT, against 3%, at coefficient macros in the north corners (FF was not run once SS had failed). The feed points are bumps on a 50 um checkerboard (``make power-sources``), and at 245.9 um of die width only 8 bumps of each rail fall on the block, against 10 in H. The limit is therefore the IR drop at SS, set by the bump grid that the analysis assumes over the block. The IR figures count the coefficient macros' power twice (the macros' Liberty power and the specification's macro power; see the *Campobasso-DPD design review*, row 31), so the drop is pessimistic, by an amount that was not analysed, and a chip whose bumps fall differently would move the limit.
