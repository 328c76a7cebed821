# Hold closure ECO and setup recovery of the ten-macro derivative

# Run revision B's hold ECO first
source [file join [file dirname [info script]] eco.tcl]

# Speed up the paths under the setup floor by threshold swaps
# The command path from u_control.command_fields into u_command.command_ack is an hclk to
# clk_core crossing bounded by set_max_delay. Hold repair put delay cells on both ends of it for
# the hold of other paths that share those pins, and on the routed layout it missed its bound at
# SS. Each cell on a path under the floor goes one threshold faster (RVT to LVT, LVT to SLVT),
# which keeps its footprint and pins, so the routing stands. Delay cells go faster too, since
# repair also used them as buffers on long port wires (scan_in[2] into a staging lane drove
# 10.9 fF from an HB1xp67). The clock tree and the macros stay as they are, and a swap is taken
# back when hold at FF falls under the floor.
set swap_floor 15.0
set swap_hold_floor 12.0
set swap_rounds 6
set swap_keep {^(clkbuf|clkload|hclk_delay|clk_div4_out_delay)}

proc faster_twin {master} {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    return ""
  }
  if {[string match *_R $master]} {
    set twin [string range $master 0 end-1]L
  } elseif {[string match *_L $master]} {
    set twin [string range $master 0 end-1]SL
  } else {
    return ""
  }
  set cells [get_lib_cells -quiet */$twin]
  return [expr {[llength $cells] ? [lindex $cells 0] : ""}]
}

proc worst_at {check scene} {
  return [get_property [lindex [find_timing_paths -path_delay $check -scenes $scene -sort_by_slack] 0] slack]
}

puts [format "Setup recovery: setup at SS %.1f ps, hold at FF %.1f ps before" [worst_at max ss] [worst_at min ff]]
set swapped [dict create]
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes ss -slack_max $swap_floor -group_path_count 1000 \
    -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }

  # Swap every cell of the paths once a round
  set swaps 0
  foreach path $paths {
    foreach point [get_property $path points] {
      if {[catch {get_property [get_property $point pin] instance} inst] || $inst eq ""
          || [regexp $swap_keep [get_name $inst]]} {
        continue
      }
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      set twin [faster_twin $master]
      if {$twin eq "" || ([dict exists $swapped $name] && [dict get $swapped $name round] == $round)} {
        continue
      }
      if {![dict exists $swapped $name]} {
        dict set swapped $name master $master
      }
      dict set swapped $name round $round
      replace_cell $inst $twin
      incr swaps
    }
  }

  # Take back a swap on every path whose hold at FF falls under the floor
  set taken_back 0
  foreach scene {ff scan_ff} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $swap_hold_floor \
        -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        if {[catch {get_full_name [get_property [get_property $point pin] instance]} name]} {
          continue
        }
        if {[dict exists $swapped $name]} {
          replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $swapped $name master]] 0]
          dict unset swapped $name
          incr taken_back
        }
      }
    }
  }
  puts [format "Setup recovery: round %d, %d paths under %.0f ps, %d swaps, %d taken back, setup at SS %.1f ps" \
    $round [llength $paths] $swap_floor $swaps $taken_back [worst_at max ss]]
  if {$swaps == 0} {
    break
  }
}
puts [format "Setup recovery: %d cells faster, setup at SS %.1f ps, hold at FF %.1f ps, scan shift hold at FF %.1f ps" \
  [dict size $swapped] [worst_at max ss] [worst_at min ff] [worst_at min scan_ff]]

write_db $layout_dir/5_3_eco.odb
write_def $layout_dir/5_3_eco.def
