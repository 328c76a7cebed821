# Timing of the registers that the metal-only change touched

set layout_dir $::env(LAYOUT_DIR)
source [file join [file dirname [info script]] corners.tcl]
read_db $layout_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] parasitics.tcl]
set corner [lindex $corners 0]
read_spef $layout_dir/6_final_$corner.spef

# Collect the register data and clock pins that the change connected
set endpoints {}
set table [open $layout_dir/reports/eco_connections.tsv]
foreach line [split [read $table] \n] {
  lassign [split $line \t] cell pin before after
  if {$pin ni {D CLK} || [string match #* $line]} {
    continue
  }
  set flop [get_cells -quiet $cell]
  if {$flop ne "" && [get_property $flop is_sequential]} {
    lappend endpoints $cell
  }
}
close $table
set endpoints [lsort -unique $endpoints]

# Report the worst setup and hold into and out of each one
set report [open $::env(ECO_PATHS_FILE) w]
puts $report [join {register corner setup_in_ps hold_in_ps setup_out_ps hold_out_ps} \t]
proc worst {delay args} {
  set path [lindex [find_timing_paths -path_delay $delay {*}$args -sort_by_slack] 0]
  if {$path eq ""} {
    return -
  }
  return [format %.1f [get_property $path slack]]
}
foreach cell $endpoints {
  set inputs [get_pins $cell/D]
  set outputs [get_pins $cell/QN]
  set row [list $cell $corner [worst max -to $inputs] [worst min -to $inputs] \
    [worst max -from $outputs] [worst min -from $outputs]]
  puts $report [join $row \t]
  puts "ECO paths: [join $row {  }]"
}
close $report
puts "ECO paths: [llength $endpoints] registers at $corner"
