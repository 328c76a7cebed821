Runs 36 to 40: the ten-macro derivative
=======================================

Release 3.1 (commit d6e12bc) adds ``dpd_m10``, revision B with each capture record in two 256x256 macros, as a fourth level. Run 36 was the first layout, its setup recovery and its first whole sign-off, run 37 the capture channel trials, run 38 the rebuilt layout after the constraint and RTL fixes with its sign-off, run 39 the timed CI run and run 40 the release of all four levels.

Run 36: first layout and first sign-off
---------------------------------------

Synthesis gave 48,936 cells (9,301 flops, 10 macros), against about 48,000 expected and revision B's 46,527. The floorplan holds revision B's core of 36 steps of 16 rows, which the area asks for at the starting utilization as well (73.4% of the core in the floorplan's sum), and the pin script places all 232 pins on release 2.0's abstract. Placement met at +12.6 ps. Global route had no overflow, but 13.1% of the die stood above 100% against revision B's 6.9%, most of it in the band between the capture pairs and the coefficient row.

The router's final report gave +29.1 ps on clk_core at SS, but the closure record found one path under its bound::

    Clock pairs  setup  func SS  -12.5  hclk -> clk_core: u_control.command_fields[4] to u_command.command_ack

The path is the command crossing, bounded by set_max_delay at one clk_core period. Hold repair had put two delay cells on its start pin and two on its end pin for the hold of other paths through them (145 ps at SS), and its logic is RVT with an INVx1 on 6.8 fF. ``flow/eco_m10.tcl`` runs revision B's hold ECO and then swaps every cell of a path under 15 ps one threshold faster, which keeps footprints and routing, and takes a swap back where hold at FF would fall under 12 ps. Nine swaps took the path to +29.4 ps.

The first whole sign-off of that layout failed two checks. The sdc check found the four 256x256 macros derated by 5%, since the constraints named the two older macros only; a typical-only view needs 10%. The rtl check could not read the RTL, because its reader took the unpacked arrays of staging registers for a memory. Both were fixed at their cause: the constraints now derate every macro of the kit by pattern, and the lanes are packed arrays. Revision B's, ``dpd_h3``'s and ``dpd_491``'s synthesized netlists, routed databases and views stayed byte for byte their releases', checked by MD5 and against ``views/2.0``, ``views/2.1`` and ``views/3.0``.

Run 37: capture channel width
-----------------------------

The 17 um channel was judged against 14 and 21 um at global route, with ``flow/channel_congestion.py`` counting the 2.3 um windows at or above 100% of their free tracks inside each channel and in a 10 um mouth above it. The placed layouts and congestion maps are in ``doc/dpd_m10/candidates/``.

.. list-table::
   :header-rows: 1

   * - Channel
     - Overflow
     - Full windows in channels and mouths
     - Full windows, M2 / M4, whole die
     - Wire (um)
     - Routed setup at SS (router)
   * - 14 um
     - 0
     - 0
     - 0 / 70
     - 728,978
     - +0.5 ps
   * - 17 um
     - 0
     - 0
     - 30 / 82
     - 732,231
     - +29.1 ps
   * - 21 um
     - 0
     - 0
     - 0 / 80
     - 736,702
     - not routed

No width fills its channel, so the channel does not limit the layout. The 14 um layout was routed and came out with less setup, and the block keeps 17 um. The full windows of the whole die lie in the band between the capture pairs and the coefficient row and along the south edge, at every width.

Run 38: rebuilt layout and sign-off
-----------------------------------

With the macro derate at 10% and the packed lanes, the netlist has 49,017 cells. Its layout missed by -24.8 ps at SS after the hold ECO, on the same command path and on ``scan_in[2]`` into a staging lane, whose port wire of 10.9 fF was driven by a delay cell that repair had used as a buffer. The setup recovery now speeds up delay cells too, and two swaps took the worst to +25.0 ps with hold at FF unchanged at +18.0 ps.

``signoff run signoff/dpd_m10.toml --record`` on commit 45ad149 gave SIGNOFF PASS with 30 checks passed, frozen, antenna, levels and record not applicable, and wrote 16 figures to ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed
    PASS  sdc          22 of 22 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       29 of 29 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS dpd_m10: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 36, first layout
     - Run 38
     - Revision B, run 25
   * - setup at SS, closure record
     - -12.5 ps (+29.4 after the recovery)
     - +26.4 ps
     - +39.1 ps
   * - setup at SS, sign-off
     - +10.4 ps (before the recovery)
     - +21.5 ps
     - +44.3 ps
   * - hold at FF, sign-off
     - +13.0 ps
     - +15.4 ps
     - +11.7 ps
   * - hold of the 1,024 capture data inputs at FF
     - +20.2 ps
     - +18.4 ps
     - 
   * - power at TT, workload run
     - 102.5 mW
     - 102.2 mW
     - 104.4 mW
   * - SLVT
     - 10.9%
     - 9.7%
     - 13.8%
   * - sign-off verdict
     - FAIL (rtl, sdc)
     - PASS
     - PASS

``make ir-corners LEVEL=dpd_m10`` gave 95.3 mW at SS and 114.7 mW at FF, with static drops of 2.20% and 1.94% (VDD and VSS) at SS and 2.18% and 1.88% at FF, against 2.08% and 1.78% at TT in the sign-off. ``make closure``, ``make clock-table``, ``make check-liberty``, ``make check-abstract``, ``make check-floorplan`` (273 passed), ``make verify``, ``make gating-check-netlist`` and its faults, ``make sim-scan`` and both equivalence proofs ran on the same build folder and passed, and ``flow/power_classes.py`` gave ``runs/power-3.1-dpd_m10.txt``. The floorplan places 45 spare groups, revision B's 43 for 7,052 um² of synthesized logic scaled to the derivative's 7,335 um², the two more in the capture region (``doc/dpd_m10/spares.rst``).

Run 39: CI alone
----------------

``.ci/run`` on a clean clone of commit d6e12bc, with an empty HOME and nothing else running on the machine, passed in 1,061 s (17.7 minutes). The model's tests, the generated files, the three proofs and the unit benches took about 2 minutes, and the four levels then ran side by side on 3 threads each::

    ci: dpd_h3 ended with status 0 after 9 minutes
    ci: dpd ended with status 0 after 12 minutes
    ci: dpd_m10 ended with status 0 after 15 minutes
    ci: dpd_491 ended with status 0 after 16 minutes
    ci: four levels in 16 minutes
    exit 0 after 1061 s

At 3 threads every level's routed database came out byte for byte as at the release's thread counts: revision B's, ``dpd_h3``'s and ``dpd_491``'s as releases 2.0, 2.1 and 3.0, and ``dpd_m10``'s as run 38's (MD5 103bee3262e87991fb6c4555039995fa). Releases 3.0 and 2.1 had run CI level after level in 35.4 and 31.5 minutes, each time beside a release run.

Run 40: release of the four levels
----------------------------------

``make release`` on a clean clone of commit d6e12bc, from an empty build folder, ran for 3,444 s (57 minutes): synthesis, layout, views, the Liberty check, the closure record and the clock table of the four levels in about 20 minutes, then the four sign-off runs with their release bars::

    Release: revision B's routed database 81533e56861ba7cdd060b326566019ff equals release 2.0's
    Release: dpd_h3's routed database d72ef6e222f688c262e0d621c273feca equals release 2.1's
    Release: dpd_491's routed database 26d3a7d9d06a6f516506587f82360e12 equals release 3.0's
    SIGNOFF PASS dpd: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS dpd_h3: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS dpd_491: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS dpd_m10: 30 passed; not applicable: lock, frozen, antenna, levels

The derivative's routed database is run 38's (103bee3262e87991fb6c4555039995fa), and every level repeated its figures (setup at SS +44.3, +36.9, +22.4 and +21.5 ps). The lock check has no lock beside a clone, and ``signoff lock`` in the main checkout gave LOCK PASS.

Not run
-------

Chip-level timing with the derivative's views, a memory test of the 256x256 macros, and the capture map test in Verilator.
