# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source [file join [file dirname [info script]] macros.tcl]
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Draw cells and macros without the supply wires
# Cells show only at full size, so the picture is scaled down afterwards.
save_image -width 2400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
