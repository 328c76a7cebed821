Runs 30 to 35: the 491.52 Msample/s grade
=========================================

Release 3.0 adds ``dpd_491``, revision B's function at clk_core 1966.08 MHz (508.626 ps), as a third level of the repository. Run 30 measured revision B's RTL at the grade's clocks, run 31 routed the revised RTL, run 32 was the first sign-off, run 33 the study of the grid and the outline, run 34 the grade's sign-off with ``--record`` and run 35 the release of all three levels.

Run 30: revision B's RTL at the grade's clocks
----------------------------------------------

The plan's table of failing classes moved revision B's closure record by one period of each clock. Before any RTL change, revision B's RTL was synthesized with the grade's constraints (module renamed ``dpd_491``, the constraints of commit 99671dc with half a clk_core period on ``scan_in``), placed and routed on revision B's outline and grid, and timed at SS with scan flops, clock gates, 5% derates and the specification's uncertainties.

Synthesis gave 49,730 cells (7,243.6 um², 10.8% SLVT), against revision B's 46,527 at 678 ps. After placement, with ideal clocks, the worst setup slack was -0.1 ps on one endpoint (a layer 2 weight into its product register). After routing the worst was -23.3 ps, on two ``scan_in`` inputs into their chain heads' SI pins through two hold delay cells that scan shift had placed there. Every other class met, but the repair stages had made 35.7% of the 59,872 cells SLVT, against the specification's 25%.

::

    Clock pairs        setup  func SS  +2.1   accumulator_sum[387] to layer_out[131], layer 2
    Ports              setup  func SS  -22.7  scan_in[6] to coef_rdata[222]/SI
    SRAM pins          setup  func SS  +8.6   core reset synchronizer to capture macro 4's address
    Clock gate enables setup  func SS  +11.5  core reset synchronizer to capture macro 1's gate
    Risk coefficient_read_word  setup  +23.8

The worst classes, with revision B's figures and the plan's estimates:

.. list-table::
   :header-rows: 1

   * - Class
     - Revision B
     - Plan's estimate
     - Run 30
   * - accumulator to layer result (clk_core)
     - +46.9
     - -123
     - +2.1
   * - core reset synchronizer to the capture macros
     - +68.7
     - -101
     - +8.6
   * - clock gate enables
     - +69.6
     - -100
     - +11.5
   * - coefficient read word
     - +72.5
     - -97
     - +23.8
   * - hclk to clk_core, one period
     - +55.8
     - -114
     - +56.6
   * - feature stage within clk_div4
     - +604.6
     - -74
     - +444.5
   * - clk_div4 into clk_core
     - +138.5
     - -31
     - +34.4
   * - clk_core into clk_div2 (the clamp)
     - +242.6
     - +73
     - +68.8

Synthesis at the grade's period and the repair stages recovered what the plan's shift assumed lost, but only by spending SLVT cells. Of the endpoints within 50 ps of failing at SS, 728 were accumulators, 486 carry-save product registers and 417 layer results. The run decided two RTL changes for the layers, the accumulator select decode a cycle ahead and the resolved sum registered before the scale shift, and a functional budget for ``scan_in`` of a quarter period. The feature stage, the hclk bound, the read word and the clk_div4 returns needed no change.

Run 31: the revised RTL routed
------------------------------

With ``PIPELINE`` = 1 (commit 99671dc) synthesis gave 52,446 cells (7,582.9 um², 15.2% SLVT). The floorplan's sum rose to 74.2% of revision B's core, above the 72% that revision B's floorplan script holds, so this run used a copy of that script at 75%. Routed, setup met at SS with +7.2 ps, but 45.0% of the cells were SLVT. Most of them sat on paths with plenty of slack: 16,534 of the 28,387 SLVT cells had more than 100 ps.

The grade's ECO stage (``flow/eco_491.tcl``, commit 6a4f85d) therefore runs revision B's hold ECO and then returns SLVT cells outside the clock tree to LVT in steps of falling slack, taking a swap back where a path falls under 25 ps at SS.

::

    Threshold recovery: 28387 of 63060 cells SLVT (45.0%), setup at SS 7.2 ps
    Threshold recovery: step  80 ps, 10739 cells to LVT,   14 taken back, setup at SS 6.9 ps
    Threshold recovery: step  35 ps,  1220 cells to LVT,  324 taken back, setup at SS 6.9 ps
    Threshold recovery: 3072 of 63060 cells SLVT (4.9%), setup at SS 6.9 ps, hold at FF 14.8 ps

Run 32: first sign-off
----------------------

``signoff run signoff/dpd_491.toml`` on run 31's layout with the recovery (commit 6a4f85d, revision B's outline at 75% and revision B's grid) passed 27 checks: the bench with latency 10 and 492.13 Msample/s, coverage, mutants, equivalence, crossings, slack at every corner (+10.8 ps setup, +14.8 ps hold), electrical, routing, DRC and LVS. The power at TT was 141.9 mW, under the 150 mW goal. Static IR drop failed as the plan expected:

::

    FAIL  ir           1 of 2 items passed, 598 s
            fail drop/VDD: 3.0137 % (at most 3), 21.1 mV at clkbuf_leaf_1__012077_ (123.174, 56.43)

The power report put the layers' bias constants, resolved sums and results, which load in one phase of four, at 3.4 mW. Commit ded4d9a clocks each of these groups through a gate of its own.

Run 33: grid and outline
------------------------

The study ran on the revised netlist's predecessor (revision B's RTL at the grade's clocks, run 30's netlist) for the grid, and on the final revised netlist (commit 40c894d) for the outline's timing and routing. Each candidate ran through the whole flow to the routed layout on 4 threads, and power and IR drop came from the sign-off's power and ir checks at each corner, with feed points written from each candidate's own grid.

