# Faults of the 491.52 Msample/s grade, as for revision B

# Faults of the closure record

# Each patch adds one constraint to the functional SDC that stops clk_core, clk_div2 and
# clk_div4 from being timed as synchronous clocks. The closure record must refuse it.
# The record reads the routed database and both SPEF files, which are too large to be
# copied unasked.

[[fault]]
patch = "tests/faults/sdc_false_path_core_div2_491.patch"
command = "make closure LEVEL=dpd_491"
says = "set_false_path in func touches the related clocks"
needs = ["build/dpd_491/layout/6_final.odb", "build/dpd_491/layout/6_final_ss.spef", "build/dpd_491/layout/6_final_ff.spef"]

[[fault]]
patch = "tests/faults/sdc_async_group_core_div2_491.patch"
command = "make closure LEVEL=dpd_491"
says = "set_clock_groups in func touches the related clocks"
needs = ["build/dpd_491/layout/6_final.odb", "build/dpd_491/layout/6_final_ss.spef", "build/dpd_491/layout/6_final_ff.spef"]

[[fault]]
patch = "tests/faults/sdc_multicycle_activation_491.patch"
command = "make closure LEVEL=dpd_491"
says = "set_multicycle_path in func touches the related clocks"
needs = ["build/dpd_491/layout/6_final.odb", "build/dpd_491/layout/6_final_ss.spef", "build/dpd_491/layout/6_final_ff.spef"]

# Faults in the RTL

# Divider phase
# The first two entries need the bench and the divider phase simulation to check the edge of the
# phase load, which a counter that merely runs on cannot meet for every reset.
[[fault]]
name = "rtl_divider_no_phase_load_bench"
patch = "tests/faults/rtl_divider_no_phase_load.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name = "rtl_divider_no_phase_load_phase_sim"
patch = "tests/faults/rtl_divider_no_phase_load.patch"
command = "make sim-divider LEVEL=dpd_491"
says = "phase 0 loaded on the edge after the reset request falls"

[[fault]]
name = "rtl_divider_no_scan_reload_bench"
patch = "tests/faults/rtl_divider_no_scan_reload.patch"
fails = "bench:run/test=scan_exit"

[[fault]]
name = "rtl_divider_no_scan_reload_phase_sim"
patch = "tests/faults/rtl_divider_no_scan_reload.patch"
command = "make sim-divider LEVEL=dpd_491"
says = "release on a phase-0 edge"

[[fault]]
name = "rtl_divider_held_in_reset"
patch = "tests/faults/rtl_divider_held_in_reset.patch"
command = "make sim-divider LEVEL=dpd_491"
says = "dividers run in reset"

[[fault]]
name = "rtl_divider_div2_decode"
patch = "tests/faults/rtl_divider_div2_decode.patch"
command = "make sim-divider LEVEL=dpd_491"
says = "clk_div2 edge 1 in phase 1"

[[fault]]
name = "rtl_domains_release_apart"
patch = "tests/faults/rtl_domains_release_apart.patch"
command = "make sim-divider LEVEL=dpd_491"
says = "rst_core, rst_div2 and rst_div4 released on one edge"

# Coefficient banks
[[fault]]
name = "rtl_switch_all_at_once"
patch = "tests/faults/rtl_switch_all_at_once.patch"
fails = "bench:run/test=swap"

[[fault]]
name = "rtl_reset_activates_bank_a"
patch = "tests/faults/rtl_reset_activates_bank_a.patch"
fails = "bench:run/test=core_reset"

# AHB-Lite slave and command handshake
[[fault]]
name = "rtl_hclk_reset_synchronized"
patch = "tests/faults/rtl_hclk_reset_synchronized.patch"
fails = "bench:run/test=hclk_reset"

[[fault]]
name = "rtl_hclk_reset_clears_command"
patch = "tests/faults/rtl_hclk_reset_clears_command.patch"
fails = "bench:run/test=hclk_reset"

# The testbench does not see a command started again on a raised acknowledge at the grade's
# clocks: clk_core outruns hclk by more, the repeated command is an identical line write or
# activation, and no run of the locked testbench ends up with a different result. Revision B's
# core_reset run catches it, and at every level the unit testbench does, below.
[[fault]]
name = "rtl_command_start_on_ack_units"
patch = "tests/faults/rtl_command_start_on_ack.patch"
command = "make sim-units LEVEL=dpd_491"
says = "executed at most once"

[[fault]]
name = "rtl_command_error_bus_copy"
patch = "tests/faults/rtl_command_error_bus_copy.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name = "rtl_status_active_in_reset"
patch = "tests/faults/rtl_status_active_in_reset.patch"
fails = "bench:run/test=core_reset"

# Capture memories
[[fault]]
name = "rtl_capture_read_first"
patch = "tests/faults/rtl_capture_read_first.patch"
fails = "bench:run/test=capture"

# Layer arithmetic
[[fault]]
name = "rtl_bias_unshifted"
patch = "tests/faults/rtl_bias_unshifted.patch"
fails = "bench:run/test=workload"

# Output after a core reset
[[fault]]
name = "rtl_output_enable_early"
patch = "tests/faults/rtl_output_enable_early.patch"
fails = "bench:run/test=core_reset"

# Boundary slot through a core reset
[[fault]]
name = "rtl_boundary_cleared_by_reset"
patch = "tests/faults/rtl_boundary_cleared_by_reset.patch"
fails = "bench:run/test=core_reset_activate"

# Liberty models
# A model with one arc moved by 10 ps must fail the Liberty check, which compares the committed
# models with the flat timing that make check-liberty stored.
[[fault]]
name = "liberty_arc_changed"
build = "python3 tests/faults/liberty_arc_changed.py views/3.5/dpd_491/dpd_491_ss.lib"
command = "python3 flow/check_liberty.py views/3.5/dpd_491 build/dpd_491/layout/liberty --cell dpd_491"
says = "FAIL func ss: tx_in_data[5] setup rise"
