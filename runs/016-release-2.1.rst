Runs 27 to 29: the three-channel derivative
===========================================

Release 2.1 adds ``dpd_h3``, revision B's RTL at three hidden channels, as a second level of the repository. Run 27 is the study of its outline, run 28 its whole sign-off with ``--record``, and run 29 the release of both levels. Two checks that revision B left open ran in the same work: the gating check on the routed netlists, and revision B's scan exit test on release 1.2's own routed netlist.

First synthesis
---------------

The first synthesis of ``dpd_h3`` gave 26,131 cells, 5,000 of them flops, and 3,885.8 um² of cell area, against about 28,000 cells planned and revision B's 46,527 cells and 7,051.7 um². The layers hold 9, 7 and 5 multipliers (revision B: 18, 27 and 9). The synthesis estimate met the 678 ps clock with nothing to spare, where revision B's missed it by 71 ps before layout.

Run 27: outline candidates
--------------------------

The macros (20,572 um²) are about 80% of the derivative's placed area, so the outline is set by their rows, not by the cells. The coefficient band of six 33.25 um macros needs 241.5 um with 14 um channels, and the least core height that stacks the coefficient row, both capture rows and one tapped row band is 151.2 um (35 steps of 16 rows). Each candidate ran through the whole flow to the routed layout on ``flow/floorplan_h3.tcl`` with only its height and channel width changed, on 4 threads. Power and IR drop came from the sign-off's power and ir checks at each corner (``--only power,ir``), with feed points written for each candidate's own grid. The derivative's vectors were still being drawn during the study, and its workload case was the committed one by then: candidate A's TT power equals run 28's.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Core, die
     - Sum over core, die aspect
     - Setup after placement / at global route / routed, SS (ps)
     - Hold at FF, routed (ps)
     - Full windows M2 / M4 at 100% (at 90%), overflow
     - IR drop VDD / VSS at TT; SS; FF
     - Power at TT
   * - A: least height, 14 um channels
     - 241.542 x 151.200 um, 245.862 x 155.520 um (38,236 um²)
     - 68.1%, 1.58
     - +33.3 / +43.7 / +52.2
     - +16.8
     - 0 / 80 (17 / 156), 0
     - 1.91% / 1.97%; 2.34% / 2.41%; 1.61% / 1.65%
     - 85.7 mW
   * - B: least height, 14.9 um channels, the widest at 1.6:1
     - 244.242 x 151.200 um, 248.562 x 155.520 um (38,656 um²)
     - 67.3%, 1.60
     - +68.8 / +42.8 / +44.5
     - +17.4
     - 14 / 96 (38 / 190), 0
     - 2.05% / 2.49%; 2.50% / **3.05%**; 1.73% / 2.10%
     - 86.3 mW
   * - C: one step taller, 14 um channels
     - 241.542 x 155.520 um, 245.862 x 159.840 um (39,299 um²)
     - 66.2%, 1.54
     - +63.1 / +36.9 / +35.2
     - +11.1
     - 1 / 90 (47 / 144), 0
     - 2.12% / 2.22%; 2.60% / 2.71%; 1.78% / 1.86%
     - 85.3 mW

Every candidate routed with no violation and no global-route overflow, and met setup and hold. The fullest windows lie at the coefficient channel mouths and along the south edge of the coefficient band, as in revision B. The IR drop set the choice. The analysis lays a checkerboard of bumps 50 um apart over the die, and every candidate is narrower than 250 um, so 8 bumps of each rail fall on the block against revision B's 10. The drop peaks at the coefficient macros in the north corners. B's wider channels move the straps against the bumps, so VSS is fed at 70 points instead of 98, and VSS at SS fails at 3.05%. C's taller core raises every figure against A by 0.2 to 0.3 points, a cause that was not traced further.

A fourth outline was tried to keep 10 bumps a rail: a die 250 um wide (15.4 um channels) at C's height. Its floorplan stopped at 65.1% by its own sum, under the specification's 66%, and at A's height the same width would leave the 1.4 to 1.6 aspect (1.61). With revision B's macros no outline can have both.

A was taken. Its die is 6.1% under revision B's 40,731 um², the saving that the plan expected, and it has the lowest IR drop and the fewest full windows of the three. Its placed layout and congestion map are the derivative's pictures in ``doc/dpd_h3/``, and B's and C's are in ``doc/dpd_h3/candidates/``. The derivative's floorplan script holds A's height and channels, and ``signoff/dpd_h3.toml`` holds its die as the goal die_area_um2 at most 38,237 um². The committed flow at 8 threads rebuilt A's routed database byte for byte (MD5 d72ef6e222f688c262e0d621c273feca).

Run 28: sign-off of the derivative
----------------------------------

Run 28 is ``signoff run signoff/dpd_h3.toml --record`` on commit 28d5f69, with the layout of the committed flow. It gave SIGNOFF PASS with 30 checks passed, frozen, antenna and levels not applicable, and wrote 16 figures to ``runs/signoff.csv``. ``make ir-corners LEVEL=dpd_h3``, ``make closure LEVEL=dpd_h3``, ``make clock-table LEVEL=dpd_h3`` and ``flow/power_classes.py`` ran on the same build folder.

