# Clock table of scan shift, sourced by flow/clock_table.tcl with the scan shift constraints loaded
#
# In scan shift scan_clk is the only clock. It reaches the core tree, both divided trees and the
# hclk tree through the two clock muxes, so every register is in one domain. The figures are those
# of the functional table: derated arrivals with the pessimism taken back at the last shared pin,
# and plain arrivals with every derate at 1. The pairs are those that a timed path joins, in four
# groups:
#   chain:     flop to flop through SI, the chain neighbours, whether or not a functional path
#              joins them too
#   lockup in: flop to lockup latch; the latch is open while its clock is low, so its hold check
#              is at the closing (rising) edge, and both figures take the latch's rising arrival;
#              its setup check is at the opening (falling) edge, half a period later, and may
#              borrow up to the closing edge
#   lockup out: lockup latch to flop; the latch launches when it opens, at the falling edge, so
#              the pair is timed from the latch's falling arrival, less half the period, to the
#              flop's rising arrival
#   other:     every other register pair, through a data input other than SI; the shift
#              constraints leave these timed
# The limit covers every group. The spread over all clock pins is reported and not judged, since
# no timed path joins the earliest and the latest pin.

set mode_clock scan_clk
set clock_object [get_clocks -quiet $mode_clock]
if {[llength $clock_object] != 1} {
  fail "the scan shift constraints define no $mode_clock"
  record verdict $corner FAIL $failures
  close $table
  return
}

# The falling edge lies at half the period, as create_clock gives without -waveform; check it at
# the clock port, whose two arrivals may differ only by the port's own rise and fall delays
set period [get_property $clock_object period]
set half [expr {$period / 2.0}]
set port_pin [get_ports $mode_clock]
set port_rise [get_property $port_pin arrival_max_rise]
set port_fall [get_property $port_pin arrival_max_fall]
if {abs($port_fall - $half - $port_rise) > 20.0} {
  error "$mode_clock falls at [ps $port_fall] ps at its port, not half a period after its rise at [ps $port_rise] ps"
}

# Lockup latches
set latch_pins [dict create]
foreach pin [all_registers -level_sensitive -clock_pins] {
  dict set latch_pins [get_full_name $pin] 1
}

# Collect every register, latch and macro clock pin. A pin without scan_clk must be a spare flop,
# whose clock is tied off, or a macro, whose gate the shift constraints hold closed.
set sinks [dict create]
set unclocked [dict create spare 0 macro 0 other 0]
set macro_names [lmap macro $macro_masters {string cat $macro}]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$mode_clock ni $clocks} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {$master in $macro_names} {
      dict incr unclocked macro
    } elseif {[llength $driver] == 1 && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      dict incr unclocked spare
    } else {
      dict incr unclocked other
      fail "$name ($master) has no $mode_clock in scan shift"
    }
    continue
  }
  set kind [expr {[dict exists $latch_pins $name] ? "latch" : ($master in $macro_names ? "macro" : "flop")}]
  dict set sinks $name [dict create pin $pin clocks $clocks kind $kind \
    late [get_property $pin arrival_max_rise] early [get_property $pin arrival_min_rise] \
    late_fall [expr {[get_property $pin arrival_max_fall] - $half}] \
    early_fall [expr {[get_property $pin arrival_min_fall] - $half}]]
}
set counts [dict create flop 0 latch 0 macro 0]
dict for {name sink} $sinks {
  dict incr counts [dict get $sink kind]
}
puts [format "Clock pins %s scan shift: %d on %s (%d flops, %d lockup latches, %d macros), without it %d spare flops with a tied clock, %d macros behind closed gates, %d others" \
  $corner [dict size $sinks] $mode_clock [dict get $counts flop] [dict get $counts latch] [dict get $counts macro] \
  [dict get $unclocked spare] [dict get $unclocked macro] [dict get $unclocked other]]
record pins $corner $mode_clock [dict size $sinks] [dict get $counts flop] [dict get $counts latch] \
  [dict get $counts macro] [dict get $unclocked spare] [dict get $unclocked macro] [dict get $unclocked other]

