# Hold closure ECO

set layout_dir $::env(LAYOUT_DIR)
set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] corners.tcl]
read_db $layout_dir/5_route.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $layout_dir/reports

# Targets in ps
# Flat timing at the top reads hold 4 to 6 ps worse than the block alone, and sign-off read
# single endpoints up to 3 ps worse than this session, so the block aims well above 12 ps.
# A candidate keeps 40 ps of setup at SS behind its delay cell, so that rerouting cannot
# turn it into the worst setup path.
set hold_target 18.0
set setup_floor 40.0
set max_rounds 3

# Delay cells by size, with their delay in ps at FF and SS on a short net of this layout
set delay_cells {
  HB1xp67_ASAP7_75t_R 14 30
  HB2xp67_ASAP7_75t_R 23 49
  HB3xp67_ASAP7_75t_R 33 73
  HB4xp67_ASAP7_75t_R 43 90
}

# Drive far loads with a buffer
# A delay cell that cannot stand near its load, such as a macro pin in a blocked channel,
# broke the slew limit on about 35 um of wire. Beyond this distance in um it becomes a buffer.
set far_load 20.0
set far_load_cell BUFx2_ASAP7_75t_R

# Load the functional mode at both corners
set_mode func
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] parasitics.tcl]

# Add scan shift at the fast corner
# A scene of its own keeps the shift constraints beside the functional ones, and its port
# budgets follow the fast corner alone, as in a session that loads only that corner.
set fast_libraries [concat [lmap library [get_libs *_FF_*] {get_name $library}] $macro_masters]
set_mode scan_shift
define_scene scan_ff -mode scan_shift -liberty $fast_libraries
read_sdc $::env(SCAN_SDC_FILE)
set_mode func
set scenes {ss ff scan_ff}
set hold_scenes {ff scan_ff}

# Extract the routed wires for every scene
proc extract_for_timing {} {
  global layout_dir platform scenes
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $layout_dir/5_3_eco.spef
  foreach scene $scenes {
    read_spef -corner $scene $layout_dir/5_3_eco.spef
  }
}

# Report worst slack and limits of each scene
proc report_scenes {label} {
  global scenes hold_target
  foreach scene $scenes {
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $scene -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $scene -sort_by_slack] 0] slack]
    set short [llength [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $hold_target]]
    puts [format "ECO %s: %-7s setup %7.1f ps, hold %6.1f ps, %d endpoints under %.0f ps" \
      $label $scene $setup $hold $short $hold_target]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scenes
}

# Collect the endpoints under the hold target, each with its worst slack at FF in either mode
proc short_endpoints {} {
  global hold_scenes hold_target
  set found [dict create]
  foreach scene $hold_scenes {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $hold_target -sort_by_slack] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $found $name] || $slack < [dict get $found $name]} {
        dict set found $name $slack
      }
    }
  }
  return $found
}

