Run 16: the synthesis swing of the boundary-register change
==========================================================

Removing the reset of the 16-bit boundary register (review row 20, commit 175c6c9) took synthesis from 48,717 to 47,363 cells. Its parent, commit 8a49a0e, differs from it in that register's RTL alone. Run 16 synthesized both commits with the committed synthesis script at four seeds of the synthesis tool's gate order (0, the default, to 3), one scratch output folder each, outside the project's build; nothing of it was committed.

Result
------

.. list-table::
   :header-rows: 1

   * - RTL
     - Seed 0
     - Seed 1
     - Seed 2
     - Seed 3
     - Mean
   * - 8a49a0e, with the reset
     - 48,717
     - 48,169
     - 47,669
     - 47,902
     - 48,114
   * - 175c6c9, without it
     - 47,363
     - 47,853
     - 47,843
     - 49,707
     - 48,192

The two RTL versions overlap across the seeds, and the means differ by 78 cells (0.2%), against a spread of 1,048 and 2,344 cells within each version. The synthesis tool's own help says that the result hangs on the order in which gates are met, by some 2% either way, and that any change of the text draws the cells anew. The 1,354-cell step from 1.0's parent to 1.0 is therefore a draw of the mapper's gate order, not an effect of the removed reset.

At seed 0 the two netlists compare as follows, counted by cell type and flavour from the netlists themselves:

.. list-table::
   :header-rows: 1

   * - Cells
     - 8a49a0e
     - 175c6c9
     - Change
   * - logic
     - 32,038
     - 31,298
     - -740
   * - inverters
     - 7,564
     - 6,895
     - -669
   * - buffers
     - 198
     - 253
     - +55
   * - flops
     - 8,915
     - 8,915
     - 0
   * - RVT, LVT, SLVT
     - 26,557, 19,490, 2,670
     - 29,113, 16,696, 1,554
     - +2,556, -2,794, -1,116

An earlier comparison of the same two netlists by module put 1,316 of the 1,354 cells in the three layer arrays (layer 2 -684, layer 3 -407, layer 1 -225) and found the synthesis stage files equal up to technology mapping but for 16 gates; run 16 did not repeat those two counts. The removed reset's logic lies on no critical path in either netlist (+38.6 ps and +7.4 ps on its paths by that comparison).

A later RTL fix should therefore expect the cell count to move by up to about 3%, and the worst path to move with it, from the edit alone.
