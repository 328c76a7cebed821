Campobasso-DPD release notes
============================

Release 1.0
-----------

Release 1.0 of Campobasso-DPD is built from commit RELEASE-FIGURE by run RELEASE-FIGURE, and the whole sign-off run on that layout gave RELEASE-FIGURE. The RTL is frozen with the outline of 263.844 x 177.120 um.

Function
~~~~~~~~

Campobasso-DPD predistorts the complex baseband stream of one transmit chain, so that the power amplifier behind it transmits a linear copy of the signal. The transmit ASIC carries eight copies, one per chain. Each copy takes one sample per clk_div4 cycle (368.64 Msample/s) and runs it through a causal three-layer convolutional network with kernel 3, six hidden channels, INT8 weights with a power-of-two scale per layer, and ReLU6 between the layers. The latency from input pin to output pin is 8 slots, whatever the coefficients or the valid pattern.

Software loads two banks of coefficients per layer over AHB-Lite and switches all three layers to a new bank and set at one slot boundary, so a new set can be loaded while the block runs. A capture of 4,096 output and feedback samples, started by ``slot_strobe``, gives software the two aligned streams that training needs. The block is one flat ASAP7 design with 22 SRAM macros, closed at 1474.56 MHz with ÷2 and ÷4 clocks made on the block.

Interfaces
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
   * - sample input
     - ``tx_in_valid``, ``tx_in_data[31:0]``
     - clk_div4
   * - feedback input
     - ``fb_in_valid``, ``fb_in_data[31:0]``
     - clk_div4
   * - predistorted output
     - ``tx_out_valid``, ``tx_out_data[31:0]``
     - clk_div4
   * - forwarded clock
     - ``clk_div4_out``
     - clk_div4
   * - register slave, AHB-Lite
     - ``hclk``, ``hresetn`` and the ``ahb_*`` ports
     - hclk, 400 MHz
   * - core clock and reset
     - ``clk_core``, ``rst_core_n``
     - clk_core, 1474.56 MHz, asynchronous reset
   * - capture start
     - ``slot_strobe``
     - asynchronous
   * - scan
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - scan_clk, 100 MHz

The *Campobasso-DPD interface* gives the ports, registers and arithmetic exactly, and the *Campobasso-DPD integration notes* give the pins, port budgets, reset and scan sequences, power and views for placing the block.

Targets and results
~~~~~~~~~~~~~~~~~~~

The release run column holds the figures of this release. Run 7 (commit 0941522) is the first layout that passed the whole sign-off run, and its figures are given for comparison. Setup is judged at SS (0.63 V, 100 C) and hold at SS and FF, each with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification's limit
     - Release run
     - Run 7
     - Source
   * - setup slack, functional, SS
     - at least 0, with 20 ps uncertainty on clk_core
     - RELEASE-FIGURE
     - +14.3 ps
     - sign-off
   * - setup slack, functional, TT and FF
     - at least 0
     - RELEASE-FIGURE
     - +139.7 and +183.9 ps
     - sign-off
   * - hold slack, functional, SS and FF
     - at least 0, with 10 ps uncertainty
     - RELEASE-FIGURE
     - +21.7 and +6.7 ps
     - sign-off
   * - hold slack, scan shift, FF
     - at least 0
     - RELEASE-FIGURE
     - +6.0 ps
     - sign-off
   * - clock insertion, latest register at SS
     - 380 ps on clk_core, 450 ps through the dividers
     - RELEASE-FIGURE
     - 239.2 ps on clk_core, 234.9 ps on clk_div4
     - ``flow/report_clocks.tcl``
   * - clock skew, within a domain and across crossings
     - 60 ps at SS and FF
     - RELEASE-FIGURE
     - 34.3 ps by sign-off, 39.4 ps by the project's clock report
     - sign-off and ``flow/report_clocks.tcl``
   * - SLVT share
     - at most 25% of cells
     - RELEASE-FIGURE
     - 7.0%
     - ``make check-vt``
   * - static IR drop, VDD and VSS
     - 3% per rail
     - RELEASE-FIGURE
     - 2.81% and 2.55% (SS), 2.31% and 2.12% (TT), 2.00% and 1.86% (FF)
     - sign-off at TT, ``make ir-corners`` at SS and FF
   * - power, sustained workload
     - none
     - RELEASE-FIGURE
     - 126.3 mW (SS), 134.0 mW (TT), 146.8 mW (FF)
     - sign-off at TT, ``make ir-corners`` at SS and FF
   * - latency
     - at most 11 slots, fixed
     - RELEASE-FIGURE
     - 8 slots in every run, spread 0
     - sign-off bench
   * - throughput
     - 368.64 Msample/s
     - RELEASE-FIGURE
     - 368.73 Msample/s over 5,000 valid samples
     - sign-off bench
   * - router and DRC violations
     - none
     - RELEASE-FIGURE
     - 0 and 0
     - sign-off
   * - line and branch coverage
     -
     - RELEASE-FIGURE
     - 99.1% and 99.1%
     - sign-off
   * - mutants caught, all and control
     -
     - RELEASE-FIGURE
     - 29 of 30 and 18 of 20
     - sign-off
   * - cells after synthesis
     - about 81,000 planned
     - RELEASE-FIGURE
     - 48,717
     - sign-off
   * - routed netlist equal to the synthesized netlist
     - proved
     - RELEASE-FIGURE
     - proved, 6 of 6 items
     - sign-off

Views
~~~~~

``make views`` writes the hand-off views into ``build/layout/views/``, and ``make views-release`` copies the abstract and the Liberty models into ``views/`` with the manifest ``views/MANIFEST.txt``. The *Campobasso-DPD integration notes* (section Hand-off views) describe each view and how the Liberty models were written.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - abstract
     - ``dpd.lef``
   * - timing models, functional at SS, TT and FF, scan shift at SS
     - ``dpd_ss.lib``, ``dpd_tt.lib``, ``dpd_ff.lib``, ``dpd_scan_shift_ss.lib``
   * - routed netlist
     - ``dpd.v``
   * - parasitics at SS, TT and FF
     - ``dpd_ss.spef``, ``dpd_tt.spef``, ``dpd_ff.spef``
   * - layout, with the SRAM macros as empty cells
     - ``dpd.gds``
   * - routed DEF
     - ``dpd.def``
   * - constraints of both modes
     - ``dpd_func.sdc``, ``dpd_scan_shift.sdc``
   * - pin list
     - ``doc/pins.rst``, from ``make pin-list``

The manifest below, taken from ``views/MANIFEST.txt`` of the release run, gives the path, size in bytes and SHA-256 of the larger views.

::

    RELEASE-FIGURE

Known limitations
~~~~~~~~~~~~~~~~~

- Power and IR drop rest on the SRAM macros' typical-only Liberty and on the specification's macro powers, and glitch power is left out, so both are estimates.
- The IR-drop analysis assumes flip-chip bumps on a 50 um checkerboard over the block. The chip's real bump positions need the analysis again, and the chip's own grid shares the 3% limit with the block.
- Three mutants of the RTL survive the testbench, two in the enable of the conv layer's scale register and one in the command unit's acknowledge. Tests aimed at them were added and did not catch them.
- The design has 48,717 cells after synthesis against the planned 81,000, because layers 2 and 3 take narrower operands and the multipliers keep carry-save sums. Nothing was added to reach the count.
- The block's GDS holds the SRAM macros as empty cells, because the kit ships no layout for them. The chip's GDS merge must supply them.

Chip-level timing with the block's Liberty models, and a GDS merge with real macro layouts, were not run for this release.
