Runs 10 and 11: sign-off with the boundary fix and the hold ECO, and release 1.0
================================================================================

Run 10 is the first whole sign-off of the layout that carries the boundary-slot fix of review row 20 and the hold ECO stage of run 9. It was built with ``make synth layout views check-liberty closure clock-table`` from an empty build folder in a fresh clone of commit 306da08, and the sign-off ran on it with ``--record``. Run 11 is ``make release`` on commit dfd55c8, which adds only the recorded figures and the CI target to run 10's inputs.

Result
------

Run 10 gave SIGNOFF PASS with 30 checks passed, among them the rebuilt views (6 of 6, the manifest included) and the 22 planted faults. Frozen, antenna and levels were not applicable, and the record was written rather than compared::

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       22 of 22 items passed, 362 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpd: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 10
   * - setup, SS, functional
     - +14.3 ps
     - +30.8 ps
   * - setup, TT and FF, functional
     - +139.7 and +183.9 ps
     - +124.0 and +153.8 ps
   * - hold, SS, TT and FF, functional
     - +21.7, +11.6 and +6.7 ps
     - +28.6, +22.8 and +13.9 ps
   * - hold, FF, scan shift
     - +6.0 ps
     - +13.9 ps
   * - worst slew, SS (limit 320 ps)
     - 283.9 ps
     - 274.7 ps
   * - worst capacitance (limit 23.04 fF)
     - 15.45 fF
     - 14.86 fF
   * - clock skew, sign-off
     - 34.3 ps
     - 30.9 ps
   * - cells after synthesis
     - 48,717
     - 47,363
   * - cell area
     - 8,339 um²
     - 8,312 um²
   * - power, TT, workload
     - 134.0 mW
     - 134.8 mW
   * - static IR drop, TT, VDD and VSS
     - 2.31% and 2.12%
     - 2.31% and 2.12%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - router violations, DRC violations
     - 0 and 0
     - 0 and 0

Synthesis of the changed RTL gave 1,354 fewer cells, although the change removes only the reset of a 16-bit register. The new netlist also met setup 16.5 ps better, on a different worst path (``u_layer1.g_multiplier[2].operand[11]`` to ``u_layer1.product_sum[59]``). The difference comes from synthesis, since floorplan, placement and the tree scripts are unchanged, and it was not studied further.

Where each class stands
-----------------------

The closure record (``runs/closure-record.txt``, ``make closure``) and the clock table (``runs/clock-table.txt``, ``make clock-table``) were written from this layout. The router's timer reads a few ps differently from the sign-off command, so the record's own figures differ slightly from the ones above.

- Setup at SS is set by the layer-1 product sums (+30.8 ps). The weight path from the coefficient macros has +39.9 ps at the pin-side register and +162 ps on to the weight registers, and the transfers into clk_div2 and clk_div4 have +162.2 and +179.4 ps.
- Hold at FF is set by the second stage of the core reset synchronizer (+13.9 ps). The ECO stage leaves synchronizer stages alone, because a delay cell between the two stages would break the synchronizer. The next fix would be a later clock on the second stage, by a buffer on its leaf net.
- The only figure within 10 ps of its limit in the closure record is the forwarded clock's hold in scan shift at FF (+7.7 ps, ``scan_clk`` to ``clk_div4_out``). The sign-off command reads +24.7 ps for the same check, and the difference was not traced. It is a clock net, so the ECO stage leaves it, and a scan tester samples ``clk_div4_out`` only as a data output.
- The clk_core skew between launch and capture registers reaches 56.0 ps with derates at SS in the clock table (limit 60 ps), between the coefficient macro of layer 3 bank B and the read-data register. Review row 25 gives the reason and why it is left.
- Slew and capacitance keep 45 ps and 8 fF of margin, both on hold buffers.

Routing
-------

The global router's tightest area is at (187.0, 13.7) to (189.2, 16.0) um, at the pin edge of the east corner's first capture macro, with 120% of what detailed routing can fill, and 5.8% of the die lies above 100%. Detailed routing still ends with 0 violations. The congestion picture (``doc/congestion.png``) shows the other hot spots: the 2 um gap between the two rows of capture macros, where M2 and M4 carry feed-throughs, and the mouths of the three coefficient channels, where M3 and M5 reach 97 to 100%. Widening the capture-row gap to about 5 um, or blocking M2 to M4 there, and capping the cell density for about 10 um below each channel mouth would relieve them. Neither was tried, because the routing is clean.

DRC
---

The deck ran on 98 of the die's 486 windows and found 67,707 markers, all in 15 rules that stock ASAP7 blocks also break, which the sign-off command does not judge. ``runs/drc-summary.txt`` (``flow/drc_summary.py``) lists them by rule and gives each window's box. A third are V7.M8.AUX.2, which only the power grid can break, since signals stop at M7. Run 8 had 67,269 markers in 16 rules; the count moved because the layout under the windows changed.

Release run
-----------

Run 11 ran ``make release`` on commit dfd55c8 in a fresh clone with an empty build folder, in 42 minutes. It rebuilt the views equal to the committed ones, compared every figure with the record written by run 10, and gave the release verdict::

    PASS  faults       22 of 22 items passed, 380 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_throughput_msps=368.73 bench_latency_samples=8 synth_cells=47363 die_area_um2=46732 core_area_um2=31392 cell_area_um2=8312 wire_length_um=5.7807e+05 power_mw=134.77 period_ns=0.67817 setup_slack_ns=0.030829 hold_slack_ns=0.013888 timed_endpoints=41309 exceptions=12 excepted_endpoints=4241 max_delays_ns=5.8908 latency_spread_samples=0
    SIGNOFF PASS dpd: 31 passed; not applicable: frozen, antenna, levels

The figures equal run 10's. CI (``.ci/run``) passed on the same commit in a clean clone with an empty HOME in 25 minutes.

After the release, the Liberty check's planted fault (one arc of the SS model moved by 10 ps) was added to the fault list, which had lost it when the file was assembled. Run 12, ``signoff run --only faults`` on the release layout, caught all 23 faults in 582 seconds.
