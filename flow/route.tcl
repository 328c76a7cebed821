# Routing

set layout_dir $::env(LAYOUT_DIR)
source [file join [file dirname [info script]] corners.tcl]
read_db $layout_dir/4_2_scan_hold.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] clock_roots.tcl]
hold_clock_roots
file mkdir $layout_dir/reports

# Routing settings
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# Route globally
global_route -congestion_report_file $layout_dir/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on global routes
# Setup is repaired to a 20 ps margin, which holds about the first outline's margin in the denser one.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 20
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 5

# Keep slew margin on the hold buffers
# A hold buffer at a macro channel's mouth drives up to 45 um of wire into the channel, which
# broke its slew limit once extracted. The margin covers that, and hold is repaired again after.
set repair_options [expr {[info exists ::env(REPAIR_ARGS)] ? $::env(REPAIR_ARGS) : ""}]
repair_design -slew_margin 20 -cap_margin 20 {*}$repair_options

# Repair the nets of the test inputs
# scan_mode and scan_en are constant in both modes, so repair passes over their nets,
# yet every pin must meet its slew limit: an INVx1 on scan_mode drove 34 pins at 336 ps.
# Lift the case analysis for one repair.
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_mode scan_en}]
repair_timing -hold -hold_margin 5
set_dont_use {HB*xp67_ASAP7_75t_*}
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/reports/5_1_congestion_repaired.rpt

# Judge the global route
# Detailed routing starts only when setup is within 20 ps and hold is met, because it
# moves slack little and takes most of the run.
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "Global route: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < -20 || $hold_slack < 0} {
  write_db $layout_dir/5_1_grt_failed.odb
  error "timing at global route is too far off for detailed routing"
}

# Repair hold in scan shift on the global routes
# The repairs above see only the functional constraints, and shift hold at the scan ports moved
# by about 20 ps between the placement estimates and the routed clock trees. The shift
# constraints therefore replace the functional ones here, and time the rest of this stage.
set_mode scan_shift
read_sdc $::env(SCAN_SDC_FILE)
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
global_route -start_incremental
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 5
set_dont_use {HB*xp67_ASAP7_75t_*}

# Keep slew margin on the shift hold buffers
# A hold buffer added here drove a long wire at 326 ps once extracted, over the 320 ps limit.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/reports/5_1_congestion_scan.rpt
estimate_parasitics -global_routing
puts [format "Global route: scan shift hold %.1f ps" [sta::worst_slack -min]]

# Check antennas
# The kit's LEF has no antenna rules and no diode cell, so this check stands in for a repair.
check_antennas

# Route in detail
detailed_route -output_drc $layout_dir/reports/5_2_route_drc.rpt -verbose 1

# Count the router's violations
# The layout is written either way, and the make rule fails on any violation left.
set report [open $layout_dir/reports/5_2_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "Detailed route: $violations violations"

# Fill the rows
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

release_clock_roots
write_db $layout_dir/5_route.odb
write_def $layout_dir/5_route.def
