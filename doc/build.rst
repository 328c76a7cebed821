Campobasso-DPD build guide
==========================

Campobasso-DPD is built and checked with make. The root Makefile builds four levels of the block from one RTL, and every result is rebuilt from the repository alone into ``build/``. You run the commands below from the repository's top folder.

Tools
-----

You need the installed sign-off command ``signoff``, the ASAP7 platform of OpenROAD-flow-scripts (``FLOW_HOME``, ``/opt/orfs/flow`` unless you set it), OpenROAD, KLayout, Verilator, SymbiYosys and Python 3.11 with pytest. Synthesis, the router, the simulator and the equivalence checker are the tools that the folder ``tools/`` names. Its notes (*Tools*) give the version of each and the step that it runs, and every make include that calls one of them is kept there.

Levels
------

Every command builds revision B unless you set ``LEVEL``. Revision B keeps the build folders of its release (``build/synth``, ``build/layout`` and so on), and each other level builds under a folder of its own.

.. list-table::
   :header-rows: 1

   * - Level
     - Setting
     - Build folder
     - Design file
     - Sign-off configuration
     - Committed views
     - Pictures and pin list
   * - revision B
     - ``LEVEL=dpd`` (default)
     - ``build/``
     - ``design.json``
     - ``signoff/dpd.toml``
     - ``views/3.4/dpd/``
     - ``doc/``
   * - three-channel derivative
     - ``LEVEL=dpd_h3``
     - ``build/dpd_h3/``
     - ``design_dpd_h3.json``
     - ``signoff/dpd_h3.toml``
     - ``views/3.4/dpd_h3/``
     - ``doc/dpd_h3/``
   * - 491.52 Msample/s grade
     - ``LEVEL=dpd_491``
     - ``build/dpd_491/``
     - ``design_dpd_491.json``
     - ``signoff/dpd_491.toml``
     - ``views/3.5/dpd_491/``
     - ``doc/dpd_491/``
   * - ten-macro derivative
     - ``LEVEL=dpd_m10``
     - ``build/dpd_m10/``
     - ``design_dpd_m10.json``
     - ``signoff/dpd_m10.toml``
     - ``views/3.4/dpd_m10/``
     - ``doc/dpd_m10/``

Each stage of synthesis and layout reruns only when the content of one of its inputs changes, never for a date alone. After a complete build ``make -n`` lists nothing. After you change a stage's input, it lists that stage and names the later stages that are checked once it has rerun, since those rerun only if its output changes. Run one make at a time in a build folder, because two runs race on the stages' checksum files.

Test command
------------

CI runs ``.ci/run`` in a clean clone with an empty HOME. The script installs pytest and runs the test command, which you can run yourself::

    make ci

It first runs the checks that do not depend on the level, once.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
   * - ``test-model``
     - the reference model's tests
   * - ``check-cases``, ``check-generated``
     - the bench vectors against the model, and the generated tops and testbenches against their generators
   * - ``prove-scale``, ``prove-bias``, ``prove-start``
     - the scale, bias and start proofs, each with a task that must fail
   * - ``sim-units``, ``sim-units-boundary-fault``
     - the unit testbenches, and the ReLU6 boundary faults, which must fail
   * - ``sim-rtl-faults``
     - the mutants that the locked testbench leaves alive, as patches, each of which the project's own benches must catch
   * - ``check-view-clocks-fault``
     - the hand-off SDC clock check on a sample of the grade's view, and on the same view with revision B's periods, which must fail

It then runs the four levels side by side, each in its own build folder on 3 threads for every tool (``CI_THREADS``), the sign-off runs included, with its log in ``build/ci/``. The netlists and routed databases do not depend on the thread count. Each level runs these targets in order.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks or makes
   * - ``sim-divider``
     - the divider phase simulation
   * - ``sim-bench``
     - every run of the testbench in the simulator
   * - ``bench``
     - the sign-off bench with coverage and mutants
   * - ``sim-reset-races``
     - the reset and handshake races (write line and core reset, commands and ``hresetn``, STATUS at a capture start, a short core reset before a capture and at the output)
   * - ``gating-check``, ``gating-check-fault``
     - the gating check on the workload run, with its planted faults
   * - ``synth``, ``check-reset-paths``, ``check-reset-paths-fault``
     - synthesis, and the check that ``rst_core_n`` reaches no clock-gate enable or macro pin without a flop, with its planted fault
   * - ``layout``, ``check-reset-paths-final``
     - the flow at full size through GDS, and the same reset path check on the routed netlist
   * - ``check-floorplan``, ``spare-list``
     - the floorplan and spare checks
   * - ``early``
     - the early sign-off run on the placed design
   * - ``equivalence``, ``equivalence-final``
     - the proofs that the synthesized and the routed netlist equal the RTL
   * - ``sim-scan``
     - the scan shift simulation
   * - ``verify``
     - the four-state, scan exit and divider runs of both netlists, with their planted faults
   * - ``check-vt``
     - the SLVT count
   * - ``views``, ``check-liberty``, ``closure``
     - the views, the Liberty check and the closure record
   * - ``gating-check-netlist``, ``gating-check-netlist-fault``
     - the gating check of the routed netlist, with its planted faults
   * - ``capture-test``, ``capture-test-fault``
     - the capture map test, with its planted faults
   * - ``check-abstract``, ``check-abstract-fault``
     - on revision B and the ten-macro derivative only, the abstract check with its planted fault

