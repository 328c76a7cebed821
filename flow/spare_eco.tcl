# Metal-only change on the spare cells

set base_dir $::env(BASE_LAYOUT_DIR)
set layout_dir $::env(LAYOUT_DIR)
read_db $base_dir/6_final.odb
file mkdir $layout_dir/reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Masks that the change leaves as they are
set held_layers {M6 M7 M8 M9}

# Index the instances by name once, without the escapes that the database keeps before brackets
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ ""} [$inst getName]] $inst
}

# Find exactly one instance whose name matches a pattern, brackets taken literally
proc find_one {pattern} {
  global instances
  set found [dict keys $instances [string map {[ \\[ ] \\]} $pattern]]
  if {[llength $found] != 1} {
    error "ECO: [llength $found] instances match $pattern, one expected"
  }
  return [dict get $instances [lindex $found 0]]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Return the cell that drives a net, or nothing for a port
proc source_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_a {inst prefix} {
  return [expr {$inst ne "" && [string match ${prefix}* [[$inst getMaster] getName]]}]
}

# Follow a net up through buffers and inverter pairs to the net that its logic gate drives
proc unbuffer {net} {
  while 1 {
    set source [source_of $net]
    if {[is_a $source BUF]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    if {[is_a $source INV]} {
      set inner [[$source findITerm A] getNet]
      set second [source_of $inner]
      if {[is_a $second INV]} {
        set net [[$second findITerm A] getNet]
        continue
      }
    }
    return $net
  }
}

# Collect a net and every net that carries it below buffers and inverter pairs
proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_a $inst BUF]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[is_a $inst INV]} {
        foreach second [[[$inst findITerm Y] getNet] getITerms] {
          if {![$second isOutputSignal] && [is_a [$second getInst] INV]} {
            lappend nets [[[$second getInst] findITerm Y] getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Return the gate that drives a net through any buffers, checked against a master pattern
proc driver {net pattern} {
  foreach iterm [[unbuffer $net] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match $pattern [[$inst getMaster] getName]]} {
        error "ECO: [$net getName] is driven by [[$inst getMaster] getName], not $pattern"
      }
      return $inst
    }
  }
  error "ECO: [$net getName] has no driving cell"
}

# Return the net of the one gate of a master pattern that reads two signals, buffered or not
proc joining {pattern first second} {
  set first_tree [buffer_tree [unbuffer $first]]
  set second_tree [buffer_tree [unbuffer $second]]
  set found {}
  foreach net $first_tree {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match $pattern [[$inst getMaster] getName]]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {$input ne $iterm && [$input getNet] in $second_tree} {
          lappend found $inst
        }
      }
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    error "ECO: [llength $found] $pattern gates join [$first getName] and [$second getName], one expected"
  }
  return [[[lindex $found 0] findITerm Y] getNet]
}

# List the layers that a net's wires use
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      dict set layers [$layer getName] 1
    }
  }
  return [dict keys $layers]
}

# Tell whether a net's wires stay on the layers that the change may rewrite
proc below_held {net} {
  global held_layers
  foreach layer [wire_layers $net] {
    if {$layer in $held_layers} {
      return 0
    }
  }
  return 1
}

