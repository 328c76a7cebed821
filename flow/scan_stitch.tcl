# Scan chain stitching

set layout_dir $::env(LAYOUT_DIR)
read_db $layout_dir/3_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port $name is missing or drives no net"
  }
  return [$bterm getNet]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    incr count [$iterm isInputSignal]
  }
  return $count
}

proc total_wire {block} {
  set total 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$net getTermBBox]
    if {[$box dx] >= 0 && [$box dy] >= 0} {
      incr total [expr {[$box dx] + [$box dy]}]
    }
  }
  return $total
}

# Measure the wire before stitching
set wire_before [total_wire $block]

# Find the root of each flop's clock tree
# The core mux tree, with both divider gates below it, counts as one tree. The functional
# crossings among clk_core, clk_div2 and clk_div4 already hold its leaves within 60 ps of
# each other, and in scan shift the gates are held open. The hclk mux tree is balanced
# against nothing, so a chain that moves between the two trees passes a lockup latch.
proc clock_root {net} {
  for {set step 0} {$step < 20} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
  error "clock net [$net getName] does not end at a root"
}

# Sort the scan flops by tree
set flops {}
set tree_of [dict create]
set tree_size [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "scan flop [$inst getName] has no clock"
  }
  set root [clock_root $clock]
  lappend flops $inst
  dict set tree_of [$inst getName] $root
  dict incr tree_size $root
}
dict for {root count} $tree_size {
  puts [format "Scan trees: %5d flops under %s" $count $root]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "only $flop_count scan flops were found"
}

# Pair each synchronizer's first stage with its second
# Each pair goes into a chain as one unit, first stage ahead, so that no chain ends on a
# first stage and a first stage feeds no flop but its own second stage.
set synchronizers {
  u_control.u_status_sync u_capture.u_sync u_command.u_request_sync
  u_clock_reset.u_core_reset_sync u_clock_reset.u_hclk_reset_sync
}
set first_stage [dict create]
set second_stage [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {![regexp {^(.+)\.(stage|q|reset_out)((?:\\?\[[0-9]+\\?\])?)\$} $name -> prefix register index]} {
    continue
  }
  if {$prefix ni $synchronizers} {
    continue
  }
  set key "$prefix [string map {\\ {}} $index]"
  if {$register eq "stage"} {
    dict set first_stage $key $inst
  } else {
    dict set second_stage $key $inst
  }
}
# Check that every two-flop synchronizer was found
foreach prefix {u_control.u_status_sync u_capture.u_sync u_command.u_request_sync} {
  if {[llength [dict filter $first_stage key "$prefix *"]] == 0} {
    error "no scan flop of synchronizer $prefix was found"
  }
}
# Check each pair and note its order
set paired [dict create]
dict for {key inst} $first_stage {
  if {![dict exists $second_stage $key]} {
    error "synchronizer stage $key has no second stage"
  }
  set second [dict get $second_stage $key]
  if {[dict get $tree_of [$inst getName]] ne [dict get $tree_of [$second getName]]} {
    error "synchronizer $key has its stages on two clock trees"
  }
  dict set paired [$inst getName] $second
  dict set paired [$second getName] {}
}
puts "Scan synchronizers: [dict size $first_stage] first stages kept ahead of their second stages"

