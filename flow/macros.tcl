# Macro masters of the level

# The ten-macro derivative names its capture macro in CAPTURE_MACRO
set coefficient_macro fakeram7_64x256
set capture_macro fakeram_256x64
if {[info exists ::env(CAPTURE_MACRO)] && $::env(CAPTURE_MACRO) ne ""} {
  set capture_macro $::env(CAPTURE_MACRO)
}
set macro_masters [list $coefficient_macro $capture_macro]
