# Slow-corner libraries

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# Read standard cells before macros, whose Liberty is in ns
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib*]
}
source [file join [file dirname [info script]] macros.tcl]
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
