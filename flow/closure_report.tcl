# Closure report by class

set layout_dir $::env(LAYOUT_DIR)
set mode $::env(CLOSURE_MODE)
set output_file $::env(CLOSURE_FILE)
set sdc_file $::env(SDC_FILE)
set spef_file $::env(SPEF_FILE)
set flow_dir [file dirname [info script]]
set start_time [clock seconds]

source [file join $flow_dir corners.tcl]
set corner [lindex $corners 0]
puts "Closure: $mode $corner, constraints $sdc_file, parasitics $spef_file"
read_db $layout_dir/6_final.odb
set ::clock_tree_built 1

# Record every exception as the constraints set it
# Path exceptions and disabled arcs are held back until the timing without them has been
# measured, so that each can be matched against the paths it would take. Case analysis is
# applied at once, because the port budgets are read from clock arrivals through the muxes.
set exceptions {}
set held_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups set_disable_timing}
foreach command [concat $held_commands set_case_analysis] {
  rename ::sta::$command ::sta::closure_$command
  catch {rename ::$command ""}
  proc ::$command {args} [format {
    set frame [info frame -1]
    set text [expr {[dict exists $frame cmd] ? [dict get $frame cmd] : "%1$s"}]
    lappend ::exceptions [list %1$s $args $text]
    if {"%1$s" eq "set_case_analysis"} {
      uplevel 1 [list ::sta::closure_%1$s {*}$args]
    }
  } $command]
  interp alias {} ::sta::$command {} ::$command
}

# Read the parasitics around the constraints
# The port budgets pick their reference registers from the clock arrivals when the constraints
# are read, so the extracted wires must be there first. The SPEF is read again afterwards,
# because a load set by the constraints is timed wrongly until then.
source [file join $flow_dir parasitics.tcl]
read_spef $spef_file
read_sdc $sdc_file
read_spef $spef_file

# Open the session's output
file mkdir [file dirname $output_file]
set out [open $output_file.part w]
proc emit {args} {
  puts $::out [join $args "\t"]
}
emit session $mode $corner [file tail $sdc_file] [file tail $spef_file]

# Convert a time from the timer's units to ps
proc ps {value} {
  return [sta::time_sta_ui $value]
}

# Find the launching clock edge of a path
# Path arrivals count from the launching edge, and the data arrival time includes it.
proc launch_edge {path_end} {
  return [expr {[ps [$path_end data_arrival_time]] - [ps [[$path_end path] arrival]]}]
}

# Name an object that a constraint names
proc object_name {object} {
  if {[regexp {_p_(Clock|Port|Pin|Instance|Net|LibertyCell|LibertyPort|TimingArc\w*)$} $object -> type]} {
    if {$type in {LibertyCell LibertyPort} || [string match TimingArc* $type]} {
      return [string tolower $type]
    }
    return "[string tolower $type]:[get_full_name $object]"
  }
  return $object
}

# Describe a list of objects briefly
proc describe {objects} {
  set names [lmap object $objects {object_name $object}]
  if {[llength $names] <= 3} {
    return [join $names " "]
  }
  return "[join [lrange $names 0 1] " "] and [expr {[llength $names] - 2}] more"
}

# Find the line of a constraint in the file that was read
set sdc_lines {}
set handle [open $sdc_file]
set number 0
set pending ""
set pending_line 0
while {[gets $handle line] >= 0} {
  incr number
  if {$pending eq ""} {
    set pending_line $number
    set pending $line
  } else {
    append pending "\n" $line
  }
  if {[info complete $pending] && ![string match {*\\} $line]} {
    lappend sdc_lines $pending_line [string trim $pending]
    set pending ""
  }
}
close $handle
proc locate {text} {
  foreach {line command} $::sdc_lines {
    if {$command eq [string trim $text]} {
      return "[file tail $::sdc_file]:$line"
    }
  }
  return "outside [file tail $::sdc_file]"
}

# Collect the worst path at each endpoint
# Returns a dict from endpoint to {slack path_end}, keeping the worst where an endpoint
# appears in several path groups.
proc worst_by_endpoint {args} {
  set worst [dict create]
  foreach path_end [find_timing_paths {*}$args -group_path_count 10000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {$slack eq "" || [string match -nocase *inf* $slack]} {
      set slack 1e30
    }
    if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
      dict set worst $endpoint [list $slack $path_end]
    }
  }
  return $worst
}

