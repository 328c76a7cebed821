# Campobasso-DPD functional mode

# Times in ps, capacitances in fF

# Hold both test inputs low so the clock muxes pass clk_core and hclk and the divider gates follow their enables
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Core clock
create_clock -name clk_core -period 678.168 [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Divided clock on the div2 gate output, rising on the clk_core edge that starts phase 0 and high for one clk_core half-period
create_generated_clock -name clk_div2 -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} \
    [get_pins u_clock_reset.u_div2_gate.u_cell/GCLK]
set_clock_uncertainty -setup 41 [get_clocks clk_div2]
set_clock_uncertainty -hold 10 [get_clocks clk_div2]

# Divided clock on the div4 gate output, rising together with clk_div2 on the phase-0 edge
create_generated_clock -name clk_div4 -source [get_ports clk_core] -master_clock clk_core -edges {1 2 9} \
    [get_pins u_clock_reset.u_div4_gate.u_cell/GCLK]
set_clock_uncertainty -setup 81 [get_clocks clk_div4]
set_clock_uncertainty -hold 10 [get_clocks clk_div4]

# Forwarded copy of clk_div4 on its port, which gives neighbours the slot phase
create_generated_clock -name clk_div4_out -source [get_pins u_clock_reset.u_div4_gate.u_cell/GCLK] -master_clock clk_div4 \
    -divide_by 1 [get_ports clk_div4_out]

# AHB clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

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

# Stream ports on clk_div4
set div4 [at_mean_arrival clk_div4]
set_input_delay {*}$div4 -max 1085 [get_ports {tx_in_*}]
set_input_delay {*}$div4 -min 0 [get_ports {tx_in_*}]
set_input_delay {*}$div4 -max 1220 [get_ports {fb_in_*}]
set_input_delay {*}$div4 -min 0 [get_ports {fb_in_*}]
set_output_delay {*}$div4 -max 1356 [get_ports {tx_out_*}]
set_output_delay {*}$div4 -min 0 [get_ports {tx_out_*}]

# AHB-Lite on hclk
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set hclk_edge [at_mean_arrival hclk]
set_input_delay {*}$hclk_edge -max 1250 $ahb_inputs
set_input_delay {*}$hclk_edge -min 0 $ahb_inputs
set_output_delay {*}$hclk_edge -max 1250 $ahb_outputs
set_output_delay {*}$hclk_edge -min 0 $ahb_outputs

# Scan inputs
# scan_in reaches only scan-flop SI pins, which scan_en = 0 deselects in this mode. Give it half a clk_core period so that every input still carries a delay.
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max 339 [get_ports {scan_in*}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in*}]

# Asynchronous inputs
# rst_core_n only asserts the clk_core reset synchronizer, whose flops clear at once. Bound it to one clk_core period so the release waits at most one extra cycle.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 678.168
# rst_core_n has no clock, so no hold check applies
set_false_path -hold -from [get_ports rst_core_n]
# slot_strobe enters a two-flop synchronizer on clk_div4. Bound it to one clk_div4 period so the capture start moves by at most one slot.
set_max_delay -ignore_clock_latency -from [get_ports slot_strobe] 2712.672
# slot_strobe has no clock, so no hold check applies
set_false_path -hold -from [get_ports slot_strobe]

# Crossings between hclk and the core clocks
# Commands reach clk_core through a two-flop synchronizer on the request, and the line buffer and command fields are held until the acknowledge returns. Bound the paths to one clk_core period so the held words settle before the synchronized request is used.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core] 678.168
# The acknowledge and the command result return to hclk the same way, the result held while the acknowledge is high, so bound them to one hclk period
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk] 2500
# The capture arm and capture reads reach clk_div4 through synchronizers with their address held, so bound them to one clk_div4 period
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_div4] 2712.672
# Capture status and read data return to hclk held behind a synchronized flag, so bound them to one hclk period
set_max_delay -ignore_clock_latency -from [get_clocks clk_div4] -to [get_clocks hclk] 2500
# hclk has no fixed phase to the core clocks, so no hold check applies into them
set_false_path -hold -from [get_clocks hclk] -to [get_clocks {clk_core clk_div4}]
# Nor from the core clocks back into hclk
set_false_path -hold -from [get_clocks {clk_core clk_div4}] -to [get_clocks hclk]
