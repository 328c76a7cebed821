# Slow and fast corner libraries

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# Load each corner, standard cells before macros
# Where the kit ships two releases of a library, the older one is read, as at the slow corner.
# The macros have a typical view only, so both corners read the same file; the SDC widens their derate.
source [file join [file dirname [info script]] macros.tcl]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss ff"}]
define_corners {*}$corners
foreach corner $corners {
  set suffix [string toupper $corner]
  foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_*.lib*]]
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