# Sum a dict of worst paths into endpoints, worst slack, TNS and failing endpoints
proc summary {worst} {
  if {[dict size $worst] == 0} {
    return [list 0 - - -]
  }
  set minimum ""
  set total 0.0
  set failing 0
  dict for {endpoint entry} $worst {
    set slack [lindex $entry 0]
    if {$minimum eq "" || $slack < $minimum} {
      set minimum $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list [dict size $worst] [format %.1f $minimum] [format %.1f $total] $failing]
}

# Pick the worst of the worst paths
proc worst_entry {worst} {
  set minimum ""
  set found {}
  dict for {endpoint entry} $worst {
    if {$minimum eq "" || [lindex $entry 0] < $minimum} {
      set minimum [lindex $entry 0]
      set found [list $endpoint [lindex $entry 1]]
    }
  }
  return $found
}

# Name the start and end of the worst path
proc worst_path {worst} {
  if {[dict size $worst] == 0} {
    return [list - -]
  }
  lassign [worst_entry $worst] endpoint path_end
  return [list [get_full_name [get_property $path_end startpoint]] $endpoint]
}

# Name the kind of check that a set of paths ends in
proc check_kind {worst} {
  set kinds {}
  dict for {endpoint entry} $worst {
    set path_end [lindex $entry 1]
    if {[$path_end is_path_delay]} {
      dict set kinds max_delay 1
    } elseif {[$path_end is_output_delay]} {
      dict set kinds output_delay 1
    } elseif {[$path_end is_latch_check]} {
      dict set kinds latch 1
    } elseif {[$path_end is_check] || [$path_end is_gated_clock]} {
      dict set kinds ordinary 1
    } else {
      dict set kinds other 1
    }
  }
  if {[dict size $kinds] == 0} {
    return none
  }
  return [join [lsort [dict keys $kinds]] +]
}

# Name the clocks at both ends of a path
proc path_clocks {path_end} {
  set launch [get_property $path_end startpoint_clock]
  set capture [get_property $path_end endpoint_clock]
  set launch_name [expr {$launch eq "" || $launch eq "NULL" ? "unclocked" : [get_name $launch]}]
  set capture_name [expr {$capture eq "" || $capture eq "NULL" ? "unclocked" : [get_name $capture]}]
  return [list $launch_name $capture_name]
}

# Clocks of the mode, and the three that must be timed as synchronous
set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
set related_clocks {}
foreach name {clk_core clk_div2 clk_div4} {
  if {$name in $clock_names} {
    lappend related_clocks $name
  }
}
proc is_related {launch capture} {
  return [expr {$launch in $::related_clocks && $capture in $::related_clocks}]
}

# Registers, latches and macros of each clock
# The clocks are read at each clock pin, because a register behind a divider gate also
# counts as a register of the gate's master clock to all_registers.
set registers [dict create]
foreach name $clock_names {
  dict set registers $name {}
}
foreach clock_pin [all_registers -clock_pins] {
  foreach clock [get_property $clock_pin clocks] {
    dict lappend registers [get_name $clock] [get_cells -of_objects $clock_pin]
  }
}

# Time every launch and capture pair between registers
proc pair_paths {launch capture delay} {
  set from [dict get $::registers $launch]
  set to [dict get $::registers $capture]
  if {[llength $from] == 0 || [llength $to] == 0} {
    return [dict create]
  }
  return [worst_by_endpoint -from $from -to $to -path_delay $delay]
}

# Measure the timing of the related pairs before the held exceptions apply
puts "Closure: timing without the held exceptions"
set unexcepted [dict create]
foreach launch $related_clocks {
  foreach capture $related_clocks {
    foreach delay {max min} {
      dict set unexcepted $launch,$capture,$delay [dict keys [pair_paths $launch $capture $delay]]
    }
  }
}

# Collect the endpoints that have a constrained path
proc timed_endpoints {} {
  set keys [dict create]
  foreach path_end [find_timing_paths -path_delay min_max -group_path_count 10000000 -endpoint_path_count 1] {
    set clocks [path_clocks $path_end]
    dict set keys "[get_full_name [get_property $path_end endpoint]] [$path_end min_max]" $clocks
  }
  return $keys
}

# Compare the timed endpoints before and after a graph constraint
proc lost_endpoints {before after} {
  set lost [dict create]
  set related [dict create]
  set pairs [dict create]
  dict for {key clocks} $before {
    if {[dict exists $after $key]} {
      continue
    }
    set endpoint [lindex [split $key] 0]
    dict set lost $endpoint 1
    dict set pairs [join $clocks " -> "] 1
    if {[is_related {*}$clocks]} {
      dict set related $endpoint 1
    }
  }
  return [list [dict size $lost] [dict size $related] [join [dict keys $pairs] ", "]]
}

# Turn clock names or clock objects into clock objects
proc clock_list {members} {
  set clocks {}
  foreach member $members {
    if {[string match *_p_Clock $member]} {
      lappend clocks $member
    } else {
      set clocks [concat $clocks [get_clocks -quiet $member]]
    }
  }
  return $clocks
}

# Match one path exception against the timing without it
proc exception_paths {command arguments} {
  set query {}
  set delay min_max
  set groups {}
  set index 0
  while {$index < [llength $arguments]} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
        lappend query $word [lindex $arguments [incr index]]
      }
      -setup {
        set delay max
      }
      -hold {
        set delay min
      }
      -group {
        lappend groups [lindex $arguments [incr index]]
      }
      -name - -comment {
        incr index
      }
    }
    incr index
  }
  if {$command eq "set_max_delay"} {
    set delay max
  } elseif {$command eq "set_min_delay"} {
    set delay min
  } elseif {$command eq "set_multicycle_path" && $delay eq "min_max"} {
    set delay max
  }

  # Clock groups take every path between two of their groups
  # A single group stands against every other clock.
  set queries {}
  if {$command eq "set_clock_groups"} {
    set groups [lmap group $groups {clock_list $group}]
    if {[llength $groups] == 1} {
      set members [lmap clock [lindex $groups 0] {get_name $clock}]
      set others {}
      foreach clock [all_clocks] {
        if {[get_name $clock] ni $members} {
          lappend others $clock
        }
      }
      lappend groups $others
    }
    foreach first $groups {
      foreach second $groups {
        if {$first ne $second} {
          lappend queries [list -from $first -to $second]
        }
      }
    }
  } else {
    lappend queries $query
  }

  set endpoints [dict create]
  set related 0
  set pairs [dict create]
  foreach query $queries {
    dict for {endpoint entry} [worst_by_endpoint {*}$query -path_delay $delay -unconstrained] {
      set clocks [path_clocks [lindex $entry 1]]
      dict set pairs [join $clocks " -> "] 1
      if {![dict exists $endpoints $endpoint]} {
        dict set endpoints $endpoint 1
        if {[is_related {*}$clocks]} {
          incr related
        }
      }
    }
  }
  return [list $delay [dict size $endpoints] $related [join [dict keys $pairs] ", "]]
}

