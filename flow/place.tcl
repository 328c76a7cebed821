# Placement

set layout_dir $::env(LAYOUT_DIR)
source [file join [file dirname [info script]] libraries.tcl]
read_db $layout_dir/2_4_scan.odb
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] parasitics.tcl]

# Placement settings
# Repair uses no fractional drives, clock gates or DFFHQx4. Scan flops stay free so that
# repair can size the swapped flops, which all came in at the drive of their plain twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set place_density 0.70

# Place globally with timing and routing in view
global_placement -timing_driven -routability_driven -density $place_density

# Move the spare groups into their regions
# Each region's registers are cut into as many slices along x as it has groups, and each
# group is set down in a row at the centre of its slice, for the legalizer to settle.
set block [ord::get_db_block]
set spare_patterns {
  layer1 {^u_datapath\.u_layer1\.}  layer2 {^u_datapath\.u_layer2\.}  layer3 {^u_datapath\.u_layer3\.}
  feature {^u_datapath\.u_feature\.}  activation1 {^u_datapath\.u_activation1\.}
  activation2 {^u_datapath\.u_activation2\.}  output {^u_datapath\.u_output_stage\.}
  control {^u_(control|command)\.}  capture {^u_capture\.}
}
set spare_groups [dict create]
set region_points [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(spare_([a-z0-9]+)_[0-9]+)_} $name -> group region]} {
    dict lappend spare_groups $region $group $inst
    continue
  }
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  foreach {region pattern} $spare_patterns {
    if {[regexp $pattern $name]} {
      set box [$inst getBBox]
      dict lappend region_points $region [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      break
    }
  }
}
# Keep a group's row clear of the macros and their halos
# A slice's centre can fall on a macro or its halo, and the legalizer then splits the row to both
# sides of it, further apart than a spare group may spread. Where no clear row lies within ten
# moves, as in a channel narrower than a row, the group stays at the centre.
set macro_boxes {}
set macro_halo_x [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
set macro_halo_y [expr {round(2.2 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $macro_halo_x}] [expr {[$box yMin] - $macro_halo_y}] \
      [expr {[$box xMax] + $macro_halo_x}] [expr {[$box yMax] + $macro_halo_y}]]
  }
}

proc clear_of_macros {x y width height macro_boxes} {
  set start [list $x $y]
  for {set step 0} {$step < 10} {incr step} {
    set moved 0
    foreach box $macro_boxes {
      lassign $box left bottom right top
      if {$x + $width <= $left || $x >= $right || $y + $height <= $bottom || $y >= $top} {
        continue
      }
      set moves [list [list [expr {$left - $width - $x}] 0] [list [expr {$right - $x}] 0] \
        [list 0 [expr {$bottom - $height - $y}]] [list 0 [expr {$top - $y}]]]
      set best [lindex [lsort -integer -index 2 [lmap move $moves {
        list {*}$move [expr {abs([lindex $move 0]) + abs([lindex $move 1])}]
      }]] 0]
      incr x [lindex $best 0]
      incr y [lindex $best 1]
      set moved 1
    }
    if {!$moved} {
      return [list $x $y]
    }
  }
  puts "Spares: no row clear of the macros near $start, the group stays there"
  return $start
}

dict for {region members} $spare_groups {
  set groups [dict create]
  foreach {group inst} $members {
    dict lappend groups $group $inst
  }
  if {![dict exists $region_points $region]} {
    error "spare region $region has no registers"
  }
  set points [lsort -integer -index 0 [dict get $region_points $region]]
  set count [dict size $groups]
  set index 0
  foreach group [lsort [dict keys $groups]] {
    set slice [lrange $points [expr {$index * [llength $points] / $count}] [expr {($index + 1) * [llength $points] / $count - 1}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $slice {lindex $point 0}]] / double([llength $slice]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $slice {lindex $point 1}]] / double([llength $slice]))}]
    set width [tcl::mathop::+ {*}[lmap inst [dict get $groups $group] {[$inst getMaster] getWidth}]]
    set height [[[lindex [dict get $groups $group] 0] getMaster] getHeight]
    lassign [clear_of_macros $x $y $width $height $macro_boxes] x y
    foreach inst [dict get $groups $group] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
    }
    incr index
  }
  puts [format "Spares: %2d groups in %-11s over %5d registers" $count $region [llength $points]]
}

# Move the clock gates beside their loads
# A macro's gate goes next to the macro's clock pin, so that the gated net stays short and
# the tree reaches the gate as it reached the pin. A register group's gate goes to the
# centre of its registers. The legalizer settles both.
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    error "clock gate [$inst getName] drives nothing"
  }
  set points {}
  set macro_pin ""
  foreach load [$net getITerms] {
    if {$load eq $output} {
      continue
    }
    set load_inst [$load getInst]
    if {[[$load_inst getMaster] isBlock]} {
      set macro_pin $load
    }
    set box [$load_inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {$macro_pin ne ""} {
    lassign [$macro_pin getAvgXY] found x y
    if {!$found} {
      error "no location for [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]"
    }
    set x [expr {$x - [[$inst getMaster] getWidth] - 2 * [$block getDbUnitsPerMicron]}]
  } elseif {[llength $points] > 0} {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  } else {
    continue
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr gate_count
}
puts [format "Clock gates: %d set beside their loads" $gate_count]

# Buffer the ports
# Every port that switches gets its own buffer, so that the outside load and
# driver meet a known cell rather than the logic behind the pin.
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout
# Ports under case analysis are buffered too, so that scan_en gets its tree. The
# router's own option for that comes from REPAIR_ARGS.
set repair_options [expr {[info exists ::env(REPAIR_ARGS)] ? $::env(REPAIR_ARGS) : ""}]
estimate_parasitics -placement
repair_design {*}$repair_options

# Legalize and improve
detailed_placement
improve_placement

# Repair setup with ideal clocks and legalize again
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Report timing with ideal clocks
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1

write_db $layout_dir/3_place.odb
write_def $layout_dir/3_place.def
