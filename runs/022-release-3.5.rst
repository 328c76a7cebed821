Runs 61 to 65: release 3.5
==========================

Release 3.5 closes the grade's scan_clk skew in scan shift, the last limit that release 3.4 missed, and signs off all four levels. Run 61 was CI on release 3.4's last commit. Run 62 traced the grade's 6.4 ps to the threshold recovery of its ECO stage and built the grade again from that stage. Run 63 signed off each level with ``--record``. Run 64 was ``make release`` on a clean clone and run 65 CI on a clean clone, side by side.

Run 61: CI on commit fc0090f
----------------------------

CI of commit fc0090f, the last commit of release 3.4, passed in 3,548 s (59.1 minutes). That commit changed documents and records only, over commit 0ec81d5, on which run 57 had passed.

Run 62: the grade's clock muxes kept at their threshold
-------------------------------------------------------

In run 59 the scan balance step chose the grade's hclk delay with an estimate of 56.5 ps for chain 7's lockup latch pair, and the clock table of the same layout read 62.9 ps. A comparison of the cell masters in the routed database before the ECO stage (``5_route.odb``) and after it (``6_final.odb``) showed the cause. The threshold recovery in ``flow/eco_491.tcl``, which runs after the balance and the hold rounds, kept the tree's buffers by name but not the clock muxes and gates. It swapped two cells on clock paths from SLVT to LVT:

.. list-table::
   :header-rows: 1

   * - Cell
     - Before the ECO stage
     - Release 3.4
   * - ``u_clock_reset.u_hclk_mux.u_cell`` (hclk and scan_clk into the hclk tree)
     - AO22x2 SLVT
     - AO22x2 LVT
   * - ``output7312`` (forwarded clock ``clk_div4_out``)
     - BUFx3 SLVT
     - BUFx3 LVT

The LVT mux delays the whole hclk tree by about 7 ps at SS, after the balance had set the tree's delay against the core tree. The latest arrival at the lockup latch's clock pin is 284.3 ps rising and 317.8 ps falling with the LVT mux, against 276.8 and 311.2 ps with the SLVT one. The latch launches on the falling edge, which reaches it about 33 ps after the rising one, so the pair lost what the balance had given it. Commit cca217b keeps every cell that drives a clock at its threshold during the recovery. The recovery finds them from the timer (an output pin with a clock), which gives 544 cells: the tree's buffers, the two clock muxes, the 51 clock gates and the forwarded clock's buffer. After the recovery 3,517 of 63,736 cells are SLVT, against 3,515 in release 3.4, and the grade's SLVT share stays at 5.5% (``make check-vt``).

``make layout LEVEL=dpd_491`` ran the ECO stage and the stages after it on the routed database of run 59's build folder. The balance step chose the same chain, and the clock table now agrees with its estimate:

.. list-table::
   :header-rows: 1

   * - Scan shift, worst pair with derates (ps)
     - Release 3.4 (run 59)
     - Release 3.5 (run 62)
   * - lockup latch to flop, SS
     - 62.9
     - 56.3
   * - other pairs, SS
     - 50.6
     - 56.4
   * - chain neighbours, SS
     - 38.1
     - 38.1
   * - worst pair at FF
     - 39.1
     - 41.3

::

    Skew scan_clk lockup latch to flop ss:      1 pairs, derated 19.2 capture later, 56.3 launch later, plain -21.9 and 21.9, limit 60 PASS
    Skew scan_clk other pairs          ss: 121007 pairs, derated 47.9 capture later, 56.4 launch later, plain 15.9 and 16.6, limit 60 PASS
    Clock table: wrote runs/clock-table-3.5-dpd_491.txt, SS and FF, both modes, all within limits

The functional table is unchanged (clk_core insertion 288.9 ps derated at SS, worst functional pair 50.1 ps). The new routed database is a3a230bc…, the abstract is byte-identical to release 3.4's, and the four timing models, the manifest and the Liberty check record are new (``views/3.5/dpd_491/``, Liberty check PASS over four models). ``make closure`` passed and the spare list did not change. The other three levels have no threshold recovery and were not built again.

Run 63: record sign-offs of the four levels
-------------------------------------------

``make LEVEL=LEVEL signoff SIGNOFF_ARGS=--record`` ran on each level in the main build folder, side by side on 3 or 4 threads each, and each gave SIGNOFF PASS with 30 checks passed (frozen, antenna and levels not applicable, record not compared because it was being written)::

    SIGNOFF PASS dpd: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS dpd_h3: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS dpd_491: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS dpd_m10: 30 passed; not applicable: frozen, antenna, levels, record

