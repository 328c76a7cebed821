# Hold closure ECO and threshold recovery of the 491.52 Msample/s grade

# Run revision B's hold ECO first
source [file join [file dirname [info script]] eco.tcl]

# Return SLVT cells to LVT where setup allows
# The repair stages pick SLVT for any path under their margin, and at this clock that left
# 45% of the cells SLVT, against the specification's 25%, while most of them sat on paths
# with over 60 ps of slack. The swap keeps each cell's footprint and pins, so the routing
# stands. Cells are swapped in steps of falling slack, and a swap is taken back when a
# path through it falls under the floor. Every cell that drives a clock keeps its
# threshold: the tree's buffers, which hold its insertion delay, and the clock muxes and
# gates, whose delay the scan balance above has already counted. A clock mux swapped after
# the balance moves the hclk tree against the core tree in scan shift.
set recover_floor 25.0
set recover_steps {200 120 80 60 45 35}
set tree_names {^(clkbuf|clkload|hclk_delay|clk_div4_out_delay)}
set clock_drivers [dict create]
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] > 0} {
      dict set clock_drivers [get_full_name $inst] 1
    }
  }
}
puts "Threshold recovery: [dict size $clock_drivers] cells drive a clock and keep their threshold"

proc count_slvt {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

proc worst_slack_at {check scene} {
  return [get_property [lindex [find_timing_paths -path_delay $check -scenes $scene -sort_by_slack] 0] slack]
}

proc output_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

lassign [count_slvt] slvt_before cells
puts [format "Threshold recovery: %d of %d cells SLVT (%.1f%%), setup at SS %.1f ps" \
  $slvt_before $cells [expr {100.0 * $slvt_before / $cells}] [worst_slack_at max ss]]

foreach step $recover_steps {
  # Swap every SLVT cell whose paths keep more than the step
  set swapped [dict create]
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![string match *_SL $master] || [string match FILLER* $master] || [regexp $tree_names [get_name $inst]]
        || [dict exists $clock_drivers [get_full_name $inst]]} {
      continue
    }
    set twin [get_lib_cells -quiet */[string range $master 0 end-2]L]
    if {[llength $twin] == 0 || [output_slack $inst] <= $step} {
      continue
    }
    replace_cell $inst [lindex $twin 0]
    dict set swapped [get_full_name $inst] $master
  }

  # Take back the swaps on every path under the floor
  set taken_back 0
  for {set round 0} {$round < 20} {incr round} {
    set paths [find_timing_paths -path_delay max -scenes ss -slack_max $recover_floor -group_path_count 5000 \
      -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      break
    }
    set reverted 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set name [get_full_name [get_property [get_property $point pin] instance]]
        if {[dict exists $swapped $name]} {
          replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $swapped $name]] 0]
          dict unset swapped $name
          incr reverted
        }
      }
    }
    incr taken_back $reverted
    if {$reverted == 0} {
      break
    }
  }
  puts [format "Threshold recovery: step %3.0f ps, %5d cells to LVT, %4d taken back, setup at SS %.1f ps" \
    $step [expr {[dict size $swapped] + $taken_back}] $taken_back [worst_slack_at max ss]]
}

lassign [count_slvt] slvt_after cells
puts [format "Threshold recovery: %d of %d cells SLVT (%.1f%%), setup at SS %.1f ps, hold at FF %.1f ps" \
  $slvt_after $cells [expr {100.0 * $slvt_after / $cells}] [worst_slack_at max ss] [worst_slack_at min ff]]

write_db $layout_dir/5_3_eco.odb
write_def $layout_dir/5_3_eco.def