# Pick the copy of a signal that a new load joins
# Of the signal's net and its buffered copies, the nearest one whose wires stay below the
# held layers is taken, since its wires are routed again. A port's own net feeds only buffers.
proc copy_for {signal inst} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 1e9
  foreach net [buffer_tree [unbuffer $signal]] {
    if {![below_held $net] || ([llength [$net getBTerms]] > 0 && ![is_a $inst BUF])} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found pin_x pin_y
      set distance [expr {abs($pin_x / $::dbu - $x) + abs($pin_y / $::dbu - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "ECO: every copy of [$signal getName] has wires on the held layers"
  }
  return $best
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Find the functional nets
# Each is reached from a register or port of the frozen netlist through buffers, and every
# gate on the way is checked, so that a different netlist stops the script instead of
# wiring the wrong net.
set arm_flop [find_one {u_control.capture_arm$*}]
set arm_next [driver [pin_net $arm_flop D] AND2x*]
set arm_mux [driver [pin_net $arm_next B] AO32x*]
set arm_enable [driver [pin_net $arm_mux B1] AND5x*]
set write_enable [unbuffer [pin_net $arm_mux B1]]
set not_reset [unbuffer [pin_net $arm_next A]]
set capture_page [unbuffer [pin_net $arm_enable B]]
set access_state [unbuffer [pin_net $arm_enable C]]
set not_running [pin_net [find_one {u_control.u_status_sync.q[1]$*}] QN]
if {[unbuffer [pin_net $arm_enable E]] ne $not_running} {
  error "ECO: the arm write is not gated by the synchronized running bit"
}
set hresetn_net [[$block findBTerm hresetn] getNet]
if {[unbuffer [pin_net [driver $not_reset AND2x*] B]] ne $hresetn_net} {
  error "ECO: [$not_reset getName] does not read hresetn"
}

set hwdata_net [[$block findBTerm {ahb_hwdata[1]}] getNet]

# Size and alignment come from the arm enable's decode, the page bits from the capture page
set fault_decode [driver [pin_net $arm_enable A] OA331x*]
set word_ok [unbuffer [pin_net $fault_decode C1]]
set access_ready [joining AND2x* $access_state $not_reset]
set page_decode [driver $capture_page AND2x*]
set upper_page [unbuffer [pin_net $page_decode B]]
set address_2 [pin_net [find_one {u_control.address[2]$*}] QN]
set address_3 [pin_net [find_one {u_control.address[3]$*}] QN]
set low_zero [joining AND2x* $address_3 $address_2]

# Read data registers
set read_1 [find_one {u_control.ahb_hrdata[1]$*}]
set read_8 [find_one {u_control.ahb_hrdata[8]$*}]
set read_9 [find_one {u_control.ahb_hrdata[9]$*}]

# Start condition of the capture, low when an armed capture sees the strobe rise
set armed_flop [find_one {u_capture.capture_armed$*}]
set not_armed [pin_net $armed_flop QN]
set strobe_low [pin_net [find_one {u_capture.u_sync.q[0]$*}] QN]
set no_start [joining OR3x* $not_armed $strobe_low]

# Clock trees of the new registers, from the registers that they join
proc clock_root {net} {
  while 1 {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$source getMaster] getName]]} {
      return $net
    }
    set net [pin_net $source A]
  }
}

# Collect the leaf nets below a root: nets that reach register clock pins
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend pending [pin_net $inst Y]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

set hclk_leaves [leaf_nets [clock_root [pin_net $arm_flop CLK]]]
set div4_leaves [leaf_nets [clock_root [pin_net $armed_flop CLK]]]
puts "ECO: hclk tree with [llength $hclk_leaves] leaf nets, clk_div4 tree with [llength $div4_leaves]"

