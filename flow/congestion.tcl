# Global-route congestion map

# Route with the nets, or without them to find the tracks that the macros and the power grid take
# The router counts those tracks as used. Removing the nets with the timer loaded stops the tool,
# so the second pass loads no libraries and runs in a session of its own.
set platform $::env(PLATFORM_DIR)
set with_nets [expr {$::env(CONGESTION_PASS) eq "routed"}]
if {$with_nets} {
  source [file join [file dirname [info script]] corners.tcl]
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source [file join [file dirname [info script]] macros.tcl]
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CONGESTION_DEF)
set block [ord::get_db_block]

# Load the constraints, so that the router knows the clock nets
if {$with_nets} {
  read_sdc $::env(SDC_FILE)
} else {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      odb::dbNet_destroy $net
    }
  }
}

# Route globally with the layers of the routing stage, which sets no adjustment
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -verbose

# Write the die and the macro outlines in um
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
set map [open $::env(CONGESTION_MAP) w]
set die [$block getDieArea]
puts $map [join [list die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] ,]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $map [join [list macro [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] ,]
  }
}

# Write usage and capacity of each gcell on every signal layer
set layers [lmap name {M2 M3 M4 M5 M6 M7} {[ord::get_db_tech] findLayer $name}]
set grid [$block getGCellGrid]
set xs [concat [$grid getGridX] [$die xMax]]
set ys [concat [$grid getGridY] [$die yMax]]
puts $map [join [concat layers [lmap layer $layers {$layer getName}]] ,]
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set row [list gcell [um [lindex $xs $i]] [um [lindex $ys $j]] [um [lindex $xs $i+1]] [um [lindex $ys $j+1]]]
    foreach layer $layers {
      lappend row [$grid getUsage $layer $i $j] [$grid getCapacity $layer $i $j]
    }
    puts $map [join $row ,]
  }
}
close $map
puts "Congestion map: $::env(CONGESTION_PASS) pass, [expr {[llength $xs] - 1}] x [expr {[llength $ys] - 1}] gcells"
