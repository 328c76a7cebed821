# Power grid

set layout_dir $::env(LAYOUT_DIR)
read_db $layout_dir/2_2_pins.odb

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M9 straps become the block's supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9

# Rails on M1 and M2 along the rows
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins

# Straps on M5 and M6
# The M2 to M5 vias carry the cells' current off the thin rails, so their pitch sets most of the drop.
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.6 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.672 -pitch 5.4 -offset 2.7

# Mesh on M8 and M9, joined to M6 by M7 straps
# M6 and M8 both run east-west, so they only meet through a vertical layer.
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 1.056 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 5.4

# Vias between the layers
# V6 and V7 get a 78 nm cut pitch and V8 114 nm, since the default via arrays break cut spacing.
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# M5 straps cross the macros' M4 supply bars and join the core grid's M6 straps.
source [file join [file dirname [info script]] macros.tcl]
define_pdn_grid -name macro_grid -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid macro_grid -layer M5 -width 0.12 -spacing 0.6 -pitch 5.4 -offset 1.35
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}

pdngen

write_db $layout_dir/2_3_pdn.odb
write_def $layout_dir/2_3_pdn.def
