# Clock table of the routed layout

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] parasitics.tcl]
read_spef $::env(SPEF_FILE)
set corner [lindex $corners 0]

# Limits in ps
# CLOCK_SKEW_LIMIT lowers the skew limit, to see the table fail.
set insertion_limit {clk_core 380 clk_div2 450 clk_div4 450}
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 60}]
set domains {clk_core clk_div2 clk_div4 hclk}
set related {clk_core clk_div2 clk_div4}
set required_crossings {{clk_core clk_div2} {clk_div2 clk_core} {clk_core clk_div4} {clk_div4 clk_core}}
set failures 0

# Open the corner's table and name its sources
set table [open $::env(CLOCK_TABLE_FILE) w]
puts $table [join [list source $corner $::env(LAYOUT_DB) $::env(SPEF_FILE) $::env(SDC_FILE)] "\t"]

# Count a failure and say what failed
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

# Write one row of the corner's table
proc record {args} {
  global table
  puts $table [join $args "\t"]
}

# Judge a figure against its limit, if it has one
proc judge {value limit} {
  if {$limit eq "-"} {
    return "-"
  }
  return [expr {$value <= $limit ? "PASS" : "FAIL"}]
}

# Round a time for the table
proc ps {value} {
  return [format %.1f $value]
}

# Find the clock tree above a pin, as the list of driver pins from the root down
# A driver's clock input is the one input that carries a clock. Every mux and gate has exactly one:
# in the functional mode scan_clk is not defined and the test inputs are held, and in scan shift
# scan_clk is the only clock.
set chains [dict create]
proc tree_above {pin} {
  global chains
  set net [get_nets -of_objects $pin]
  set key [get_full_name $net]
  if {[dict exists $chains $key]} {
    return [dict get $chains $key]
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  set chain {}
  if {[llength $driver] == 1} {
    set inputs {}
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"] {
      if {[llength [get_property $input clocks]] > 0} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      error "[get_full_name $driver] has [llength $inputs] clock inputs"
    }
    set chain [concat [tree_above [lindex $inputs 0]] [list [get_full_name $driver]]]
  }
  dict set chains $key $chain
  return $chain
}

# Find the last pin that two clock paths share, and its reconvergence pessimism
# The pessimism is the late minus the early arrival there, which the timer takes back on every check.
set crpr_memo [dict create]
proc crpr {launch capture} {
  global crpr_memo
  set launch_chain [tree_above [dict get $launch pin]]
  set capture_chain [tree_above [dict get $capture pin]]
  set key "[lindex $launch_chain end] [lindex $capture_chain end]"
  if {[dict exists $crpr_memo $key]} {
    return [dict get $crpr_memo $key]
  }
  set common ""
  foreach a $launch_chain b $capture_chain {
    if {$a ne $b} {
      break
    }
    set common $a
  }
  set value 0.0
  if {$common ne ""} {
    set pin [get_pins $common]
    set value [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
  }
  dict set crpr_memo $key $value
  return $value
}

# Scan shift has a table of its own
if {[info exists ::env(CLOCK_TABLE_MODE)] && $::env(CLOCK_TABLE_MODE) eq "scan_shift"} {
  source [file join [file dirname [info script]] clock_table_scan.tcl]
  exit [expr {$failures > 0}]
}

# Collect every register and macro clock pin with its clock and derated arrivals
# The divider gates are no registers here. Their enables are timed by clock-gating checks, and the
# gate sits near the root by design, so counting it would show the tree's depth and not its skew.
set sinks [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  dict set sinks [get_full_name $pin] [dict create pin $pin clocks $clocks \
    late [get_property $pin arrival_max_rise] early [get_property $pin arrival_min_rise]]
}
puts "Clock pins $corner: [dict size $sinks] clocked, $unclocked without a clock"

# Pair the launch and capture registers of every path
# Only register clock pins count as launch points. Paths that reach only an SI pin belong to a scan chain.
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
  set captures [dict get $clock_pin_memo $cell_name]
  set scan [expr {[get_property $data_pin lib_pin_name] eq "SI"}]
  foreach start [get_fanin -to $data_pin -startpoints_only] {
    set launch [get_full_name $start]
    if {![dict exists $sinks $launch]} {
      continue
    }
    foreach capture $captures {
      if {![dict exists $sinks $capture]} {
        continue
      }
      set key "$launch $capture"
      if {![dict exists $pairs $key] || !$scan} {
        dict set pairs $key $scan
      }
    }
  }
}
puts "Register pairs $corner: [dict size $pairs]"

# Take the pessimism of each pair while the derates hold
set pessimism [dict create]
foreach key [dict keys $pairs] {
  lassign $key launch capture
  dict set pessimism $key [crpr [dict get $sinks $launch] [dict get $sinks $capture]]
}

# Read the plain arrivals with every derate set to 1
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
set_timing_derate -early -cell_delay 1.0 [get_lib_cells [lmap macro $macro_masters {string cat */ $macro}]]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells [lmap macro $macro_masters {string cat */ $macro}]]
foreach name [dict keys $sinks] {
  dict set sinks $name plain [get_property [dict get $sinks $name pin] arrival_max_rise]
}