# Pessimism at the last pin that two clock paths share
# A latch launches on the falling edge, so its pair shares the tree with the capture's rising edge;
# the smaller of the two transitions' pessimism is taken back.
proc scan_crpr {launch capture launch_edge} {
  set launch_chain [tree_above [dict get $launch pin]]
  set capture_chain [tree_above [dict get $capture pin]]
  set common ""
  foreach a $launch_chain b $capture_chain {
    if {$a ne $b} {
      break
    }
    set common $a
  }
  if {$common eq ""} {
    return 0.0
  }
  set pin [get_pins $common]
  set rise [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
  if {$launch_edge eq "rise"} {
    return $rise
  }
  set fall [expr {[get_property $pin arrival_max_fall] - [get_property $pin arrival_min_fall]}]
  return [expr {min($rise, $fall)}]
}

# Pair the launch and capture clock pins of every path and sort the pairs into their groups
set pairs [dict create]
set clock_pin_memo [dict create]
foreach data_pin [all_registers -data_pins] {
  set cell [get_cells -of_objects $data_pin]
  set cell_name [get_full_name $cell]
  if {![dict exists $clock_pin_memo $cell_name]} {
    dict set clock_pin_memo $cell_name [lmap pin [get_pins -of_objects $cell -filter "is_register_clock==1"] {
      get_full_name $pin
    }]
  }
  set through_si [expr {[get_property $data_pin lib_pin_name] eq "SI"}]
  foreach start [get_fanin -to $data_pin -startpoints_only] {
    set launch [get_full_name $start]
    if {![dict exists $sinks $launch]} {
      continue
    }
    foreach capture [dict get $clock_pin_memo $cell_name] {
      if {![dict exists $sinks $capture]} {
        continue
      }
      # A pair that SI joins is a chain neighbour, even where a functional path joins it too
      set key "$launch $capture"
      if {![dict exists $pairs $key] || $through_si} {
        dict set pairs $key $through_si
      }
    }
  }
}
set groups [dict create chain {} lockup_in {} lockup_out {} other {}]
dict for {key through_si} $pairs {
  lassign $key launch capture
  set launch_kind [dict get $sinks $launch kind]
  set capture_kind [dict get $sinks $capture kind]
  if {$launch_kind eq "latch"} {
    set group lockup_out
  } elseif {$capture_kind eq "latch"} {
    set group lockup_in
  } elseif {$through_si} {
    set group chain
  } else {
    set group other
  }
  dict lappend groups $group [list $launch $capture]
}
puts "Register pairs $corner scan shift: [dict size $pairs]"

# Take each pair's pessimism and derated figures while the derates hold
# Capture later: the late capture clock less the early launch clock, less the pessimism, which
# hold sees. Launch later: the late launch clock less the early capture clock, less the pessimism,
# which setup sees.
proc launch_arrival {sink which} {
  if {[dict get $sink kind] eq "latch"} {
    return [dict get $sink ${which}_fall]
  }
  return [dict get $sink $which]
}
set figures [dict create]
dict for {group members} $groups {
  foreach member $members {
    lassign $member launch capture
    set l [dict get $sinks $launch]
    set c [dict get $sinks $capture]
    set edge [expr {[dict get $l kind] eq "latch" ? "fall" : "rise"}]
    set common [scan_crpr $l $c $edge]
    dict set figures $member [dict create \
      capture_derated [expr {[dict get $c late] - [launch_arrival $l early] - $common}] \
      launch_derated [expr {[launch_arrival $l late] - [dict get $c early] - $common}]]
  }
}

# Read the plain arrivals with every derate set to 1
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
set_timing_derate -early -cell_delay 1.0 [get_lib_cells [lmap macro $macro_masters {string cat */ $macro}]]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells [lmap macro $macro_masters {string cat */ $macro}]]
foreach name [dict keys $sinks] {
  set pin [dict get $sinks $name pin]
  dict set sinks $name plain [get_property $pin arrival_max_rise]
  dict set sinks $name plain_fall [expr {[get_property $pin arrival_max_fall] - $half}]
}

