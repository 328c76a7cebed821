# Balance the hclk tree against the core tree on the register pairs that cross them in scan shift
#
# Sourced by flow/eco.tcl on the routed layout, after its first extraction and before its hold
# rounds, on the levels whose make rule sets SCAN_BALANCE to 1.
#
# The clock tree stage delays the hclk tree by whole HB4xp67 cells at the hclk mux output until
# the mean arrivals of clk_core and hclk meet in the functional constraints, on placement
# estimates. In scan shift scan_clk drives both trees, and the skew limit holds on every pair that
# a timed path joins, among them the pairs between the two trees: the functional crossings, which
# the shift constraints time, and the lockup latches, which launch on the falling edge. Those
# pairs join registers at the ends of both trees, not at their means. On the four routed levels
# the least worst skew over them that any delay at the hclk root could give was 50.6 to 52.4 ps
# at SS, while the delay that gives it moved by up to 13 ps between the placement estimates and
# the routed trees, so the choice is made here, on the extracted wires.
#
# The last delay cell of the chain is tried as HB1xp67 to HB4xp67 in each threshold flavour,
# twelve delays in steps of a few ps to tens of ps at SS, and the master with the least worst skew
# over the crossing pairs at SS and FF is kept; the stage's own master stays unless another is
# better by 0.05 ps. The skew is that of the clock table: the late capture arrival less the early
# launch arrival, and the late launch arrival less the early capture arrival, each less the
# pessimism of the path that both share, which ends at the driver of both mux inputs. A latch's
# launch arrival is its falling one less half the period.

set balance_block [ord::get_db_block]
set balance_sizes {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set balance_flavours {SL L R}
set balance_choices {}
foreach size $balance_sizes {
  foreach flavour $balance_flavours {
    lappend balance_choices ${size}_ASAP7_75t_$flavour
  }
}

# Time scan shift at SS in a mode of its own, beside the fast scene of flow/eco.tcl
set slow_libraries [concat [lmap library [get_libs *_SS_*] {get_name $library}] $macro_masters]
set_mode scan_slow
define_scene scan_ss -mode scan_slow -liberty $slow_libraries
read_sdc $::env(SCAN_SDC_FILE)
lappend scenes scan_ss
foreach scene {scan_ss} {
  read_spef -corner $scene $layout_dir/5_3_eco.spef
}
set balance_scenes {scan_ss scan_ff}

# Find the tree of a clock pin: the clock mux that its clock path passes
proc balance_tree {pin} {
  set net [get_nets -of_objects $pin]
  for {set step 0} {$step < 64} {incr step} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell_name [get_full_name [get_cells -of_objects $driver]]
    if {$cell_name eq "u_clock_reset.u_core_clock_mux.u_cell"} {
      return core
    }
    if {$cell_name eq "u_clock_reset.u_hclk_mux.u_cell"} {
      return hclk
    }
    set next ""
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"] {
      if {[llength [get_property $input clocks]] > 0} {
        set next $input
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [get_nets -of_objects $next]
  }
  return ""
}

# Early and late arrival of an edge of scan_clk at a pin in one scene
proc balance_arrival {pin scene edge} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  # The line of a rising edge reads "(scan_clk ^) r EARLY:LATE f ---:---", of a falling one
  # "(scan_clk v) r ---:--- f EARLY:LATE"
  set number {(-?[0-9]+\.?[0-9]*)}
  if {$edge eq "rise"} {
    set pattern "\\(scan_clk \\^\\) r $number:$number"
  } else {
    set pattern "\\(scan_clk v\\) r \[^ \]+ f $number:$number"
  }
  if {![regexp $pattern $text -> early late]} {
    error "no [string map {rise rising fall falling} $edge] scan_clk arrival at [get_full_name $pin] in $scene"
  }
  return [list $early $late]
}

# Collect the pairs between the trees
set balance_latches [dict create]
foreach pin [all_registers -level_sensitive -clock_pins] {
  dict set balance_latches [get_full_name $pin] 1
}
set balance_trees [dict create]
foreach pin [all_registers -clock_pins] {
  if {"scan_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    dict set balance_trees [get_full_name $pin] [balance_tree $pin]
  }
}
set balance_pairs [dict create]
foreach data_pin [all_registers -data_pins] {
  set captures [get_pins -of_objects [get_cells -of_objects $data_pin] -filter "is_register_clock==1"]
  foreach start [get_fanin -to $data_pin -startpoints_only] {
    set launch [get_full_name $start]
    if {![dict exists $balance_trees $launch]} {
      continue
    }
    foreach capture_pin $captures {
      set capture [get_full_name $capture_pin]
      if {![dict exists $balance_trees $capture]} {
        continue
      }
      set launch_tree [dict get $balance_trees $launch]
      set capture_tree [dict get $balance_trees $capture]
      if {$launch_tree eq "" || $capture_tree eq ""} {
        error "the scan_clk path to $launch or $capture passes no clock mux"
      }
      if {$launch_tree ne $capture_tree} {
        dict set balance_pairs "$launch $capture" 1
      }
    }
  }
}
set balance_pins [lsort -unique [concat {*}[dict keys $balance_pairs]]]
puts "Scan balance: [dict size $balance_pairs] pairs between the trees, [llength $balance_pins] clock pins"
if {[dict size $balance_pairs] == 0} {
  error "no timed pair joins the core and hclk trees in scan shift"
}
set hclk_mux_input [get_pins u_clock_reset.u_hclk_mux.u_cell/B1]
set core_mux_input [get_pins u_clock_reset.u_core_clock_mux.u_cell/B1]
if {[get_full_name [get_nets -of_objects $hclk_mux_input]] ne [get_full_name [get_nets -of_objects $core_mux_input]]} {
  error "the clock muxes' scan inputs are on different nets"
}
set balance_shared [get_pins -of_objects [get_nets -of_objects $hclk_mux_input] -filter "direction==output"]
set balance_half [expr {[get_property [get_clocks scan_clk] period] / 2.0}]

