# Flat port timing

set layout_dir $::env(LAYOUT_DIR)
source [file join [file dirname [info script]] corners.tcl]
read_db $layout_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] parasitics.tcl]
set corner [lindex $corners 0]
read_spef $::env(SPEF_FILE)

set out [open $::env(FLAT_FILE).new w]
puts $out "mode $::env(MODE)"
puts $out "corner $corner"
puts $out "sdc $::env(SDC_FILE)"

# Times in ps
proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# Stop on anything the model cannot be compared with
proc give_up {text} {
  puts "Liberty timing: $text"
  exit 1
}

# Check that every clock rises at time zero
# Output arrivals below are read against that edge.
foreach clock [all_clocks] {
  if {[lindex [$clock waveform] 0] != 0} {
    give_up "clock [get_name $clock] does not rise at 0 ([$clock waveform])"
  }
}

# Find the input port at the root of each clock's tree
set root_ports {}
foreach clock [all_clocks] {
  if {![$clock is_generated]} {
    foreach source [$clock sources] {
      lappend root_ports [get_full_name $source]
    }
  }
}
set root_ports [lsort -unique $root_ports]
set root [dict create]
foreach clock [all_clocks] {
  set found {}
  foreach source [$clock sources] {
    foreach start [get_fanin -to $source -startpoints_only -flat] {
      if {[get_full_name $start] in $root_ports} {
        lappend found [get_full_name $start]
      }
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    give_up "clock [get_name $clock] has [llength $found] root ports ($found)"
  }
  dict set root [get_name $clock] [lindex $found 0]
}
puts $out "clocks $root_ports"

# Find the clock pin of the register behind a check
proc register_clock_pin {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return ""
  }
  return [lindex [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"] 0]
}

# Capture latency of a check
# set_max_delay -ignore_clock_latency hides the capture clock's latency, which the model still counts,
# so it is read from the register's clock pin instead.
proc capture_latency {path_end check} {
  if {![$path_end is_path_delay]} {
    return [$path_end target_clk_delay]
  }
  set clock_pin [register_clock_pin [$path_end pin]]
  if {$clock_pin eq ""} {
    return ""
  }
  set property [expr {$check eq "setup" ? "arrival_min_rise" : "arrival_max_rise"}]
  return [expr {[get_property $clock_pin $property] * 1e-12}]
}

# Measure setup and hold of each data input from zero external delay
# The constraints' derates stay on, as the model's checks carry them, and clock uncertainty is left to the
# top level. Each clock in turn launches the inputs and only its own checks are read, so that no exception
# between clocks hides a check that the model, written without input clocks, still holds.
set data_inputs [lsort [lmap input [all_inputs] {
  expr {[get_full_name $input] in $root_ports ? [continue] : [get_full_name $input]}
}]]
set outputs [lsort [lmap output [all_outputs] {get_full_name $output}]]
set worst [dict create]
foreach clock [all_clocks] {
  if {[get_full_name [lindex [$clock sources] 0]] in $outputs} {
    continue
  }
  set_input_delay 0 -clock $clock [get_ports $data_inputs]
  foreach port $data_inputs {
    foreach check {setup hold} delay {max min} {
      foreach edge {rise fall} {
        foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay \
            -group_path_count 1000000 -endpoint_path_count 1] {
          if {[get_name [$path_end target_clk]] ne [get_name $clock]} {
            continue
          }
          set start [[[$path_end path] start_path] arrival]
          set data [expr {[$path_end data_arrival_time] - $start}]
          set latency [capture_latency $path_end $check]
          if {$latency eq ""} {
            give_up "$port $check $edge ends at [get_full_name [$path_end pin]], which has no register clock"
          }
          set margin [$path_end margin]
          set value [expr {$check eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
          set key [list $port $check $edge]
          if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $value [get_name $clock] [get_full_name [$path_end pin]]]
          }
        }
      }
    }
  }
  unset_input_delay -clock $clock [get_ports $data_inputs]
}
foreach port $data_inputs {
  foreach check {setup hold} {
    foreach edge {rise fall} {
      set key [list $port $check $edge]
      if {[dict exists $worst $key]} {
        lassign [dict get $worst $key] value clock endpoint
        puts $out "check $port $check $edge [ps $value] $clock [dict get $root $clock] $endpoint"
      } else {
        puts $out "check $port $check $edge none"
      }
    }
  }
}

# Measure the outputs and clock insertion without derates
# The model's delays are written so, and a top level derates them again.
unset_timing_derate

# Read each output's arrival from the launching edge at time zero, or a forwarded clock's from its own edge
foreach port $outputs {
  set pin [get_ports $port]
  set fall_edges [lsort -unique [lmap clock [get_property $pin clocks] {lindex [$clock waveform] 1}]]
  if {[llength $fall_edges] > 1} {
    give_up "$port carries clocks that fall at different times ($fall_edges)"
  }
  foreach delay {max min} {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_${delay}_${edge}]
      if {$arrival eq "" || abs($arrival) > 1e20} {
        puts $out "output $port $delay $edge none"
        continue
      }
      if {$edge eq "fall" && $fall_edges ne ""} {
        set arrival [expr {$arrival - [lindex $fall_edges 0] * 1e12}]
      }
      puts $out [format "output %s %s %s %.2f" $port $delay $edge $arrival]
    }
  }
}

# Collect the clock latency at every register clock pin, under each root port
set latencies [dict create]
set sink_clocks [dict create]
foreach pin [all_registers -clock_pins] {
  foreach clock [get_property $pin clocks] {
    set fall_time [expr {[lindex [$clock waveform] 1] * 1e12}]
    dict set sink_clocks [dict get $root [get_name $clock]] [get_name $clock] 1
    dict lappend latencies [dict get $root [get_name $clock]] [list [get_property $pin arrival_max_rise] \
      [get_property $pin arrival_min_rise] [expr {[get_property $pin arrival_max_fall] - $fall_time}] \
      [expr {[get_property $pin arrival_min_fall] - $fall_time}]]
  }
}

# Report the latest and earliest register arrival from each clock port, through its dividers too
foreach port $root_ports {
  if {![dict exists $latencies $port]} {
    puts $out "insertion $port - none"
    continue
  }
  set sinks [dict get $latencies $port]
  set clocks [lsort [dict keys [dict get $sink_clocks $port]]]
  foreach column {0 1 2 3} delay {max min max min} edge {rise rise fall fall} {
    set times [lsort -real [lmap sink $sinks {lindex $sink $column}]]
    set time [expr {$delay eq "max" ? [lindex $times end] : [lindex $times 0]}]
    puts $out [format "insertion %s %s %s %s %.2f %d" $port [join $clocks ,] $delay $edge $time [llength $sinks]]
  }
}

puts $out "end [llength $data_inputs] inputs [llength $outputs] outputs"
close $out
file rename -force $::env(FLAT_FILE).new $::env(FLAT_FILE)
puts "Liberty timing: $::env(MODE) $corner, [llength $data_inputs] inputs and [llength $outputs] outputs in $::env(FLAT_FILE)"
