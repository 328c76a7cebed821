# Spare cell report

set layout_dir $::env(LAYOUT_DIR)
source [file join [file dirname [info script]] corners.tcl]
read_db $layout_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# Read the table of changed connections
# A spare cell with rows in the table is in use: its listed pins must be on their new nets, and its
# other pins stay tied or open as on a free cell.
set connections [dict create]
set used_file [expr {[info exists ::env(SPARE_USED_FILE)] ? $::env(SPARE_USED_FILE) : ""}]
if {$used_file ne ""} {
  set stream [open $used_file]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  set lines [lsearch -all -inline -not -glob $lines #*]
  if {[lindex $lines 0] ne [join {cell pin net_before net_after} \t]} {
    error "$used_file: the header is not cell, pin, net_before, net_after"
  }
  set rows [lrange $lines 1 end]
  foreach line $rows {
    set fields [split $line \t]
    if {[llength $fields] != 4} {
      error "$used_file: unreadable row: $line"
    }
    lassign $fields cell pin
    if {[regexp {^spare_[a-z0-9]+_[0-9]+_.+$} $cell]} {
      dict set connections $cell $pin [lindex $fields 3]
    }
  }
  puts "Spares: [llength $rows] changed connections in $used_file, [dict size $connections] spare cells among them"
}

# Collect the groups by name
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[a-z0-9]+_[0-9]+)_(.+)$} [$inst getName] -> group cell]} {
    dict set groups $group $cell $inst
  }
}
if {[dict size $groups] == 0} {
  fail "no spare groups found"
}

# Check each group's ties and open outputs, and write its place, cells and used cells
set expected {
  tie TIELOx1 nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 inv_0 INVx1 inv_1 INVx1
  buf_0 BUFx2 buf_1 BUFx2 ao22 AO22x1 xor2 XOR2x1 flop_0 SDFHx1 flop_1 SDFHx1
}
set table [open $::env(SPARE_FILE) w]
puts $table [join {group x_um y_um cells used} \t]
set checked [dict create]
set used_count 0
set used_groups 0
dict for {group cells} $groups {
  set low_net [[[dict get $cells tie] findITerm L] getNet]
  if {$low_net eq "NULL"} {
    fail "$group: the tie cell drives no net"
  }
  set xs {}
  set ys {}
  set masters {}
  set used {}
  foreach {cell master_prefix} $expected {
    if {![dict exists $cells $cell]} {
      fail "$group: $cell is missing"
      continue
    }
    set inst [dict get $cells $cell]
    set inst_name [$inst getName]
    set master_name [[$inst getMaster] getName]
    dict set checked $inst_name 1
    if {![string match ${master_prefix}_ASAP7_75t_* $master_name]} {
      fail "$group: $cell is $master_name, not $master_prefix"
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
      fail "$group: $cell is not placed"
    }
    lappend masters $master_name
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

    # Listed pins of a used cell
    set listed [expr {[dict exists $connections $inst_name] ? [dict get $connections $inst_name] : {}}]
    if {[dict size $listed] > 0} {
      set pins {}
      foreach pin [lsort [dict keys $listed]] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          fail "$group: the table lists $inst_name/$pin, which $master_name does not have"
          continue
        }
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        if {$net_name ne [dict get $listed $pin]} {
          fail "$group: used pin $inst_name/$pin is on $net_name, not [dict get $listed $pin]"
        }
        lappend pins $pin=$net_name
      }
      lappend used [join [list $cell $master_name {*}$pins] " "]
    }

    # Ties and open outputs
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [dict exists $listed [$mterm getName]]} {
        continue
      }
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT" && $net ne $low_net} {
        fail "$group: input [$inst getName]/[$mterm getName] is not on the group's tie net"
      }
      if {[$mterm getIoType] eq "OUTPUT" && $cell ne "tie" && $net ne "NULL" && [llength [$net getITerms]] > 1} {
        fail "$group: output [$inst getName]/[$mterm getName] drives [$net getName]"
      }
    }
  }
  if {$low_net ne "NULL"} {
    foreach iterm [$low_net getITerms] {
      if {![string match ${group}_* [[$iterm getInst] getName]]} {
        fail "$group: the tie net reaches [[$iterm getInst] getName]"
      }
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$spread > 20.0} {
    fail "$group: cells spread over $spread um"
  }
  puts $table [join [list $group [format %.1f $x] [format %.1f $y] [join $masters ,] [join $used ";"]] \t]
  if {[llength $used] > 0} {
    incr used_count [llength $used]
    incr used_groups
  }
}
close $table
dict for {cell pins} $connections {
  if {![dict exists $checked $cell]} {
    fail "the table lists $cell, which is not a spare cell of the layout"
  }
}
puts "Spares: $used_count used cells in $used_groups groups"

# Find register clock pins with no clock
# The free spare flops' clock pins are tied low, so they are the only ones allowed; a used flop
# whose clock pin the table lists must have a clock.
set clocked_flops 0
dict for {cell pins} $connections {
  if {[regexp {_flop_[01]$} $cell] && [dict exists $pins CLK]} {
    incr clocked_flops
  }
}
set register_pins 0
set spare_pins 0
set stopped_macros 0
foreach pin [all_registers -clock_pins] {
  incr register_pins
  if {[llength [get_property $pin clocks]] > 0} {
    continue
  }
  set name [get_full_name $pin]

  # Pass a macro whose clock gate is held closed
  # In scan shift every macro gate's enable is held at 0, so no clock reaches the macros.
  set cell_name [get_full_name [get_cells -of_objects $pin]]
  if {[regexp {\.u_macro$} $cell_name]} {
    set gate_enable [get_pins -quiet [string map {u_macro u_clock_gate.u_cell} $cell_name]/ENA]
    if {[llength $gate_enable] == 1 && [sta::pin_sim_logic_value $gate_enable] eq "0"} {
      incr stopped_macros
      continue
    }
  }
  if {![regexp {^(spare_[a-z0-9]+_[0-9]+_flop_[01])/CLK$} $name -> flop]} {
    fail "register clock pin $name has no clock"
  } elseif {[dict exists $connections $flop CLK]} {
    fail "used spare flop clock pin $name has no clock"
  } else {
    incr spare_pins
  }
}
set spare_expected [expr {2 * [dict size $groups] - $clocked_flops}]
puts "Spares: [dict size $groups] groups, $register_pins register clock pins, $spare_pins of them spare flops' without a clock, $stopped_macros macros behind a closed gate"
if {$spare_pins != $spare_expected} {
  fail "$spare_pins spare flop clock pins without a clock, $spare_expected expected"
}
if {$failures > 0} {
  error "$failures spare cell checks failed"
}
puts "Spares: all checks passed"