# Collect the spare groups and their free cells
set groups [dict create]
set points [dict create]
dict for {name inst} $instances {
  if {[regexp {^(spare_([a-z0-9]+)_[0-9]+)_(.+)$} $name -> group region cell] && $cell ne "tie"} {
    dict set groups $group region $region
    dict set groups $group cells $cell $inst
    dict lappend points $group [centre $inst]
  }
}
dict for {group group_points} $points {
  set xs [lmap point $group_points {lindex $point 0}]
  set ys [lmap point $group_points {lindex $point 1}]
  dict set groups $group x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  dict set groups $group y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set used [dict create]

# Take the nearest group of a region that still has every cell that a function needs
proc take_group {region anchor cells} {
  global groups used
  lassign [centre $anchor] x y
  set best ""
  set best_distance 1e9
  dict for {group record} $groups {
    if {[dict get $record region] ne $region} {
      continue
    }
    set free 1
    foreach cell $cells {
      if {[dict exists $used $group $cell]} {
        set free 0
      }
    }
    set distance [expr {abs([dict get $record x] - $x) + abs([dict get $record y] - $y)}]
    if {$free && $distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no $region group has $cells free"
  }
  foreach cell $cells {
    dict set used $best $cell 1
  }
  puts [format "ECO: %s takes %s, %.1f um from %s" $best $cells $best_distance [$anchor getName]]
  return $best
}

proc spare {group cell} {
  global groups
  return [dict get $groups $group cells $cell]
}

# Record every connection that changes
# A spare input leaves its group's tie net, which is held from repair, so the hold is
# lifted for the one disconnection.
set changes {}
set touched [dict create]
set created [dict create]
proc wire {inst pin net} {
  global changes touched created
  set iterm [$inst findITerm $pin]
  if {![$iterm isOutputSignal] && ![dict exists $created [$net getName]]} {
    set net [copy_for $net $inst]
  }
  set before [$iterm getNet]
  set before_name [expr {$before eq "NULL" ? "-" : [$before getName]}]
  if {$before ne "NULL"} {
    set held [$before isDoNotTouch]
    $before setDoNotTouch 0
    $iterm disconnect
    $before setDoNotTouch $held
    dict set touched [$before getName] 1
  }
  $iterm connect $net
  dict set touched [$net getName] 1
  lappend changes [list [$inst getName] $pin $before_name [$net getName]]
}

proc new_net {name} {
  global block created
  dict set created $name 1
  return [odb::dbNet_create $block $name]
}

# Take the nearest leaf net of a tree to a new register
proc nearest_leaf {leaves inst} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 1e9
  foreach net $leaves {
    if {![below_held $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [centre [$iterm getInst]] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  puts [format "ECO: %s/CLK joins %s, %.1f um from its nearest sink" [$inst getName] [$best getName] $best_distance]
  return $best
}

# Build the TRIGGER register
# The flop keeps its complement on QN. The next state is ~rst_hclk & (write of bit 1 | TRIGGER),
# both gated by ~running_sync, which the arm write enable already holds. Write data bit 1 comes
# through a spare buffer on the port's net, since its own buffer's net runs on M6 and M7.
set trigger_group [take_group control $arm_flop {flop_0 ao22 inv_0 inv_1 nand2_0 buf_0}]
set trigger_flop [spare $trigger_group flop_0]
set trigger_low [new_net u_control.capture_trigger_n]
set trigger [new_net u_control.capture_trigger]
set trigger_hold [new_net u_control.trigger_hold]
set trigger_next_n [new_net u_control.trigger_next_n]
set trigger_next [new_net u_control.trigger_next]
set write_data [new_net u_control.write_data_1]
wire $trigger_flop QN $trigger_low
wire [spare $trigger_group inv_0] A $trigger_low
wire [spare $trigger_group inv_0] Y $trigger
wire [spare $trigger_group buf_0] A $hwdata_net
wire [spare $trigger_group buf_0] Y $write_data
wire [spare $trigger_group ao22] A1 $write_enable
wire [spare $trigger_group ao22] A2 $write_data
wire [spare $trigger_group ao22] B1 $not_running
wire [spare $trigger_group ao22] B2 $trigger
wire [spare $trigger_group ao22] Y $trigger_hold
wire [spare $trigger_group nand2_0] A $not_reset
wire [spare $trigger_group nand2_0] B $trigger_hold
wire [spare $trigger_group nand2_0] Y $trigger_next_n
wire [spare $trigger_group inv_1] A $trigger_next_n
wire [spare $trigger_group inv_1] Y $trigger_next
wire $trigger_flop D $trigger_next
wire $trigger_flop CLK [nearest_leaf $hclk_leaves $trigger_flop]

# Read TRIGGER back on bit 1
# In ACCESS with a good size and address on the CAPTURE page the old data bit is 0, so the
# new bit is the old one or TRIGGER.
set read_group [take_group control $read_1 {nand2_0 nand2_1 nor2_0 nor2_1 inv_0}]
set read_ready_n [new_net u_control.read_ready_n]
set read_trigger_n [new_net u_control.read_trigger_n]
set read_trigger [new_net u_control.read_trigger]
set read_1_n [new_net u_control.read_data_1_n]
set read_1_next [new_net u_control.read_data_1]
set read_1_old [pin_net $read_1 D]
wire [spare $read_group nand2_0] A $access_ready
wire [spare $read_group nand2_0] B $word_ok
wire [spare $read_group nand2_0] Y $read_ready_n
wire [spare $read_group nand2_1] A $capture_page
wire [spare $read_group nand2_1] B $trigger
wire [spare $read_group nand2_1] Y $read_trigger_n
wire [spare $read_group nor2_0] A $read_ready_n
wire [spare $read_group nor2_0] B $read_trigger_n
wire [spare $read_group nor2_0] Y $read_trigger
wire [spare $read_group nor2_1] A $read_1_old
wire [spare $read_group nor2_1] B $read_trigger
wire [spare $read_group nor2_1] Y $read_1_n
wire [spare $read_group inv_0] A $read_1_n
wire [spare $read_group inv_0] Y $read_1_next
wire $read_1 D $read_1_next

# Read version 2 on INFO
# The INFO read loaded bit 8 set and bit 9 clear. Bit 8 is now cleared and bit 9 set on it.
set version_group [take_group control $read_9 {nand2_0 nor2_0 nor2_1 inv_0 ao22}]
set info_page_n [new_net u_control.info_page_n]
set info_read [new_net u_control.info_read]
set read_8_old_n [new_net u_control.read_data_8_old_n]
set read_8_next [new_net u_control.read_data_8]
set read_9_next [new_net u_control.read_data_9]
set read_8_old [pin_net $read_8 D]
set read_9_old [pin_net $read_9 D]
wire [spare $version_group nand2_0] A $low_zero
wire [spare $version_group nand2_0] B $upper_page
wire [spare $version_group nand2_0] Y $info_page_n
wire [spare $version_group nor2_0] A $read_ready_n
wire [spare $version_group nor2_0] B $info_page_n
wire [spare $version_group nor2_0] Y $info_read
wire [spare $version_group inv_0] A $read_8_old
wire [spare $version_group inv_0] Y $read_8_old_n
wire [spare $version_group nor2_1] A $read_8_old_n
wire [spare $version_group nor2_1] B $info_read
wire [spare $version_group nor2_1] Y $read_8_next
wire [spare $version_group ao22] A1 $read_9_old
wire [spare $version_group ao22] A2 $read_9_old
wire [spare $version_group ao22] B1 $info_read
wire [spare $version_group ao22] B2 $info_read
wire [spare $version_group ao22] Y $read_9_next
wire $read_8 D $read_8_next
wire $read_9 D $read_9_next

# Synchronize TRIGGER into clk_div4 and join it to the start
# The start gate's output was low for an armed capture with a rising strobe. It is now also
# low for an armed capture with the synchronized TRIGGER high.
set sync_group [take_group capture $armed_flop {flop_0 flop_1 inv_0 inv_1 nor2_0 nor2_1}]
set stage_flop [spare $sync_group flop_0]
set sync_flop [spare $sync_group flop_1]
set stage_low [new_net u_capture.trigger_stage_n]
set stage [new_net u_capture.trigger_stage]
set trigger_sync_low [new_net u_capture.trigger_sync_n]
set strobe_start [new_net u_capture.strobe_start]
set trigger_start [new_net u_capture.trigger_start]
set start_n [new_net u_capture.no_start]
wire $stage_flop D $trigger
wire $stage_flop QN $stage_low
wire [spare $sync_group inv_0] A $stage_low
wire [spare $sync_group inv_0] Y $stage
wire $sync_flop D $stage
wire $sync_flop QN $trigger_sync_low
wire [spare $sync_group nor2_0] A $not_armed
wire [spare $sync_group nor2_0] B $trigger_sync_low
wire [spare $sync_group nor2_0] Y $trigger_start
wire [spare $sync_group inv_1] A $no_start
wire [spare $sync_group inv_1] Y $strobe_start
wire [spare $sync_group nor2_1] A $strobe_start
wire [spare $sync_group nor2_1] B $trigger_start
wire [spare $sync_group nor2_1] Y $start_n
set start_loads {}
foreach iterm [$no_start getITerms] {
  if {![$iterm isOutputSignal] && [$iterm getInst] ne [spare $sync_group inv_1]} {
    lappend start_loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
  }
}
foreach load $start_loads {
  wire {*}$load $start_n
}
wire $stage_flop CLK [nearest_leaf $div4_leaves $stage_flop]
wire $sync_flop CLK [nearest_leaf $div4_leaves $sync_flop]

# Write the table of changed connections
set table [open $layout_dir/reports/eco_connections.tsv w]
puts $table "# Written by flow/spare_eco.tcl: every connection that the metal-only change moved"
puts $table [join {cell pin net_before net_after} \t]
foreach change $changes {
  puts $table [join $change \t]
}
close $table
puts "ECO: [llength $changes] connections changed on [dict size $touched] nets, [dict size $used] spare groups used"

# Write the RTL register that each used spare flop builds
# The equivalence proof names the flops after them, since it pairs registers by name.
set registers [open $layout_dir/reports/eco_registers.tsv w]
puts $registers "# Written by flow/spare_eco.tcl: the register of the changed RTL that each used spare flop builds"
puts $registers [join {cell register} \t]
foreach {flop register} [list $trigger_flop u_control.capture_trigger $stage_flop u_capture.u_trigger_sync.stage \
    $sync_flop u_capture.u_trigger_sync.q] {
  puts $registers [join [list [$flop getName] $register] \t]
}
close $registers

# Remove the wires of the touched nets
# They are routed again in a session of their own, with every other net held.
dict for {name unused} $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set list [open $layout_dir/eco_nets.txt w]
puts $list [join [lsort [dict keys $touched]] \n]
close $list
write_def $layout_dir/eco_unrouted.def
