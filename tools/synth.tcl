# Campobasso-DPD synthesis

# Arguments: top, output folder, constraints, then the RTL files
lassign $argv top out_dir sdc_file
set sources [lrange $argv 3 end]
set platform $env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir
puts "synth: $top from [llength $sources] files into $out_dir"

# Read the SS Liberty, LVT first for the time unit, macros last
foreach flavour {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib

# Read LEF and wire values for the layout estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x256.lef
flow_source $platform/setRC.tcl

# Bar the weak fractional sizes and the cells that layout places itself, as the platform does
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Bar flops without a scan twin, and latches
set_dont_use {DFFHQx4_* DFFLQx4_* DHLx* DLLx*}

# Take every flop from LVT so the register timing matches the clock buffers
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Rebuild choices whose arms agree where the gates would keep an X from power-up
# The phase counter has no reset, and without this a four-state netlist simulation
# showed X on ahb_hreadyout.
set_design_rules -needed_arms

# Take the thread count from SYNTH_THREADS, 8 unless told
# The netlist is the same at any count, so levels built side by side can take fewer.
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] && $::env(SYNTH_THREADS) ne "" ? $::env(SYNTH_THREADS) : 8}]

# Read the RTL
read_rtl -top $top {*}$sources
link_design

# Keep the divider gates and clock muxes as instantiated
set clock_cells [get_cells -quiet {u_clock_reset.u_div2_gate.u_cell u_clock_reset.u_div4_gate.u_cell u_clock_reset.u_core_clock_mux.* u_clock_reset.u_hclk_mux.*}]
if {[string match dpd* $top] && [llength $clock_cells] < 4} {
    error "synth: divider gates or clock muxes not found"
}
if {[llength $clock_cells]} {
    set_dont_touch $clock_cells
}
puts "synth: [llength $clock_cells] clock cells held"

# Constrain
read_sdc -read_dir /opt/signoff $sdc_file

# Build
synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/$top.v

# Report
report_results > $out_dir/$top.results.rpt
report_cell_usage > $out_dir/$top.cells.rpt
report_checks -path_count 20 > $out_dir/$top.paths.rpt
report_estimate > $out_dir/$top.estimate.rpt
report_self_check > $out_dir/$top.check.rpt

# Count cells by kind and flavour
set total 0
set buffers 0
set ties 0
set flops 0
set slvt 0
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master]} continue
    incr total
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_buffer]} { incr buffers }
    if {[string match TIE* $master]} { incr ties }
    if {[string match DFF* $master] || [string match SDF* $master]} { incr flops }
    if {[string match *_SL $master]} { incr slvt }
}
set logic [expr {$total - $buffers - $ties}]
set macros [llength [get_cells -filter "is_macro == true" *]]
set summary [open $out_dir/$top.summary.txt w]
puts $summary "cells $total"
puts $summary "logic_cells $logic"
puts $summary "buffers $buffers"
puts $summary "flops $flops"
puts $summary "macros $macros"
puts $summary [format "slvt_share %.3f" [expr {$total ? double($slvt) / $total : 0}]]
puts $summary [format "cell_area_um2 %.1f" $area]
close $summary
puts "synth: cells $total, logic $logic, flops $flops, SLVT $slvt, area [format %.1f $area] um2"