When all four have ended, CI checks the views of the three later levels against the other levels' netlists, and it fails if any level failed.

Commands
--------

Each command below builds revision B, and with ``LEVEL=dpd_h3``, ``LEVEL=dpd_491`` or ``LEVEL=dpd_m10`` the level in its own build folder. Some commands read the routed layout as it stands and need ``make synth layout`` first, among them ``make verify``.

.. list-table::
   :header-rows: 1

   * - Command
     - What it makes
   * - ``make synth layout``
     - the netlist and the routed database, GDS, DEF and SPEF
   * - ``make gating-check``, ``make gating-check-fault``
     - the gating check on the workload run, and its planted faults, each of which it must catch
   * - ``make gating-check-netlist``, ``make gating-check-netlist-fault``
     - the gating check on the routed netlist, and its planted faults (a macro clock pin and a register gate)
   * - ``make verify``
     - four-state after reset and scan exit, scan exit without a port reset and the divider phase on the netlists, with their planted faults
   * - ``make views``, ``make views-release``
     - the hand-off views with the clock check of both written constraints, and the copy of the abstract, models and manifest into the level's committed views folder
   * - ``make closure``, ``make clock-table``, ``make check-liberty``
     - the closure record against the baseline (release 1.1 for revision B, revision B for the other levels), the clock table of both modes (``runs/clock-table-3.4*.txt``, the grade's ``runs/clock-table-3.5-dpd_491.txt``: insertion and skew of every clock in the functional mode, and scan_clk's insertion and the skew of every pair that scan shift times) and the Liberty check
   * - ``make check-clock-table-fault``
     - the scan shift clock table on a copy of the routed layout with three delay cells ahead of one chain flop's clock pin, which it must fail at SS and FF
   * - ``make check-vt``
     - the SLVT share of the routed netlist
   * - ``make scan-clock``
     - scan_clk in scan shift at SS and FF: the cells of its root, its arrival at the clock muxes, insertion and spread, and the hold of ``clk_div4_out``
   * - ``make ir-corners``, ``make pictures``
     - power and IR drop at SS and FF, and the layout, clock-tree and congestion pictures
   * - ``make capture-test``, ``make capture-test-fault``
     - the capture map test, and its planted faults
   * - ``make check-abstract``, ``make check-abstract-fault``
     - the abstract against release 2.0's outline and pins, and a pin moved by one M5 pitch
   * - ``make prove-scale``, ``make prove-bias``, ``make prove-start``
     - the proofs, which do not depend on the level
   * - ``make signoff``
     - the views and the Liberty check, then the sign-off run of ``signoff/LEVEL.toml`` (add ``SIGNOFF_ARGS=--record`` to record its figures); every sign-off run takes ``SIGNOFF_THREADS`` cores, 8 unless set
   * - ``make release``
     - from an empty build folder (``make distclean`` first), all four levels and everything that their sign-off reads, the MD5 comparison of each level's routed database with the released one (release 3.4's, the grade's of release 3.5), the four clock tables, then the four sign-off runs with their release bars
   * - ``make sim-scan-exit-1.2``
     - revision B's scan exit test on release 1.2's routed netlist, which needs a build of release 1.2 at its own commit (not in CI)

Sources of the figures
----------------------

The README's table of targets takes each figure from the source below, on the layout of the run that it names.

.. list-table::
   :header-rows: 1

   * - Figure
     - Source
   * - clock periods
     - the constraints
   * - setup and hold, port budgets, coverage and mutants, router and DRC violations
     - the sign-off run
   * - insertion and skew
     - ``make clock-table``
   * - SLVT share
     - ``make check-vt``
   * - static IR drop and power
     - the sign-off run at TT, ``make ir-corners`` at SS and FF
   * - latency and throughput
     - the sign-off bench
   * - die area
     - the sign-off goals

Releases
--------

The repository holds no tags. The *Campobasso-DPD release notes* give the commit of each release and the run that built it. To rebuild a release, check out its commit in a clean clone and run::

    make distclean && make release

``make release`` stops at once unless ``build/`` is empty. It builds every level of that commit and then runs the sign-off of each level with its release bars. The committed views of each release are in ``views/1.1/``, ``views/1.2/``, ``views/2.0/``, ``views/2.1/`` (the derivative), ``views/3.0/`` (the grade), ``views/3.1/`` and ``views/3.2/`` (the ten-macro derivative), ``views/3.3/dpd_h3/`` and ``views/3.3/dpd_m10/``, one folder for each level in ``views/3.4/``, and the grade's release 3.5 views in ``views/3.5/dpd_491/``.

On main, revision B and the grade are built to the routed databases of releases 2.0 and 3.0 byte for byte. Their RTL has pipeline and capture-word parameters whose defaults elaborate them unchanged. The derivative and the ten-macro derivative choose their hclk tree's delay cell again in the ECO stage since release 3.3 (``SCAN_BALANCE``), so their databases differ from release 3.2's on purpose. ``make release`` compares each level's database with release 3.2's by MD5 and prints whether it is equal.

Note that the sign-off's lock check always compares the checkout with the current lock, not with the lock of the release's time. At an older commit it therefore reports the later lock's changes as failed items.