# Describe what an exception names
proc exception_scope {command arguments} {
  set parts {}
  set index 0
  while {$index < [llength $arguments]} {
    set word [lindex $arguments $index]
    if {[string match -* $word] && $word ni {-setup -hold -rise -fall -start -end -ignore_clock_latency
        -asynchronous -logically_exclusive -physically_exclusive -allow_paths -reset_path}} {
      set value [lindex $arguments [incr index]]
      if {$word in {-name -comment}} {
        lappend parts "$word $value"
      } else {
        lappend parts "$word [describe $value]"
      }
    } else {
      lappend parts [expr {[string match -* $word] ? $word : [describe $word]}]
    }
    incr index
  }
  return [join $parts " "]
}

# Count what each exception takes out of ordinary timing
puts "Closure: matching [llength $exceptions] exceptions"
set number 0
foreach entry $exceptions {
  lassign $entry command arguments text
  incr number
  set location [locate $text]
  set scope [exception_scope $command $arguments]
  if {$command eq "set_case_analysis"} {
    set with_case [timed_endpoints]
    set value [lindex $arguments 0]
    set objects [lindex $arguments 1]
    unset_case_analysis $objects
    set without_case [timed_endpoints]
    ::sta::closure_set_case_analysis $value $objects
    lassign [lost_endpoints $without_case $with_case] count related pairs
    emit exception $number $command $location graph $scope $count $related $pairs
  } elseif {$command eq "set_disable_timing"} {
    set before [timed_endpoints]
    ::sta::closure_set_disable_timing {*}$arguments
    set after [timed_endpoints]
    lassign [lost_endpoints $before $after] count related pairs
    emit exception $number $command $location graph $scope $count $related $pairs
  } else {
    lassign [exception_paths $command $arguments] delay count related pairs
    emit exception $number $command $location $delay $scope $count $related $pairs
  }
}