# Insertion over every clocked pin, rising edges; the latches' falling arrivals are listed apart
set names [dict keys $sinks]
set late [lmap name $names {dict get $sinks $name late}]
set early [lmap name $names {dict get $sinks $name early}]
set plain [lsort -real [lmap name $names {dict get $sinks $name plain}]]
set earliest [tcl::mathfunc::min {*}$early]
set latest [tcl::mathfunc::max {*}$late]
set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
set plain_mean [expr {[tcl::mathop::+ {*}$plain] / [llength $plain]}]
set spread [expr {[lindex $plain end] - [lindex $plain 0]}]
puts [format "Insertion %s %s scan shift: %d pins, derated %.1f to %.1f ps (mean of late %.1f), plain %.1f to %.1f ps (mean %.1f), spread plain %.1f ps, derated %.1f ps, not judged" \
  $mode_clock $corner [llength $names] $earliest $latest $mean [lindex $plain 0] [lindex $plain end] $plain_mean \
  $spread [expr {$latest - $earliest}]]
record insertion $corner $mode_clock [llength $names] [ps $earliest] [ps $mean] [ps $latest] [ps [lindex $plain 0]] \
  [ps $plain_mean] [ps [lindex $plain end]] [ps $spread] [ps [expr {$latest - $earliest}]]
dict for {name sink} $sinks {
  if {[dict get $sink kind] eq "latch"} {
    puts [format "Lockup latch %s %s: rising %.1f to %.1f ps, falling less half the period %.1f to %.1f ps, plain %.1f and %.1f ps" \
      $name $corner [dict get $sink early] [dict get $sink late] [dict get $sink early_fall] [dict get $sink late_fall] \
      [dict get $sink plain] [dict get $sink plain_fall]]
    record latch $corner $name [ps [dict get $sink early]] [ps [dict get $sink late]] [ps [dict get $sink early_fall]] \
      [ps [dict get $sink late_fall]] [ps [dict get $sink plain]] [ps [dict get $sink plain_fall]]
  }
}

# Judge each group against the limit
proc plain_launch {sink} {
  if {[dict get $sink kind] eq "latch"} {
    return [dict get $sink plain_fall]
  }
  return [dict get $sink plain]
}
set labels {chain "chain neighbours" lockup_in "flop to lockup latch" lockup_out "lockup latch to flop" other "other pairs"}
dict for {group members} $groups {
  set kinds {capture_derated launch_derated capture_plain launch_plain}
  set worst [dict create]
  foreach kind $kinds {
    dict set worst $kind [list -1e9 "" ""]
  }
  foreach member $members {
    lassign $member launch capture
    set values [dict get $figures $member]
    set l [dict get $sinks $launch]
    set c [dict get $sinks $capture]
    dict set values capture_plain [expr {[dict get $c plain] - [plain_launch $l]}]
    dict set values launch_plain [expr {[plain_launch $l] - [dict get $c plain]}]
    dict for {kind value} $values {
      if {$value > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $value $launch $capture]
      }
    }
  }
  set label [dict get $labels $group]
  if {[llength $members] == 0} {
    # A level with one tree in every chain has no lockup; chain neighbours must exist
    if {$group eq "chain"} {
      fail "no chain neighbours on $mode_clock"
      record group $corner $group 0 - - - - $skew_limit FAIL
    } else {
      puts "Skew $mode_clock $label $corner: no pairs"
      record group $corner $group 0 - - - - $skew_limit none
    }
    continue
  }
  set values [lmap kind $kinds {lindex [dict get $worst $kind] 0}]
  set largest [tcl::mathfunc::max {*}$values]
  set verdict [judge $largest $skew_limit]
  if {$verdict eq "FAIL"} {
    lassign [dict get $worst [lindex $kinds [lsearch -exact $values $largest]]] value launch capture
    fail "skew $mode_clock $label is [ps $largest] ps, over $skew_limit, from $launch to $capture"
  }
  puts [format "Skew %s %-20s %s: %6d pairs, derated %.1f capture later, %.1f launch later, plain %.1f and %.1f, limit %s %s" \
    $mode_clock $label $corner [llength $members] {*}$values $skew_limit $verdict]
  record group $corner $group [llength $members] {*}[lmap value $values {ps $value}] $skew_limit $verdict
  foreach kind $kinds {
    lassign [dict get $worst $kind] value launch capture
    record worst $corner $group $kind [ps $value] $launch $capture
  }
}

# Report the verdict
if {$failures > 0} {
  record verdict $corner FAIL $failures
  close $table
  puts "Clocks $corner scan shift: $failures FAIL"
  return
}
record verdict $corner PASS 0
close $table
puts "Clocks $corner scan shift: all PASS"