# Legalize the new cells alone
# Every other cell is locked for the placer, so that no routed neighbour moves.
proc legalize {new_cells} {
  global block
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

extract_for_timing
report_scenes before
set setup_before [get_property [lindex [find_timing_paths -path_delay max -scenes ss -sort_by_slack] 0] slack]
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7

# Balance the hclk tree against the core tree in scan shift, on the levels that ask for it
if {[info exists ::env(SCAN_BALANCE)] && $::env(SCAN_BALANCE) eq "1"} {
  source [file join [file dirname [info script]] scan_balance.tcl]
}

set report [open $layout_dir/reports/5_3_eco.rpt w]
puts $report "# endpoint, hold slack at FF (ps), setup slack (ps), then the cell, its load distance (um) and name, or why it was left"
set left [dict create]
set inserted 0
set routed 0
set round 0
while {$round < $max_rounds} {
  incr round
  set endpoints [dict filter [short_endpoints] script {name slack} {expr {![dict exists $left $name]}}]
  if {[dict size $endpoints] == 0} {
    break
  }
  puts "ECO round $round: [dict size $endpoints] endpoints under $hold_target ps"
  global_route -start_incremental

  # Insert a delay cell at each data pin whose setup side has room
  set touched_nets {}
  set new_cells [dict create]
  dict for {name slack} $endpoints {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts $report [format "%s %.1f - port, left as it is" $name $slack]
      dict set left $name $slack
      continue
    }
    set setup_path [lindex [find_timing_paths -path_delay max -to $pin -scenes ss] 0]
    set setup_room [expr {$setup_path eq "" ? 1e6 : [get_property $setup_path slack]}]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]

    # Leave clock nets and the synchronizers' data pins alone
    # A delay cell between two synchronizer stages would break the chain that the crossing
    # check traces. Their scan inputs are buffered, since scan paths are no part of it.
    if {[$net getSigType] eq "CLOCK"} {
      puts $report [format "%s %.1f %.1f clock net, left as it is" $name $slack $setup_room]
      dict set left $name $slack
      continue
    }
    if {[string match *_sync.* $name] && [[$iterm getMTerm] getName] ne "SI"} {
      puts $report [format "%s %.1f %.1f synchronizer stage, left as it is" $name $slack $setup_room]
      dict set left $name $slack
      continue
    }

    # Take the smallest cell that covers the missing hold, if the setup floor stays
    set missing [expr {$hold_target - $slack}]
    foreach {cell fast_delay slow_delay} $delay_cells {
      if {$fast_delay >= $missing} {
        break
      }
    }
    if {$setup_room - $slow_delay < $setup_floor} {
      puts $report [format "%s %.1f %.1f no setup room for %s, left as it is" $name $slack $setup_room $cell]
      dict set left $name $slack
      continue
    }
    lappend touched_nets [$net getName]
    set new_cell [get_full_name [insert_buffer -buffer_cell $cell -load_pins $pin \
      -buffer_name eco_hold -net_name eco_hold_net]]
    dict set new_cells $new_cell [list $name $slack $setup_room $cell $iterm]
  }
  puts "ECO round $round: [dict size $new_cells] delay cells inserted"
  if {[dict size $new_cells] == 0} {
    global_route -end_incremental
    break
  }
  legalize $new_cells

  # Swap delay cells with far loads for buffers
  set swapped 0
  dict for {new_cell record} $new_cells {
    lassign $record name slack setup_room cell iterm
    set output [[$block findInst $new_cell] findITerm Y]
    lassign [$output getAvgXY] found x y
    lassign [$iterm getAvgXY] found load_x load_y
    set distance [expr {double(abs($x - $load_x) + abs($y - $load_y)) / $dbu}]
    if {$distance > $far_load} {
      replace_cell [get_cells $new_cell] $far_load_cell
      set cell $far_load_cell
      incr swapped
    }
    puts $report [format "%s %.1f %.1f %s %.1f %s" $name $slack $setup_room $cell $distance $new_cell]
  }
  flush $report
  if {$swapped > 0} {
    puts "ECO round $round: $swapped delay cells with far loads swapped for $far_load_cell"
    legalize $new_cells
  }
  incr inserted [dict size $new_cells]

  # Remove the wires of every net whose pins changed, then route them again
  foreach new_cell [dict keys $new_cells] {
    lappend touched_nets [[[[$block findInst $new_cell] findITerm Y] getNet] getName]
  }
  foreach name $touched_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $layout_dir/reports/5_3_eco_congestion.rpt
  detailed_route -output_drc $layout_dir/reports/5_3_eco_drc.rpt -verbose 1
  incr routed

  extract_for_timing
  report_scenes "round $round"
}
close $report

# Check the layout as it stands when no round routed
if {$routed == 0} {
  detailed_route -output_drc $layout_dir/reports/5_3_eco_drc.rpt -verbose 1
}

# Count the router's violations
# The layout is written either way, and the make rule fails on any violation left.
set drc [open $layout_dir/reports/5_3_eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
puts "ECO detailed route: $violations violations"

# Fill the rows again
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Report the result
report_scenes after
set setup_after [get_property [lindex [find_timing_paths -path_delay max -scenes ss -sort_by_slack] 0] slack]
puts [format "ECO: %d delay cells in %d routed rounds, %d endpoints under %.0f ps left as they are" \
  $inserted $routed [dict size $left] $hold_target]
puts [format "ECO: setup at SS %.1f ps before, %.1f ps after" $setup_before $setup_after]
report_design_area
file delete $layout_dir/5_3_eco.spef

write_db $layout_dir/5_3_eco.odb
write_def $layout_dir/5_3_eco.def
