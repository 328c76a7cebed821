# Hand-off constraints

set layout_dir $::env(LAYOUT_DIR)
source [file join [file dirname [info script]] corners.tcl]
read_db $layout_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] parasitics.tcl]
read_spef $layout_dir/6_final_[lindex $corners 0].spef

# Write the constraints as the timer holds them
# The port budgets then name their reference registers outright, so the file needs no helper
# procedures of the sign-off setup.
set written $::env(VIEW_FILE).written
write_sdc -no_timestamp -digits 4 $written

# Replace the writer's header with a title
set input [open $written r]
set output [open $::env(VIEW_FILE) w]
puts $output "# [[ord::get_db_block] getName] constraints of the $::env(VIEW_MODE) mode, written by make views (flow/write_constraints.tcl)"
while {[gets $input line] >= 0} {
  if {[regexp {^# (generated-by|libraries):} $line]} {
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $written
puts "Views: constraints $::env(VIEW_MODE) $::env(VIEW_FILE)"
