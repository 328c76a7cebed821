# Routing of the changed nets with every other net held

set layout_dir $::env(LAYOUT_DIR)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $layout_dir/eco_unrouted.def

set block [ord::get_db_block]
set list [open $layout_dir/eco_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $list]] \n] {
  dict set changed $name 1
}
close $list

# Hold every other net as special wiring
# The router then takes their shapes as fixed and routes only the changed nets, so that no
# other wire moves and the masks above the changed nets' layers stay as they are.
set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  set shape_iterator [odb::dbWireShapeItr]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      odb::dbSBox_create $special_wire $via $x $y NONE
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO route: $held nets held with $shapes shapes, [dict size $changed] nets to route"

# Route the changed nets below M6
set_routing_layers -signal M2-M5 -clock M2-M5
global_route -congestion_report_file $layout_dir/reports/eco_congestion.rpt
detailed_route -output_drc $layout_dir/reports/eco_drc.rpt -verbose 1

# Count the router's violations
set drc [open $layout_dir/reports/eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
puts "ECO detailed route: $violations violations"

write_def $layout_dir/eco_routed.def
