# scan_clk in scan shift

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] parasitics.tcl]
read_spef $::env(SPEF_FILE)
set corner [string toupper [lindex $corners 0]]

# List the cells between the port and the clock muxes
set block [ord::get_db_block]
set root_cells {}
set net [[$block findBTerm scan_clk] getNet]
while {1} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend root_cells "[$inst getName] [[$inst getMaster] getName]"
      set next [[$inst getFirstOutput] getNet]
    }
  }
  if {$next eq "NULL"} {
    break
  }
  set net $next
}
puts "Scan clock $corner: root cells [llength $root_cells]: [join $root_cells {, }]"

# Time the root at the clock mux inputs
foreach mux {u_clock_reset.u_core_clock_mux.u_cell u_clock_reset.u_hclk_mux.u_cell} {
  set pin [get_pins $mux/B1]
  puts [format "Scan clock %s: %s/B1 arrival %.1f to %.1f ps, slew %.1f ps" $corner $mux \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}

# Measure insertion and spread over the register and macro clock pins
# Arrivals carry the constraints' derates, the early ones for the earliest pin and the late ones
# for the latest and the mean.
set early {}
set late {}
foreach pin [all_registers -clock_pins] {
  if {"scan_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  lappend early [get_property $pin arrival_min_rise]
  lappend late [get_property $pin arrival_max_rise]
}
if {[llength $late] == 0} {
  error "scan_clk reaches no register"
}
set earliest [tcl::mathfunc::min {*}$early]
set latest [tcl::mathfunc::max {*}$late]
set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
puts [format "Scan clock %s: %d sinks, insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
  $corner [llength $late] $earliest $latest $mean [expr {$latest - $earliest}]]

# Report the forwarded clock's port in shift
set paths [find_timing_paths -to [get_ports clk_div4_out] -path_delay min]
if {[llength $paths] == 0} {
  error "no hold path ends on clk_div4_out"
}
puts [format "Scan clock %s: clk_div4_out hold slack %.1f ps" $corner [get_property [lindex $paths 0] slack]]
set paths [find_timing_paths -to [get_ports clk_div4_out] -path_delay max]
puts [format "Scan clock %s: clk_div4_out setup slack %.1f ps" $corner [get_property [lindex $paths 0] slack]]