# Apply the held exceptions in their order
foreach entry $exceptions {
  lassign $entry command arguments
  if {$command in {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}} {
    ::sta::closure_$command {*}$arguments
  }
}

# Find the relation between the edges of two clocks that the timer takes by default
# Only rising edges are compared, as every register of the three clocks is rising-edge
# triggered, and each clock's first rising edge is taken from its waveform.
proc default_relation {launch capture} {
  set launch_clock [get_clocks $launch]
  set capture_clock [get_clocks $capture]
  set launch_period [get_property $launch_clock period]
  set capture_period [get_property $capture_clock period]
  set launch_rise [ps [lindex [$launch_clock waveform] 0]]
  set capture_rise [ps [lindex [$capture_clock waveform] 0]]
  set common [expr {max($launch_period, $capture_period)}]
  set setup ""
  set hold ""
  for {set launch_edge $launch_rise} {$launch_edge < $common - 0.01} \
      {set launch_edge [expr {$launch_edge + $launch_period}]} {
    set capture_edge $capture_rise
    while {$capture_edge <= $launch_edge + 0.01} {
      set capture_edge [expr {$capture_edge + $capture_period}]
    }
    set relation [expr {$capture_edge - $launch_edge}]
    if {$setup eq "" || $relation < $setup} {
      set setup $relation
      set hold [expr {max($relation - $capture_period, $relation - $launch_period)}]
    }
  }
  return [list $setup $hold]
}

# Check every path among the three related clocks against the default single-cycle check
puts "Closure: related clocks"
foreach launch $related_clocks {
  foreach capture $related_clocks {
    lassign [default_relation $launch $capture] setup_relation hold_relation
    foreach delay {max min} check {setup hold} relation [list $setup_relation $hold_relation] {
      set worst [pair_paths $launch $capture $delay]
      set before [dict get $unexcepted $launch,$capture,$delay]
      set lost 0
      foreach endpoint $before {
        if {![dict exists $worst $endpoint]} {
          incr lost
        }
      }
      set not_ordinary 0
      set shifted 0
      set example -
      dict for {endpoint entry} $worst {
        set path_end [lindex $entry 1]
        if {[$path_end is_latch_check]} {
          continue
        }
        if {[$path_end is_path_delay] || !([$path_end is_check] || [$path_end is_gated_clock])} {
          incr not_ordinary
          set example $endpoint
          continue
        }
        set separation [expr {[ps [$path_end target_clk_time]] - [launch_edge $path_end]}]
        if {abs($separation - $relation) > 0.5} {
          incr shifted
          set example "$endpoint [format %.1f $separation]"
        }
      }
      emit related $launch $capture $check [llength $before] [dict size $worst] $lost $not_ordinary $shifted \
        [format %.1f $relation] $example
    }
  }
}

# Report every clock pair between registers
puts "Closure: clock pairs"
foreach launch $clock_names {
  foreach capture $clock_names {
    set setup [pair_paths $launch $capture max]
    set hold [pair_paths $launch $capture min]
    if {[dict size $setup] + [dict size $hold] == 0 && ![is_related $launch $capture]} {
      continue
    }
    emit pair $launch $capture setup [check_kind $setup] {*}[summary $setup] {*}[worst_path $setup]
    emit pair $launch $capture hold [check_kind $hold] {*}[summary $hold] {*}[worst_path $hold]
  }
}

# Name the clocks that a set of paths runs between
proc clock_pairs {worst} {
  set pairs [dict create]
  dict for {endpoint entry} $worst {
    dict set pairs [join [path_clocks [lindex $entry 1]] " -> "] 1
  }
  return [expr {[dict size $pairs] ? [join [lsort [dict keys $pairs]] ", "] : "-"}]
}

# Find the mean clock arrival at the registers once for each clock
set mean_arrivals [dict create]
proc mean_arrival {clock} {
  if {![dict exists $::mean_arrivals $clock]} {
    dict set ::mean_arrivals $clock [mean_clock_arrival $clock]
    emit mean $clock [format %.1f [dict get $::mean_arrivals $clock]]
  }
  return [dict get $::mean_arrivals $clock]
}