With revision B's grid on revision B's outline the drop at SS was 3.32% on VDD and 3.00% on VSS. Split by layer from the sign-off's current file, about 58% of it was the current spreading from each bump through the M8 and M9 mesh, and the M2 to M5 via stacks under the cells only about 3%. Denser M5 straps over the logic and the coefficient band (2.7 um pitch) took VDD to 3.01% only and cost 8% of M5's routing capacity and 3% of M3's. M8 and M9 at twice revision B's density (5.4 um pitch, 1.1 um gaps) took the drop under 2.1% at every corner and cost no signal track, since neither layer carries signals. The grade's grid (``flow/pdn_491.tcl``) is revision B's with that mesh.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Die, area
     - Sum over core, die aspect
     - Setup after placement / at global route / routed, SS (ps)
     - Global route above 100%
     - IR drop VDD / VSS at TT; SS; FF
   * - A: revision B's outline
     - 254.826 x 159.840 um, 40,731 um²
     - 74.5%, 1.59
     - +15.7 / +20.0 / +11.4
     - 7.6% of the die
     - 1.77% / 1.97%; 1.88% / 2.05%; 1.89% / 2.09%
   * - B: between
     - 259.362 x 168.480 um, 43,697 um²
     - 69.2%, 1.54
     - +13.5 / +25.3 / +20.9
     - 5.0% of the die
     - 1.53% / 1.42%; 1.66% / 1.49%; 1.60% / 1.52%
   * - C: release 1.0's outline
     - 263.844 x 177.120 um, 46,732 um²
     - 64.7%, 1.49
     - +9.1 / +21.9 / routed on the earlier netlist only
     - 4.8% of the die
     - 1.46% / 1.34%; 1.78% / 1.43%; 1.46% / 1.41%

The IR figures are those of the study netlist, whose power at TT (141.5 to 142.8 mW) is within 1 mW of the final netlist's. No candidate overflowed at global route, and the windows above 100% lie in the macro bands (pin channels, the gap between the capture rows, macro edges), none in the logic rows. C's floorplan sum is under the specification's starting utilization of 66%, which the floorplan targets hold, so C is out. On the study netlist A missed setup at SS in four of five runs, by up to 33 ps after placement. On the final netlist it met, with the least margin of the two, 76.1% of its core placed against the targets' 77%, and the most full windows.

B was taken: 259.362 x 168.480 um, 7.3% more die than revision B and 6.5% less than release 1.0, with margin in timing, IR drop and routing. Its placed layout and congestion map are the grade's pictures in ``doc/dpd_491/``, and A's and C's, from the final netlist, are in ``doc/dpd_491/candidates/``. ``signoff/dpd_491.toml`` holds B's die as the goal die_area_um2 at most 43,698 um².

Run 34: sign-off of the grade
-----------------------------

On the chosen outline the first full sign-off with ``--record`` failed one check, its planted faults. Two fault patches no longer applied to the capture RTL, whose hold and address now come per corner (``rtl_capture_read_first``, and in CI ``rtl_capture_read_every_macro``), and one fault was not seen:

::

    FAIL  faults       21 of 23 items passed, 155 s
            error rtl_capture_read_first: patch exited with 1: 4 out of 4 hunks ignored
            fail rtl_command_start_on_ack: no item of bench:run/test=core_reset went from pass to fail

Both patches were rewritten against the changed lines and still fail revision B and the grade. The third fault starts a command again while its acknowledge is high. No run of the grade's testbench sees it, because the repeated command is an identical line write or activation, and revision B's core_reset run sees it only through its own timing. The grade's fault list keeps the unit testbench's entry for it, which catches it at every level. The sign-off again (commit 43719a7) gave SIGNOFF PASS with 30 checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 32 (revision B's outline and grid)
     - Run 34
   * - setup at SS / TT / FF (ps)
     - +10.8 / - / -
     - +22.4 / +71.3 / +90.6
   * - hold at SS / TT / FF (ps)
     - - / - / +14.8
     - +31.8 / +22.6 / +14.5
   * - static IR drop, worst rail at TT
     - 3.01% (fail)
     - 1.65%
   * - power at TT
     - 141.9 mW
     - 139.0 mW
   * - SLVT cells
     - 4.9%
     - 4.1%
   * - die
     - 40,731 um²
     - 43,697 um²
   * - mutants caught, all and control
     - 90.0%, 85.0%
     - 93.3%, 85.0%

Run 35: release of the three levels
-----------------------------------

``make release`` on commit 9b2e0cd, from an empty build folder in a clean clone, took 48 minutes while CI shared the machine. It gave SIGNOFF PASS for ``dpd``, ``dpd_h3`` and ``dpd_491``, 30 checks each, with the lock check not applicable beside the clone.

::

    Release: revision B's routed database 81533e56861ba7cdd060b326566019ff equals release 2.0's
    Release: dpd_h3's routed database d72ef6e222f688c262e0d621c273feca equals release 2.1's
    SIGNOFF PASS dpd: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS dpd_h3: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS dpd_491: 30 passed; not applicable: lock, frozen, antenna, levels

The grade's routed database equalled run 34's (MD5 26d3a7d9d06a6f516506587f82360e12). Revision B and the derivative repeated their figures of releases 2.0 and 2.1 (104.4 and 85.7 mW, +44.3 and +36.9 ps at SS). Their mutants are drawn from the changed RTL lines, so the survivors differ from those releases' (release notes 3.0). One of the derivative's, layer 3's rounding bit of output 1 inverted, was not traced and stays open.

Not run: chip-level timing with any of the three blocks' models.