# Order the units along a Hilbert curve over the core
proc hilbert_index {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set half [expr {$side >> 1}]} {$half > 0} {set half [expr {$half >> 1}]} {
    set right [expr {($x & $half) > 0}]
    set up [expr {($y & $half) > 0}]
    incr index [expr {$half * $half * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set core [$block getCoreArea]
set order 10
set grid_last [expr {(1 << $order) - 1}]
set units_of [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $paired $name]} {
    set second [dict get $paired $name]
    if {$second eq ""} {
      continue
    }
    set members [list $inst $second]
  } else {
    set members [list $inst]
  }
  lassign [center_of $inst] x y
  set grid_x [expr {int(double($x - [$core xMin]) / [$core dx] * $grid_last)}]
  set grid_y [expr {int(double($y - [$core yMin]) / [$core dy] * $grid_last)}]
  set grid_x [expr {min(max($grid_x, 0), $grid_last)}]
  set grid_y [expr {min(max($grid_y, 0), $grid_last)}]
  dict lappend units_of [dict get $tree_of $name] [list [hilbert_index $order $grid_x $grid_y] $members]
}
dict for {root units} $units_of {
  dict set units_of $root [lsort -integer -index 0 $units]
}

# Join the trees into one sequence
# The largest tree gives the sequence. Each other tree goes in whole at the chain start
# nearest along the curve to its own middle, so that it costs at most one lockup.
set targets {}
for {set chain 0} {$chain <= $chain_count} {incr chain} {
  lappend targets [expr {($chain * $flop_count + $chain_count / 2) / $chain_count}]
}
set roots [dict keys [lsort -stride 2 -index 1 -integer -decreasing $tree_size]]
set sequence [dict get $units_of [lindex $roots 0]]
foreach root [lrange $roots 1 end] {
  set block_units [dict get $units_of $root]
  set middle [lindex $block_units [expr {[llength $block_units] / 2}] 0]
  set best_position 0
  set best_gap ""
  set position 0
  set count 0
  foreach target [lrange $targets 0 end-1] {
    while {$position < [llength $sequence] && $count < $target} {
      incr count [llength [lindex $sequence $position 1]]
      incr position
    }
    set here [lindex $sequence [expr {min($position, [llength $sequence] - 1)}] 0]
    set gap [expr {abs($here - $middle)}]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best_gap $gap
      set best_position $position
    }
  }
  set sequence [linsert $sequence $best_position {*}$block_units]
}

# Cut the sequence into chains of nearly equal length
set chains {}
set members {}
set count 0
set target_index 1
foreach unit $sequence {
  if {$count >= [lindex $targets $target_index] && [llength $members] > 0} {
    lappend chains $members
    set members {}
    incr target_index
  }
  lappend members {*}[lindex $unit 1]
  incr count [llength [lindex $unit 1]]
}
lappend chains $members
if {[llength $chains] != $chain_count} {
  error "the sequence was cut into [llength $chains] chains, not $chain_count"
}

# Find the cells for lockups and output gates
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
if {$lockup_master eq "NULL" || $gate_master eq "NULL" || $port_buffer_master eq "NULL"} {
  error "DLLx1_ASAP7_75t_L, AND2x2_ASAP7_75t_L or BUFx2_ASAP7_75t_L is not in the libraries"
}
set scan_mode [port_net $block scan_mode]

