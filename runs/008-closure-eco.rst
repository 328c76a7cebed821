Closure ECO
===========

The layout of run 7 passed sign-off with +6.7 ps of hold at FF in the functional mode and +6.0 ps in scan shift. A block that is placed eight times at the top needs more than that, because flat timing there has read hold 4 to 6 ps worse than the block alone. Run 8 rebuilt that layout with the current scripts, and the routed DEF came out identical byte for byte to run 7's, so the first column below holds the figures of run 7's sign-off run. Run 9 is the same layout with the hold ECO of ``flow/eco.tcl`` between routing and finishing.

Cause
-----

Sign-off found 93 functional and 94 scan-shift endpoints under 12 ps at FF, and the worst were these::

    slack pass hold/func/FF : 0.006666 ns (at least 0), u_datapath.u_layer2.accumulator_sum[268]$_DFF_P_/QN to u_datapath.u_layer2.g_accumulator[8].carry_register[14]$_DFF_P_/SI
    slack pass hold/scan_shift/FF : 0.006015 ns (at least 0), scan_in[0] to u_datapath.u_layer1.g_multiplier[8].operand[2]$_DFF_P_/SI

Of the 603 endpoints that the stage's own timing put under 18 ps at FF, 584 were scan inputs. Each is a scan hop, where one flop's QN is wired straight to the SI pin of its neighbour in the chain and the neighbour's clock arrives a little later. The rest were 10 write-data inputs of the capture macros, three D pins, five second stages of synchronizers and the forwarded clock port. The setup side of every candidate had at least 105 ps at SS, and none lies on the worst setup path (``u_layer1.accumulator_sum[194]`` to ``u_layer1.layer_out[90]``, +14.3 ps), so the delay can go at the capturing pin, on the operand side, as the specification asks.

Fix
---

The ECO stage reads the routed database, extracts it, and times the functional mode at SS and FF and scan shift at FF, each as a scene of one session. It collects every endpoint under 18 ps at FF in either mode, which is the 12 ps goal plus the 6 ps that the top can lose. At each one it inserts the smallest HB delay cell that covers the missing hold, provided that the SS setup slack at that pin, less the cell's delay at SS, stays above 40 ps. It leaves out ports, clock nets and the data pins of synchronizer stages, because a cell between two synchronizer stages would break the chain that the crossing check traces. The new cells are legalized with every other cell locked, and a cell that stands over 20 um from its load becomes a BUFx2. The touched nets lose their wires and are routed again by incremental global routing and detailed routing, and the round repeats on a new extraction.

The first try left a delay cell about 35 um from the write enable of a coefficient macro, whose pin lies in a blocked channel, and the stage's own report showed 343.8 ps of slew against the 320 ps limit. The swap to a buffer for far loads cured it, and 13 cells were swapped.

Run 9 inserted 601 cells in two routed rounds (584 HB1 and 1 HB2 on scan inputs, 3 HB1 on D pins, 12 BUFx2 on capture macro inputs and 1 on a coefficient macro's write enable). The stage took under a minute on 8 threads, and a second run gave the same DEF byte for byte. Its log ends::

    ECO detailed route: 0 violations
    ECO after: ss      setup    11.4 ps, hold   31.2 ps, 0 endpoints under 18 ps
    ECO after: ff      setup   181.4 ps, hold   14.0 ps, 7 endpoints under 18 ps
    ECO after: scan_ff setup  1832.5 ps, hold   11.4 ps, 8 endpoints under 18 ps
    ECO: 601 delay cells in 2 routed rounds, 8 endpoints under 18 ps left as they are
    ECO: setup at SS 11.3 ps before, 11.4 ps after

Result
------

The sign-off command ran ``slack``, ``electrical``, ``clocks`` and ``parasitics`` on run 9, and all four passed (22 minutes)::

    slack pass setup/func/SS : 0.014305 ns (at least 0), u_datapath.u_layer1.accumulator_sum[194]$_DFF_P_/QN to u_datapath.u_layer1.layer_out[90]$_DFFE_PP_/D
    slack pass hold/func/FF : 0.014565 ns (at least 0), u_clock_reset.u_core_reset_sync.stage$_DFF_PN1_/QN to u_clock_reset.u_core_reset_sync.reset_out$_DFF_PN1_/D
    slack pass hold/scan_shift/FF : 0.014565 ns (at least 0), u_clock_reset.u_core_reset_sync.stage$_DFF_PN1_/QN to u_clock_reset.u_core_reset_sync.reset_out$_DFF_PN1_/D
    electrical pass slew/func/SS : 0 pins over; worst hold10859/Y 0.2839 ns (at most 0.32)
    electrical pass capacitance/func/SS : 0 pins over; worst hold11447/Y 15.45 fF (at most 23.04)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8 (run 7's sign-off)
     - Run 9
   * - setup, SS, functional
     - +14.3 ps
     - +14.3 ps (+14.31 against +14.28)
   * - hold, SS, functional
     - +21.7 ps
     - +28.3 ps
   * - hold, TT, functional
     - +11.6 ps
     - +23.2 ps
   * - hold, FF, functional
     - +6.7 ps
     - +14.6 ps
   * - hold, FF, scan shift
     - +6.0 ps
     - +14.6 ps
   * - endpoints under 12 ps at FF, functional and scan shift
     - 93 and 94
     - 0 and 0
   * - worst slew, SS (limit 320 ps)
     - 283.9 ps
     - 283.9 ps
   * - worst capacitance (limit 23.04 fF)
     - 15.45 fF
     - 15.45 fF
   * - clock skew, worst
     - 34.3 ps
     - 34.3 ps
   * - cell area, project report
     - 8,339 um²
     - 8,374 um²
   * - router violations
     - 0
     - 0 after routing, 0 after the ECO

The new worst hold at FF belongs to the synchronizers, which the stage leaves alone: ``u_core_reset_sync.reset_out`` at +14.6 ps and ``u_status_sync.q[10]``, ``q[2]`` and ``q[1]`` at +14.6 to +15.3 ps. Each is a stage wired straight to the next. If the top needs more there, the next fix is a later clock on the second stage by a buffer on its leaf net, since a cell between the stages is ruled out. Three endpoints at FF remain under 15 ps, all of them these synchronizers. Sign-off counts 107 under 18 ps (83 scan inputs, 13 capture macro inputs and 11 D pins, eight of them in synchronizers), because it reads some endpoints up to 3 ps worse than the stage's own timing.

What was not checked
--------------------

The whole sign-off command has not run on run 9. Besides the four checks above, a second run of ``crossings``, ``placement``, ``routing`` and ``equiv`` passed on it (8 minutes), so the buffered scan inputs of the synchronizers keep their structure, the cells are legal, no net is open and the netlist still equals the synthesized one. ``drc``, ``lvs``, ``gatesim``, ``power``, ``ir`` and the rest did not run.

The stage's own timing is not sign-off's. Its port budgets take another reference register, so it read ``scan_in[0]`` at +2.7 ps where sign-off read +6.0 ps, and the forwarded clock port ``clk_div4_out`` at +11.4 ps in scan shift where sign-off read +23.4 ps. The port is left as it is because its net is a clock. Sign-off read the capture macros' write inputs up to 3.2 ps worse than the stage did. The 18 ps target covers both.

The MD5 lists of the layout stages name their files by path, so the rebuild in a folder of its own ran every stage again (9 minutes) instead of the new ones only.