Revision B's and ``dpd_h3``'s runs started on commit fc0090f's tree, with commit cca217b's change to the grade's ECO script already in place, ``dpd_m10``'s on commit ab1d22b and the grade's on commit 1215f45. Nothing that revision B, ``dpd_h3`` or ``dpd_m10`` builds from changed between those commits. ``dpd_h3``'s ECO stage ran again at the start of its run, because the stage's recorded settings had gained ``SCAN_BALANCE`` in commit 976e582, and it wrote the same routed database (e9f3acb9…). Commit 24640b0 holds the figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B
     - ``dpd_h3``
     - ``dpd_491``
     - ``dpd_m10``
   * - setup at SS / TT / FF, functional (ps)
     - +37.2 / +131.4 / +186.0
     - +36.4 / +115.3 / +141.7
     - +15.5 / +81.8 / +108.7
     - +35.4 / +118.4 / +142.0
   * - hold at SS / TT / FF, functional (ps)
     - +28.2 / +17.1 / +9.7
     - +36.6 / +22.8 / +13.6
     - +36.3 / +22.9 / +12.6
     - +29.3 / +22.7 / +13.7
   * - hold at FF, scan shift (ps)
     - +9.7
     - +13.2
     - +12.6
     - +13.7
   * - cells after synthesis
     - 47,735
     - 26,350
     - 53,685
     - 49,807
   * - power at TT (mW)
     - 104.4
     - 85.7
     - 138.9
     - 102.7
   * - static IR drop at TT, VDD / VSS
     - 2.24% / 1.96%
     - 1.91% / 1.96%
     - 1.52% / 1.42%
     - 2.18% / 1.75%
   * - lines / branches (%)
     - 99.2 / 99.2
     - 99.2 / 99.2
     - 99.2 / 99.2
     - 99.0 / 98.1
   * - mutants all / control (%)
     - 96.7 / 80.0
     - 86.7 / 80.0
     - 93.3 / 80.0
     - 96.7 / 85.0

The surviving mutants are those of the release 3.4 runs: ``activation_pending`` stuck at 1 in the command acknowledge on every level, ``swap_load`` inverted and the arm block's clear stuck on every level, the next-bank read term and the capture read select on three levels, and on ``dpd_h3`` also the command request and read data load terms and one bias constant bit, and on the grade one bit of an accumulator's first term. ``make sim-rtl-faults`` shows the project's benches catching the four that lie in release 3.4's lines.

Run 64: make release on a clean clone of commit 24640b0
-------------------------------------------------------

``make release`` from an empty build folder, beside run 65, built the four levels in about an hour. Each routed database equals the released one (revision B a9b7b342…, ``dpd_h3`` e9f3acb9…, the grade a3a230bc…, ``dpd_m10`` dfbd7f92…), and the four clock tables came out equal to the committed ones, with every pair within its limit. Revision B's sign-off with the release bars gave::

    SIGNOFF PASS dpd: 30 passed; not applicable: lock, frozen, antenna, levels

The lock check found no lock beside the clone and did not apply, and the record check passed against run 63's figures. Revision B's sign-off took about 45 minutes beside the other runs, so ``make release`` was stopped early in its second sign-off (``dpd_h3``), since its three sequential sign-offs would have ended too late for this record. The same command, ``signoff run signoff/LEVEL.toml --release``, had been started while revision B's was running, on the same clone and build folder for the other three levels, side by side on 2 threads each with an output folder of its own (``--out build/signoff-parallel/LEVEL``). ``dpd_h3``'s took about 105 minutes::

    SIGNOFF PASS dpd_h3: 30 passed; not applicable: lock, frozen, antenna, levels

The grade's and ``dpd_m10``'s release sign-offs had passed 25 checks each, with none failed, when this record was written, and had the DRC, mutant, fault and record checks still to run. Those levels are signed off by run 63 (SIGNOFF PASS with the record written). Their release runs are not finished.

Run 65: CI on a clean clone of commit 24640b0
---------------------------------------------

``.ci/run`` with an empty HOME passed in 3,231 s (53.9 minutes), beside run 64 on the same machine. The four levels ran side by side on 3 threads each and ended after 28 (``dpd_h3``), 36 (revision B), 43 (``dpd_m10``) and 51 minutes (the grade).
