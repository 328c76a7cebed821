# Final views of the metal-only change

set layout_dir $::env(LAYOUT_DIR)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $layout_dir/6_final.def

# Write the database and netlist
write_db $layout_dir/6_final.odb
write_verilog $layout_dir/6_final.v

# Extract parasitics for each corner
# The kit has one set of extraction rules, so both corners get the same SPEF.
source [file join [file dirname [info script]] corners.tcl]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
  write_spef $layout_dir/6_final_$corner.spef
}