# Judge insertion per clock
set spread [dict create]
foreach clock $domains {
  set names [dict keys [dict filter $sinks script {name sink} {expr {$clock in [dict get $sink clocks]}}]]
  if {[llength $names] == 0} {
    fail "clock $clock reaches no register"
    record insertion $corner $clock 0 - - - - - FAIL
    continue
  }
  set late [lmap name $names {dict get $sinks $name late}]
  set early [lmap name $names {dict get $sinks $name early}]
  set plain [lsort -real [lmap name $names {dict get $sinks $name plain}]]
  set latest [tcl::mathfunc::max {*}$late]
  set earliest [tcl::mathfunc::min {*}$early]
  set limit [expr {[dict exists $insertion_limit $clock] ? [dict get $insertion_limit $clock] : "-"}]
  set verdict [judge $latest $limit]
  if {$verdict eq "FAIL"} {
    fail "insertion of $clock is [ps $latest] ps, over $limit"
  }
  puts [format "Insertion %-8s %s: %4d sinks, derated %.1f to %.1f ps, plain %.1f to %.1f ps, limit %s %s" \
    $clock $corner [llength $names] $earliest $latest [lindex $plain 0] [lindex $plain end] $limit $verdict]
  record insertion $corner $clock [llength $names] [ps $earliest] [ps $latest] [ps [lindex $plain 0]] \
    [ps [lindex $plain end]] $limit $verdict
  dict set spread $clock [expr {[lindex $plain end] - [lindex $plain 0]}]
}

# Sort the pairs by the clocks of their registers
set groups [dict create]
dict for {key scan} $pairs {
  lassign $key launch capture
  foreach launch_clock [dict get $sinks $launch clocks] {
    foreach capture_clock [dict get $sinks $capture clocks] {
      dict lappend groups "$launch_clock $capture_clock" [list $launch $capture $scan]
    }
  }
}

# Find the worst skew of each sign over a group of pairs
# Capture later: the late capture clock against the early launch clock, less CRPR, which hold sees.
# Launch later: the late launch clock against the early capture clock, less CRPR, which setup sees.
proc worst_skews {members} {
  global sinks pessimism
  set worst [dict create]
  foreach kind {capture_derated launch_derated capture_plain launch_plain} {
    dict set worst $kind [list -1e9 "" ""]
  }
  set scan_pairs 0
  foreach member $members {
    lassign $member launch capture scan
    incr scan_pairs $scan
    set l [dict get $sinks $launch]
    set c [dict get $sinks $capture]
    set common [dict get $pessimism "$launch $capture"]
    set values [dict create \
      capture_derated [expr {[dict get $c late] - [dict get $l early] - $common}] \
      launch_derated [expr {[dict get $l late] - [dict get $c early] - $common}] \
      capture_plain [expr {[dict get $c plain] - [dict get $l plain]}] \
      launch_plain [expr {[dict get $l plain] - [dict get $c plain]}]]
    dict for {kind value} $values {
      if {$value > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $value $launch $capture]
      }
    }
  }
  dict set worst scan_pairs $scan_pairs
  return $worst
}

# Judge one group: domain or crossing, launch clock, capture clock
proc judge_group {section launch_clock capture_clock members extra} {
  global corner skew_limit
  set worst [worst_skews $members]
  set figures {}
  foreach kind {capture_derated launch_derated capture_plain launch_plain} {
    lappend figures [lindex [dict get $worst $kind] 0]
  }
  set largest [tcl::mathfunc::max {*}$figures {*}$extra]
  set verdict [judge $largest $skew_limit]
  set label [expr {$section eq "domain" ? $launch_clock : "$launch_clock -> $capture_clock"}]
  if {$verdict eq "FAIL"} {
    fail "skew $label is [ps $largest] ps, over $skew_limit"
  }
  puts [format "Skew %-22s %s: %6d pairs (%d scan), derated %.1f capture later, %.1f launch later, plain %.1f and %.1f%s, limit %s %s" \
    $label $corner [llength $members] [dict get $worst scan_pairs] {*}$figures \
    [expr {[llength $extra] ? [format ", spread %.1f" [lindex $extra 0]] : ""}] $skew_limit $verdict]
  set row [list $section $corner $launch_clock $capture_clock [llength $members] [dict get $worst scan_pairs]]
  foreach figure $figures {
    lappend row [ps $figure]
  }
  lappend row [expr {[llength $extra] ? [ps [lindex $extra 0]] : "-"}]
  record {*}$row $skew_limit $verdict
  foreach kind {capture_derated launch_derated capture_plain launch_plain} {
    lassign [dict get $worst $kind] value launch capture
    record worst $corner $launch_clock $capture_clock $kind [ps $value] $launch $capture
  }
}

# Judge skew within each domain
foreach clock $domains {
  if {![dict exists $groups "$clock $clock"]} {
    fail "no register path within $clock"
    record domain $corner $clock $clock 0 0 - - - - - $skew_limit FAIL
    continue
  }
  set extra [expr {[dict exists $spread $clock] ? [list [dict get $spread $clock]] : {}}]
  judge_group domain $clock $clock [dict get $groups "$clock $clock"] $extra
}

# Judge skew across each direction of every crossing among the related clocks
foreach launch_clock $related {
  foreach capture_clock $related {
    if {$launch_clock eq $capture_clock} {
      continue
    }
    set key "$launch_clock $capture_clock"
    if {![dict exists $groups $key]} {
      if {$key in $required_crossings} {
        fail "no register path from $launch_clock to $capture_clock"
        record crossing $corner $launch_clock $capture_clock 0 0 - - - - - $skew_limit FAIL
      } else {
        puts "Skew $launch_clock -> $capture_clock $corner: no register paths"
        record crossing $corner $launch_clock $capture_clock 0 0 - - - - - $skew_limit none
      }
      continue
    }
    judge_group crossing $launch_clock $capture_clock [dict get $groups $key] {}
  }
}

# Report the verdict
if {$failures > 0} {
  record verdict $corner FAIL $failures
  close $table
  puts "Clocks $corner: $failures FAIL"
  exit 1
}
record verdict $corner PASS 0
close $table
puts "Clocks $corner: all PASS"
