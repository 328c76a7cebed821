# Sample functional view of the grade
###############################################################################
# Created by write_sdc
###############################################################################
current_design dpd_491
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk_core -period 508.6260 [get_ports {clk_core}]
set_clock_uncertainty -setup 20.0000 [get_clocks {clk_core}]
set_clock_uncertainty -hold 10.0000 [get_clocks {clk_core}]
create_clock -name hclk -period 2500.0000 [get_ports {hclk}]
set_clock_uncertainty -setup 75.0000 [get_clocks {hclk}]
set_clock_uncertainty -hold 10.0000 [get_clocks {hclk}]
create_generated_clock -name clk_div2 -source [get_ports {clk_core}] -master_clock [get_clocks {clk_core}] -edges {1 2 5} [get_pins {u_clock_reset.u_div2_gate.u_cell/GCLK}]
create_generated_clock -name clk_div4 -source [get_ports {clk_core}] -master_clock [get_clocks {clk_core}] -edges {1 2 9} [get_pins {u_clock_reset.u_div4_gate.u_cell/GCLK}]
create_generated_clock -name clk_div4_out -source [get_pins {u_clock_reset.u_div4_gate.u_cell/GCLK}] -master_clock [get_clocks {clk_div4}] -divide_by 1 [get_ports {clk_div4_out}]
set_propagated_clock [get_clocks {clk_core}]
set_propagated_clock [get_clocks {hclk}]
set_propagated_clock [get_clocks {clk_div2}]
set_propagated_clock [get_clocks {clk_div4}]
set_propagated_clock [get_clocks {clk_div4_out}]
set_max_delay\
    -from [get_ports {rst_core_n}]\
    -ignore_clock_latency 508.6260
###############################################################################
# Environment
###############################################################################
set_load -pin_load 5.0000 [get_ports {clk_div4_out}]
###############################################################################
# Design Rules
###############################################################################