# Remove the tie-off drivers of scan_out
set ties {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set out_net [port_net $block "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    set master_name [[$driver getMaster] getName]
    if {[string match TIE* $master_name]} {
      odb::dbInst_destroy $driver
      continue
    }
    if {![string match BUF* $master_name]} {
      error "scan_out\[$chain\] is driven by $master_name [$driver getName], not by a tie-off"
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    if {$input ne "NULL" && $input ni $ties} {
      lappend ties $input
    }
  }
}
foreach net $ties {
  if {[input_count $net] == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# Stitch each chain
# SDFHx1 has only QN, so every flop inverts the bit it passes on. A lockup is clocked from
# the launching flop's net. DLLx1 is open while that clock is low, so it holds the bit
# through the high phase, and a later capture edge on the other tree still takes the old bit.
set map_lines {}
set summary_lines {}
set link_wire 0
set lockup_total 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [port_net $block "scan_in\[$chain\]"]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set from [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set previous ""
  set element 0
  set lockups 0
  foreach inst [lindex $chains $chain] {
    set here [center_of $inst]
    if {$previous ne "" && [dict get $tree_of [$previous getName]] ne [dict get $tree_of [$inst getName]]} {
      set name "scan_lockup_${chain}_$lockups"
      set lockup [odb::dbInst_create $block $lockup_master $name]
      set lockup_out [odb::dbNet_create $block "${name}_q"]
      [$lockup findITerm D] connect $net
      [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$lockup findITerm Q] connect $lockup_out
      set middle [list [expr {([lindex $from 0] + [lindex $here 0]) / 2}] [expr {([lindex $from 1] + [lindex $here 1]) / 2}]]
      $lockup setLocation {*}$middle
      $lockup setPlacementStatus PLACED
      incr link_wire [distance $from $middle]
      set from $middle
      set net $lockup_out
      lappend map_lines "$chain $element $name [$lockup_master getName] no"
      incr element
      incr lockups
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    incr link_wire [distance $from $here]
    lappend map_lines "$chain $element [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] yes"
    incr element
    set from $here
    set net [[$inst findITerm QN] getNet]
    set previous $inst
  }

  # Gate the chain output with scan_mode and buffer the port
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set box [[lindex [$out_bterm getBPins] 0] getBBox]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_mode
  [$gate findITerm Y] connect $gated_net
  set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  [$port_buffer findITerm A] connect $gated_net
  [$port_buffer findITerm Y] connect [$out_bterm getNet]
  set gate_place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {max([$box yMin], [$core yMin])}]]
  $gate setLocation {*}$gate_place
  $gate setPlacementStatus PLACED
  $port_buffer setLocation {*}$gate_place
  $port_buffer setPlacementStatus PLACED
  incr link_wire [expr {[distance $from $gate_place] + [distance $gate_place [list [$box xMin] [$box yMin]]]}]
  lappend map_lines "$chain $element scan_out_gate_$chain [$gate_master getName] no"

  set length [llength [lindex $chains $chain]]
  lappend lengths $length
  incr lockup_total $lockups
  set inverting [expr {$length % 2 ? "yes" : "no"}]
  lappend summary_lines "chain $chain flops $length lockups $lockups inverting $inverting"
  puts [format "Scan chain %2d: %4d flops, lockups %d, %s" $chain $length $lockups \
    [expr {$inverting eq "yes" ? "inverting" : "not inverting"}]]
}

# Connect the new cells to the supplies and legalize them
global_connect
detailed_placement
check_placement -verbose

# Check the scan_en tree
# Every scan flop must see scan_en through buffers and inverter pairs only, and no net of
# the tree may drive more than fanout_limit pins.
set fanout_limit 64
set reached 0
set inverted 0
set tree_cells 0
set widest 0
set depth 0
set frontier [list [list [port_net $block scan_en] 0 0]]
while {[llength $frontier] > 0} {
  set next {}
  foreach entry $frontier {
    lassign $entry net parity level
    set depth [expr {max($depth, $level)}]
    set fanout [input_count $net]
    set widest [expr {max($widest, $fanout)}]
    if {$fanout > $fanout_limit} {
      error "scan_en net [$net getName] drives $fanout pins, more than $fanout_limit"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SE"} {
        incr reached
        incr inverted $parity
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        incr tree_cells
        set flip [string match INV* $master_name]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$parity ^ $flip}] [expr {$level + 1}]]
          }
        }
      }
    }
  }
  set frontier $next
}
puts "Scan enable: $tree_cells buffers and inverters, $depth levels, widest net $widest pins,\
  $reached of $flop_count scan flops reached"
if {$reached != $flop_count || $inverted > 0} {
  error "scan_en reaches $reached of $flop_count scan flops, $inverted of them inverted"
}

# Report the chains and the wire they add
set wire_after [total_wire $block]
puts [format "Scan chains: %d flops in %d chains of %d to %d, lockups %d" $flop_count $chain_count \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $lockup_total]
puts [format "Scan wire: %.0f um along the chains, %.0f um added to the total HPWL" \
  [expr {$link_wire / double($dbu)}] [expr {($wire_after - $wire_before) / double($dbu)}]]

# Write the chain map
set map [open $layout_dir/scan_chains.txt w]
puts $map "# Scan chain map, written by flow/scan_stitch.tcl"
puts $map "# chain N flops LENGTH lockups COUNT inverting yes|no"
puts $map [join $summary_lines \n]
puts $map "# chain order instance master inverting"
puts $map [join $map_lines \n]
close $map

write_db $layout_dir/3_2_stitch.odb
write_def $layout_dir/3_2_stitch.def