# Count output budgets from the mean clock arrival
# The constraints hang each output budget on the register nearest the mean, and the timer then
# takes that register's late edge for hold and its early edge for setup, with the reconvergence
# credit on top. The Campobasso-DPD integration notes (section Port timing) give the budgets
# from the mean itself, so the reference register's arrival and its credit are replaced by the mean.
proc from_mean {worst} {
  set counted [dict create]
  dict for {endpoint entry} $worst {
    lassign $entry slack path_end
    set reference [$path_end target_clk_path]
    if {[$path_end is_output_delay] && $reference ni {"" NULL}} {
      set clock [get_name [get_property $path_end endpoint_clock]]
      set shift [expr {[mean_arrival $clock] - [ps [$reference arrival]] - [ps [$path_end check_crpr]]}]
      set slack [expr {[$path_end min_max] eq "max" ? $slack + $shift : $slack - $shift}]
    }
    dict set counted $endpoint [list $slack $path_end]
  }
  return $counted
}

# Report the ports by interface
puts "Closure: ports"
set port_groups [list \
  tx_in [list -from [get_ports {tx_in_*}]] \
  fb_in [list -from [get_ports {fb_in_*}]] \
  tx_out [list -to [get_ports {tx_out_*}]] \
  ahb_inputs [list -from [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]] \
  ahb_outputs [list -to [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]] \
  hresetn [list -from [get_ports hresetn]] \
  rst_core_n [list -from [get_ports rst_core_n]] \
  slot_strobe [list -from [get_ports slot_strobe]] \
  scan_in [list -from [get_ports {scan_in*}]] \
  scan_out [list -to [get_ports {scan_out*}]] \
  scan_controls [list -from [get_ports {scan_mode scan_en}]] \
  clk_div4_out [list -to [get_ports clk_div4_out]]]
foreach {group query} $port_groups {
  foreach delay {max min} check {setup hold} {
    set worst [from_mean [worst_by_endpoint {*}$query -path_delay $delay]]
    emit port $group $check [check_kind $worst] {*}[summary $worst] [clock_pairs $worst] {*}[worst_path $worst]
  }
}

