# Final views

set layout_dir $::env(LAYOUT_DIR)
set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] corners.tcl]
read_db $layout_dir/5_3_eco.odb

# Write the database, DEF and netlist
# They are written ahead of extraction, which drops the router's patches.
write_db $layout_dir/6_final.odb
write_def $layout_dir/6_final.def
write_verilog $layout_dir/6_final.v

# Extract parasitics for each corner
# The kit has one set of extraction rules, so both corners get the same SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
  write_spef $layout_dir/6_final_$corner.spef
}