# Worst skew over the pairs between the trees in each scene, with its pair
proc balance_worst {} {
  global balance_pairs balance_pins balance_latches balance_shared balance_scenes balance_half
  set result {}
  foreach scene $balance_scenes {
    set arrivals [dict create]
    foreach name $balance_pins {
      set pin [get_pins $name]
      dict set arrivals $name rise [balance_arrival $pin $scene rise]
      if {[dict exists $balance_latches $name]} {
        lassign [balance_arrival $pin $scene fall] early late
        dict set arrivals $name fall [list [expr {$early - $balance_half}] [expr {$late - $balance_half}]]
      }
    }
    lassign [balance_arrival $balance_shared $scene rise] shared_early shared_late
    set common [expr {$shared_late - $shared_early}]
    set worst -1e9
    set worst_pair ""
    foreach key [dict keys $balance_pairs] {
      lassign $key launch capture
      set edge [expr {[dict exists $balance_latches $launch] ? "fall" : "rise"}]
      lassign [dict get $arrivals $launch $edge] launch_early launch_late
      lassign [dict get $arrivals $capture rise] capture_early capture_late
      foreach value [list [expr {$capture_late - $launch_early - $common}] [expr {$launch_late - $capture_early - $common}]] {
        if {$value > $worst} {
          set worst $value
          set worst_pair $key
        }
      }
    }
    lappend result $scene $worst $worst_pair
  }
  return $result
}

# The largest of the scenes' worst skews
proc balance_score {result} {
  return [tcl::mathfunc::max {*}[lmap {scene worst pair} $result {set worst}]]
}

proc balance_describe {result} {
  return [join [lmap {scene worst pair} $result {format "%s %.1f ps (%s)" $scene $worst $pair}] ", "]
}

# The chain of delay cells at the hclk mux output, from the mux down
proc balance_chain {} {
  global balance_block
  set chain {}
  set net [[$balance_block findInst u_clock_reset.u_hclk_mux.u_cell] findITerm Y]
  set net [$net getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match hclk_delay* [$inst getName]]} {
        set next $inst
      }
    }
    if {$next eq ""} {
      return $chain
    }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
}

# Set the chain's masters, one for each cell
proc balance_set {chain masters} {
  foreach inst $chain master $masters {
    set cell [get_cells [$inst getName]]
    unset_dont_touch $cell
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    set_dont_touch $cell
  }
}

set chain [balance_chain]
if {[llength $chain] == 0} {
  error "no hclk_delay cell follows the hclk mux"
}
set start_masters [lmap inst $chain {[$inst getMaster] getName}]
set before [balance_worst]
puts "Scan balance: before, chain $start_masters, worst [balance_describe $before]"

# Try each master on the last cell of the chain
set best_score [balance_score $before]
set best_masters $start_masters
set best_result $before
foreach master $balance_choices {
  set masters [lreplace $start_masters end end $master]
  balance_set $chain $masters
  set result [balance_worst]
  puts "Scan balance: chain $masters, worst [balance_describe $result]"
  if {[balance_score $result] < $best_score - 0.05} {
    set best_score [balance_score $result]
    set best_masters $masters
    set best_result $result
  }
}
balance_set $chain $best_masters
set final_chain [balance_chain]
puts "Scan balance: chosen chain [lmap inst $final_chain {[$inst getMaster] getName}], estimated worst [balance_describe $best_result]"

# Place and route the changed chain
if {$best_masters ne $start_masters} {
  global_route -start_incremental
  set new_cells [dict create]
  foreach inst $final_chain {
    dict set new_cells [$inst getName] 1
  }
  legalize $new_cells
  set touched [list [[[$balance_block findInst u_clock_reset.u_hclk_mux.u_cell] findITerm Y] getNet]]
  foreach inst $final_chain {
    lappend touched [[$inst findITerm Y] getNet]
  }
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $layout_dir/reports/5_3_eco_balance_congestion.rpt
  detailed_route -output_drc $layout_dir/reports/5_3_eco_drc.rpt -verbose 1
  extract_for_timing
  puts "Scan balance: routed, worst [balance_describe [balance_worst]]"
}
set_mode func