# Compare the forwarded clock with clk_div4 at the stream port registers
if {"clk_div4" in $clock_names} {
  set port_registers [dict create]
  foreach path_end [find_timing_paths -from [get_ports {tx_in_* fb_in_*}] -path_delay max \
      -group_path_count 10000000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [get_property $path_end endpoint]] 1
  }
  foreach path_end [find_timing_paths -to [get_ports {tx_out_*}] -path_delay max \
      -group_path_count 10000000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [get_property $path_end startpoint]] 1
  }
  set late {}
  set early {}
  foreach name [dict keys $port_registers] {
    set pin [get_pins -quiet $name]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"] {
      lappend late [get_property $clock_pin arrival_max_rise]
      lappend early [get_property $clock_pin arrival_min_rise]
    }
  }
  set port [get_ports clk_div4_out]
  set port_late [get_property $port arrival_max_rise]
  set port_early [get_property $port arrival_min_rise]
  if {[llength $late] > 0 && $port_late ne "" && $port_early ne ""} {
    set mean_late [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set mean_early [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
    emit forward [llength $late] [format %.1f $port_early] [format %.1f $port_late] \
      [format %.1f $mean_early] [format %.1f $mean_late] \
      [format %.1f [tcl::mathfunc::min {*}$early]] [format %.1f [tcl::mathfunc::max {*}$late]] \
      [format %.1f [expr {$port_early - $mean_late}]] [format %.1f [expr {$port_late - $mean_early}]]
  }
}

# Report the SRAM macro pins
puts "Closure: SRAM pins"
set macro_types [list coefficient $coefficient_macro capture $capture_macro]
foreach {use master} $macro_types {
  set macros [get_cells -quiet -filter "ref_name == $master" *]
  set pin_groups [dict create write_data {} address {} write_enable {} chip_enable {}]
  foreach pin [get_pins -quiet -of_objects $macros] {
    switch -glob -- [get_name $pin] {
      wd_in* {dict lappend pin_groups write_data $pin}
      addr_in* {dict lappend pin_groups address $pin}
      we_in* {dict lappend pin_groups write_enable $pin}
      ce_in* {dict lappend pin_groups chip_enable $pin}
    }
  }
  set queries [list read_data [list -from $macros]]
  dict for {name pins} $pin_groups {
    lappend queries $name [list -to $pins]
  }
  foreach {name query} $queries {
    foreach delay {max min} check {setup hold} {
      if {[llength [lindex $query 1]] == 0} {
        set worst [dict create]
      } else {
        set worst [worst_by_endpoint {*}$query -path_delay $delay]
      }
      emit sram $use $name $check [llength $macros] [check_kind $worst] {*}[summary $worst] [clock_pairs $worst] \
        {*}[worst_path $worst]
    }
  }
}

# Report the clock gate enables
# Every integrated clock gate must fall in one of the three groups, and there must be one gate
# ahead of each macro. A pin that the timer holds constant, by a tie or by case analysis, has no
# paths, so the held pins are counted beside the figures.
puts "Closure: clock gate enables"
set gate_groups [dict create divider {} macro {} register {}]
foreach gate [get_cells -quiet -filter "ref_name =~ ICGx*" *] {
  set name [get_full_name $gate]
  if {[string match u_clock_reset.* $name]} {
    dict lappend gate_groups divider $gate
  } elseif {[string match *.u_clock_gate.u_cell $name]} {
    dict lappend gate_groups macro $gate
  } elseif {[regexp {\.u_gate_\w+\.u_cell$} $name]} {
    dict lappend gate_groups register $gate
  } else {
    error "Closure: clock gate $name belongs to no group"
  }
}
set macro_count [llength [get_cells -quiet -filter "ref_name == $coefficient_macro || ref_name == $capture_macro" *]]
dict for {group gates} $gate_groups {
  if {[llength $gates] == 0} {
    error "Closure: no $group clock gates found"
  }
}
if {[llength [dict get $gate_groups macro]] != $macro_count} {
  error "Closure: [llength [dict get $gate_groups macro]] macro clock gates for $macro_count macros"
}

dict for {group gates} $gate_groups {
  set enable_pins [get_pins -of_objects $gates -filter "name == ENA"]
  set test_pins [get_pins -of_objects $gates -filter "name == SE"]
  set held {}
  foreach pins [list $enable_pins $test_pins] {
    set low 0
    set high 0
    foreach pin $pins {
      switch -- [sta::pin_sim_logic_value $pin] {
        0 {incr low}
        1 {incr high}
      }
    }
    lappend held $low $high
  }
  foreach delay {max min} check {setup hold} {
    set worst [worst_by_endpoint -to [concat $enable_pins $test_pins] -path_delay $delay]
    emit gate $group $check [llength $gates] {*}$held [check_kind $worst] {*}[summary $worst] \
      [clock_pairs $worst] {*}[worst_path $worst]
  }
}

# Report the worst path of a risk with each stage and both clock arrivals
proc report_risk {name check from to} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set arrival_property [expr {$check eq "setup" ? "arrival_max_rise" : "arrival_min_rise"}]
  if {[llength $from] == 0 || [llength $to] == 0} {
    emit risk $name $check [llength $from] [llength $to] -
    return
  }
  set worst [worst_by_endpoint -from $from -to $to -path_delay $delay]
  if {[dict size $worst] == 0} {
    emit risk $name $check [llength $from] [llength $to] -
    return
  }
  lassign [worst_entry $worst] endpoint path_end
  lassign [path_clocks $path_end] launch capture
  set points [$path_end points]
  set first_pin [[lindex $points 0] pin]
  set start_cell [get_cells -quiet -of_objects $first_pin]
  set launch_arrival -
  foreach clock_pin [get_pins -quiet -of_objects $start_cell -filter "is_register_clock==1"] {
    set launch_arrival [format %.1f [get_property $clock_pin $arrival_property]]
  }
  set launch_edge [launch_edge $path_end]
  set capture_edge [ps [$path_end target_clk_time]]
  set capture_arrival [ps [[$path_end target_clk_path] arrival]]
  set required [ps [$path_end data_required_time]]
  set arrival [ps [$path_end data_arrival_time]]
  set margin [ps [$path_end margin]]
  set crpr [ps [$path_end check_crpr]]

  # Take the uncertainty out of the required time
  # The timer gives the pessimism credit with its sign, and it is added to the required
  # time of both checks.
  if {$check eq "setup"} {
    set uncertainty [expr {$capture_edge + $capture_arrival + $crpr - $margin - $required}]
  } else {
    set uncertainty [expr {$required - $capture_edge - $capture_arrival - $crpr - $margin}]
  }
  emit risk $name $check [llength $from] [llength $to] [dict size $worst] [format %.1f [get_property $path_end slack]] \
    [get_full_name $first_pin] $endpoint \
    $launch [format %.1f $launch_edge] $launch_arrival $capture [format %.1f $capture_edge] \
    {*}[lmap value [list $capture_arrival $arrival $required $uncertainty $margin $crpr] {format %.1f $value}]

  # List the launch clock pin, then each pin of the data path
  set previous ""
  foreach clock_pin [get_pins -quiet -of_objects $start_cell -filter "is_register_clock==1"] {
    emit stage $name $check [get_full_name $clock_pin] [get_property $start_cell ref_name] $launch_arrival \
      [format %.1f [expr {$launch_edge + $launch_arrival}]]
    set previous $launch_arrival
  }
  foreach point $points {
    set pin [$point pin]
    set time [ps [$point arrival]]
    set increment [expr {$previous eq "" ? 0.0 : $time - $previous}]
    set cell [get_cells -quiet -of_objects $pin]
    set master [expr {$cell eq "" ? "port" : [get_property $cell ref_name]}]
    emit stage $name $check [get_full_name $pin] $master [format %.1f $increment] \
      [format %.1f [expr {$time + $launch_edge}]]
    set previous $time
  }
}

