# Block timing model

set layout_dir $::env(LAYOUT_DIR)
source [file join [file dirname [info script]] corners.tcl]
read_db $layout_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] parasitics.tcl]
set corner [lindex $corners 0]
read_spef $layout_dir/6_final_$corner.spef

# Write the Liberty view, named after its file
# The session holds one corner, since with several every view gets the slow corner's delays.
set library [file rootname [file tail $::env(VIEW_FILE)]]
write_timing_model -library_name $library -cell_name [[ord::get_db_block] getName] $::env(VIEW_FILE)
puts "Views: timing model $library $::env(VIEW_FILE)"
