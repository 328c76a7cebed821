Run 8: sign-off under the frozen outline
========================================

The locked limits gained the frozen outline as a goal (die area at most 46,733 um²). The layout of commit 161e546, which carries that lock and the RTL and flow of run 7, was rebuilt with ``make synth layout views`` from an empty build folder in a fresh clone, and the whole sign-off ran on it with ``--record``.

The rebuild took 5 minutes 49 seconds. The final DEF, netlist and SPEF were byte-identical to run 7's, as expected with the thread counts pinned. The sign-off gave SIGNOFF PASS, with the die-area goal met:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2559 s
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PASS dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
   * - die area
     - 46,732 um² (goal at most 46,733)
   * - setup at SS, func
     - +14.3 ps, ``u_layer1.accumulator_sum[194]`` to ``u_layer1.layer_out[90]``
   * - hold at FF, func
     - +6.7 ps, ``u_layer2.accumulator_sum[268]`` to a carry register's scan input
   * - hold at FF, scan shift
     - +6.0 ps, ``scan_in[0]`` to ``u_layer1.g_multiplier[8].operand[2]`` (SI)
   * - worst slew at SS
     - 283.9 ps of 320 ps (a hold buffer's output)
   * - worst capacitance
     - 15.45 fF of 23.04 fF
   * - power at TT, workload
     - 134.0 mW
   * - mutants
     - 29 of 30 and 18 of 20 (control) caught

Both hold figures sit within 10 ps of the limit, on scan paths. The closure record and the ECO stage that followed (run 9) take them up. Nothing failed. Faults, rebuilt views and the record comparison were not part of this run, because the configuration did not list them yet.