# Find registers by their RTL names
proc registers {args} {
  set cells {}
  foreach pattern $args {
    set cells [concat $cells [get_cells -quiet $pattern]]
  }
  return $cells
}

# Report the specification's three risks and two more
# Each risk is reported in both directions, though the specification names setup for the
# weight path and the transfers, and hold for the same-edge paths. The accumulator result is
# watched because it was release 1.1's tightest setup path, and the coefficient read word
# because its registers now load through a clock gate.
if {$mode eq "func"} {
  puts "Closure: risks"
  set coefficient_macros [get_cells -quiet -filter "ref_name == fakeram7_64x256" *]
  set pin_registers [registers u_datapath.u_layer*.weight_pin*]
  set weight_registers [registers u_datapath.u_layer*.g_multiplier*.weight*]
  set results_hidden [registers u_datapath.u_layer1.layer_out* u_datapath.u_layer2.layer_out*]
  set results_output [registers u_datapath.u_layer3.layer_out*]
  set activations [registers u_datapath.u_activation1.activation* u_datapath.u_activation2.activation*]
  set output_registers [registers u_datapath.u_output_stage.tx_out_data*]
  set features [registers u_datapath.u_feature.features*]
  set operands1 [registers u_datapath.u_layer1.g_multiplier*.operand*]
  set activation1 [registers u_datapath.u_activation1.activation*]
  set operands2 [registers u_datapath.u_layer2.g_multiplier*.operand*]
  set activation2 [registers u_datapath.u_activation2.activation*]
  set operands3 [registers u_datapath.u_layer3.g_multiplier*.operand*]
  set accumulators [registers u_datapath.u_layer*.accumulator_sum*]
  set results [registers u_datapath.u_layer*.layer_out*]
  set coefficient_words [registers {u_datapath.coef_rdata\[*}]
  foreach check {setup hold} {
    report_risk weight_read $check $coefficient_macros $pin_registers
    report_risk weight_wire $check $pin_registers $weight_registers
    report_risk transfer_div2 $check $results_hidden $activations
    report_risk transfer_div4 $check $results_output $output_registers
    report_risk same_edge_features $check $features $operands1
    report_risk same_edge_activation1 $check $activation1 $operands2
    report_risk same_edge_activation2 $check $activation2 $operands3
    report_risk accumulator_result $check $accumulators $results
    report_risk coefficient_read_word $check $coefficient_macros $coefficient_words
  }
}

# Report slew, capacitance and fanout against their limits
# A limit of 1e30 or more means that no library or constraint sets one.
puts "Closure: electrical"
foreach check {slew capacitance fanout} {
  set slack [sta::max_${check}_check_slack]
  set limit [sta::max_${check}_check_limit]
  set violations [sta::max_${check}_violation_count]
  if {$limit >= 1e29} {
    emit electrical $check none - - $violations
  } else {
    emit electrical $check limit [format %.2f $slack] [format %.2f $limit] $violations
  }
}

emit end [expr {[clock seconds] - $start_time}]
close $out
file rename -force $output_file.part $output_file
puts "Closure: $mode $corner written to $output_file in [expr {[clock seconds] - $start_time}] s"
