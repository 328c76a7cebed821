# Faults of the ten-macro derivative, as for revision B, and its own gating faults

# Faults of the closure record

# Each patch adds one constraint to the functional SDC that stops clk_core, clk_div2 and
# clk_div4 from being timed as synchronous clocks. The closure record must refuse it.
# The record reads the routed database and both SPEF files, which are too large to be
# copied unasked.

[[fault]]
patch = "tests/faults/sdc_false_path_core_div2.patch"
command = "make closure LEVEL=dpd_m10"
says = "set_false_path in func touches the related clocks"
needs = ["build/dpd_m10/layout/6_final.odb", "build/dpd_m10/layout/6_final_ss.spef", "build/dpd_m10/layout/6_final_ff.spef"]

[[fault]]
patch = "tests/faults/sdc_async_group_core_div2.patch"
command = "make closure LEVEL=dpd_m10"
says = "set_clock_groups in func touches the related clocks"
needs = ["build/dpd_m10/layout/6_final.odb", "build/dpd_m10/layout/6_final_ss.spef", "build/dpd_m10/layout/6_final_ff.spef"]

[[fault]]
patch = "tests/faults/sdc_multicycle_activation.patch"
command = "make closure LEVEL=dpd_m10"
says = "set_multicycle_path in func touches the related clocks"
needs = ["build/dpd_m10/layout/6_final.odb", "build/dpd_m10/layout/6_final_ss.spef", "build/dpd_m10/layout/6_final_ff.spef"]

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
command = "make sim-divider LEVEL=dpd_m10"
says = "phase 0 loaded on the edge after the reset request falls"

[[fault]]
name = "rtl_divider_no_scan_reload_bench"
patch = "tests/faults/rtl_divider_no_scan_reload.patch"
fails = "bench:run/test=scan_exit"

[[fault]]
name = "rtl_divider_no_scan_reload_phase_sim"
patch = "tests/faults/rtl_divider_no_scan_reload.patch"
command = "make sim-divider LEVEL=dpd_m10"
says = "release on a phase-0 edge"

[[fault]]
name = "rtl_divider_held_in_reset"
patch = "tests/faults/rtl_divider_held_in_reset.patch"
command = "make sim-divider LEVEL=dpd_m10"
says = "dividers run in reset"

[[fault]]
name = "rtl_divider_div2_decode"
patch = "tests/faults/rtl_divider_div2_decode.patch"
command = "make sim-divider LEVEL=dpd_m10"
says = "clk_div2 edge 1 in phase 1"

[[fault]]
name = "rtl_domains_release_apart"
patch = "tests/faults/rtl_domains_release_apart.patch"
command = "make sim-divider LEVEL=dpd_m10"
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

[[fault]]
name = "rtl_command_start_on_ack"
patch = "tests/faults/rtl_command_start_on_ack.patch"
fails = "bench:run/test=core_reset"

# The unit testbenches take revision B's file list, since the capture unit testbench builds the
# capture with two pairs to a word and the derivative's list has no 256x64 wrapper.
[[fault]]
name = "rtl_command_start_on_ack_units"
patch = "tests/faults/rtl_command_start_on_ack.patch"
command = "make sim-units"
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
# The derivative writes its capture words in the wide branch, so the read that takes a write's
# cycle is planted there.
[[fault]]
name = "rtl_m10_capture_read_first"
patch = "tests/faults/rtl_m10_capture_read_first.patch"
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
build = "python3 tests/faults/liberty_arc_changed.py views/3.4/dpd_m10/dpd_m10_ss.lib"
command = "python3 flow/check_liberty.py views/3.4/dpd_m10 build/dpd_m10/layout/liberty --cell dpd_m10"
says = "FAIL func ss: tx_in_data[5] setup rise"

# Clock gates of the wide capture
# Each fault changes no function, so the bench passes and only the gating monitor fails, on
# the gates named.
[[fault]]
name = "rtl_m10_macro_gate_open"
patch = "tests/faults/rtl_m10_macro_gate_open.patch"
command = "make gating-check LEVEL=dpd_m10"
says = "gating: fail u_capture.g_wide.g_record_macro[1].u_output.u_clock_gate:"

[[fault]]
name = "rtl_m10_capture_read_every_macro"
patch = "tests/faults/rtl_m10_capture_read_every_macro.patch"
command = "make gating-check LEVEL=dpd_m10"
says = "gating: fail u_capture.g_wide.g_record_macro[1].u_feedback.u_clock_gate: 1 edges outside its window"

[[fault]]
name = "rtl_m10_lane_gate_open"
patch = "tests/faults/rtl_m10_lane_gate_open.patch"
command = "make gating-check LEVEL=dpd_m10"
says = "gating: fail u_capture.g_wide.g_lane[3].u_gate_lane:"

# The same two gates on the routed netlist, a 256x256 macro clocked ahead of its gate and a
# lane gate's enable tied high
[[fault]]
name = "netlist_m10_capture_clock_ungated"
build = "python3 tests/faults/netlist_macro_clock_ungated.py build/dpd_m10/layout/6_final.v build/dpd_m10/layout/6_final.v u_capture.g_wide.g_record_macro[1].u_output"
command = "make gating-check-netlist LEVEL=dpd_m10"
says = "gating: fail u_capture.g_wide.g_record_macro[1].u_output.u_macro/clk:"
needs = ["build/dpd_m10/layout/6_final.v"]

[[fault]]
name = "netlist_m10_lane_gate_open"
build = "python3 tests/faults/netlist_register_gate_open.py build/dpd_m10/layout/6_final.v build/dpd_m10/layout/6_final.v u_capture.g_wide.g_lane[3].u_gate_lane"
command = "make gating-check-netlist LEVEL=dpd_m10"
says = "gating: fail u_capture.g_wide.g_lane[3].u_gate_lane.u_cell/GCLK:"
needs = ["build/dpd_m10/layout/6_final.v"]

# Abstract
# The derivative's abstract must keep revision B's outline and pins, and an abstract with one
# pin moved by an M5 pitch must fail the abstract check.
[[fault]]
name = "lef_pin_moved"
build = "python3 tests/faults/lef_pin_moved.py views/3.4/dpd_m10/dpd_m10.lef views/3.4/dpd_m10/dpd_m10.lef"
command = "python3 flow/check_abstract.py views/3.4/dpd_m10/dpd_m10.lef views/2.0/dpd.lef"
says = "FAIL pin ahb_haddr[3] shapes"