::

    PASS  gatesim      24 of 24 items passed, 264 s
    PASS  mutants      2 of 2 items passed, 359 s
    PASS  ir           2 of 2 items passed, 370 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       23 of 23 items passed, 166 s
    figures: bench_throughput_msps=368.73 bench_latency_samples=8 synth_cells=26131 die_area_um2=38236 ...
      power_mw=85.687 period_ns=0.67817 setup_slack_ns=0.036874 hold_slack_ns=0.016555 ...
    SIGNOFF PASS dpd_h3: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table:: The derivative against revision B
   :header-rows: 1

   * - Figure
     - Revision B (run 25)
     - Derivative (run 28)
   * - cells after synthesis
     - 46,527
     - 26,131
   * - die
     - 40,731 um²
     - 38,236 um²
   * - power at TT, workload run
     - 104.4 mW
     - 85.7 mW (82.4 at SS, 92.1 at FF)
   * - setup at SS, TT, FF
     - +44.3, +99.3, +130.8 ps
     - +36.9, +94.2, +124.3 ps
   * - hold at SS, TT, FF, functional
     - +35.3, +24.7, +11.7 ps
     - +37.8, +22.9, +16.6 ps
   * - hold at FF, scan shift
     - +16.8 ps
     - +16.6 ps
   * - latest insertion at SS, clk_core and clk_div4
     - 261.4 and 261.1 ps
     - 237.5 and 255.3 ps
   * - worst skew pair with derates
     - 41.9 ps
     - 45.1 ps (within clk_div4, SS)
   * - IR drop VDD / VSS at TT; SS; FF
     - 2.19 / 1.96%; 2.33 / 2.07%; 2.29 / 2.08%
     - 1.91 / 1.97%; 2.34 / 2.41%; 1.61 / 1.65%
   * - SLVT share
     - 13.8%
     - 13.6%
   * - coverage, lines and branches
     - 99.1% and 99.2%
     - 99.1% and 99.2%
   * - mutants caught, all and control
     - 93.3% and 85.0%
     - 90.0% (27 of 30) and 85.0% (17 of 20)

Setup at SS is set by ``scan_in[4]`` to its chain's first flop, a path that only gives the scan input a budget in functional mode. The closure record (``runs/closure-record-2.1-dpd_h3.txt``) compares each class with revision B (``runs/closure-2.0-database.tsv``) and gives the reason for the seven classes that lost margin. The largest loss is in the risks: the transfer of layer 3's result into the output registers keeps +93.9 ps against +209.1 ps, because synthesis builds the output word's select as four OR3 cells at three channels and the hold repair put two delay cells on the path (review row 69).

The power by class (``runs/power-2.1-dpd_h3.txt``) falls by 18.7 mW: registers by 10.3 mW, other logic by 7.1 mW and the clock tree by 2.4 mW. The macro clock pins do not move, and the coefficient macros' other power rises by 1.1 mW, because the derivative's workload words carry random padding in every unused lane and change 384 bits a phase across the three layers against revision B's 240.

The first mutation run of the derivative's vectors left a raised ReLU6 threshold alive (activation 2, channel 2, 6,144 raised to 7,168). No run put a layer result just above 6.0 where it reached the output. The invalid case's exponents became 4, 4 and 6 at three channels, and the run now catches it. Three mutants survive, each with its cause and test in the release notes.

Run 29: release
---------------

Run 29 is ``make release`` on commit 732ffcc in a clean clone, from an empty build folder. It built both levels, the views, the Liberty checks, the closure records and the clock tables, and ran both sign-off configurations with ``--release`` in 29 minutes.

::

    Release: revision B's routed database 81533e56861ba7cdd060b326566019ff equals release 2.0's
    SIGNOFF PASS dpd: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS dpd_h3: 30 passed; not applicable: lock, frozen, antenna, levels

The lock check found no lock beside the clone and did not apply. Run 28 and a sign-off of revision B in the main checkout compared the lock equal, the latter with 31 checks passed. The derivative's routed database equals run 28's (MD5 d72ef6e222f688c262e0d621c273feca), and every figure of both levels equals the recorded one. CI (``.ci/run``, empty HOME, clean clone) passed on commit 61f1c7e, which differs from the release only in documents and records, in 17.5 minutes, running every check of both levels.

Checks on the routed netlists
-----------------------------

``make gating-check-netlist`` runs the workload on a routed netlist beside a copy of the RTL top that the same ports drive, and holds each of the 22 macro clock pins to the RTL check's windows and each of the 18 register gate outputs to its own latched enable. On both levels 354,736 clock edges were checked and none fell outside its window. With one macro clock pin moved onto its gate's clock input (``tests/faults/netlist_macro_clock_ungated.py``) the check failed on that pin alone, 11,779 edges outside the window, on both levels, while the testbench passed. A run takes 7 to 12 seconds.

Release 1.2's scan exit
-----------------------

Release 1.2 was built from commit ffe8ac9 in a clone of its own (``make synth layout``, then its metal-only stages). Its base layout's routed database equalled release 1.1's (MD5 df3534a7…) and the metal-only one release 1.2's (16fd4b49…). Revision B's scan exit test, with a release 1.2 mode for its register groups and the start of its shift pattern as an option, ran on that routed netlist from eight starts (``make sim-scan-exit-1.2``). Every start wrote SRAM words before the core left reset, 34 in all: coefficient words on the first clk_core edge and a capture pair on the first clk_div4 edge. Every other check passed. Revision B's routed netlist wrote none from the same starts, and a chain load of zeros before scan exit left release 1.2 with none. The integration notes give it as an erratum of release 1.2 with the software's workaround. Releases 1.0 and 1.1 were not simulated.

Not run or open
---------------

- The coverage tool does not count the padding branches of the lane and group maps, which lie in constant functions, so no coverage figure shows them run (review row 67).
- The candidates' power and IR drop were measured once each, with the sign-off's estimates (macros counted twice, no glitch power).
- Chip-level timing with the derivative's models was not run.
