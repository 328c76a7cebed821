# Campobasso-DPD scan shift mode

# Times in ps, capacitances in fF

# Hold both test inputs high so the clock muxes pass scan_clk and every divider gate is open
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# Shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Propagate clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Widen the derate to 10% on every SRAM macro of the kit because their Liberty has a typical corner only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# Every data port on scan_clk
set shift_edge [at_mean_arrival scan_clk]
set shift_inputs [get_ports {rst_core_n hresetn slot_strobe tx_in_* fb_in_* ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata* scan_in*}]
set_input_delay {*}$shift_edge -max 3000 $shift_inputs
set_input_delay {*}$shift_edge -min 0 $shift_inputs
set_output_delay {*}$shift_edge -max 3000 [all_outputs]
set_output_delay {*}$shift_edge -min 0 [all_outputs]
