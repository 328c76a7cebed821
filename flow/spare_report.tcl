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

# Check each group's ties and open outputs, and write its place and cells
set expected {
  tie TIELOx1 nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 inv_0 INVx1 inv_1 INVx1
  buf_0 BUFx2 buf_1 BUFx2 ao22 AO22x1 xor2 XOR2x1 flop_0 SDFHx1 flop_1 SDFHx1
}
set table [open $::env(SPARE_FILE) w]
puts $table [join {group x_um y_um cells} \t]
dict for {group cells} $groups {
  set low_net [[[dict get $cells tie] findITerm L] getNet]
  if {$low_net eq "NULL"} {
    fail "$group: the tie cell drives no net"
  }
  set xs {}
  set ys {}
  set masters {}
  foreach {cell master_prefix} $expected {
    if {![dict exists $cells $cell]} {
      fail "$group: $cell is missing"
      continue
    }
    set inst [dict get $cells $cell]
    set master_name [[$inst getMaster] getName]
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
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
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
  puts $table [join [list $group [format %.1f $x] [format %.1f $y] [join $masters ,]] \t]
}
close $table

# Find register clock pins with no clock
# The spare flops' clock pins are tied low, so they are the only ones allowed.
set register_pins 0
set spare_pins 0
foreach pin [all_registers -clock_pins] {
  incr register_pins
  if {[llength [get_property $pin clocks]] > 0} {
    continue
  }
  set name [get_full_name $pin]
  if {[regexp {^spare_[a-z0-9]+_[0-9]+_flop_[01]/CLK$} $name]} {
    incr spare_pins
  } else {
    fail "register clock pin $name has no clock"
  }
}
puts "Spares: [dict size $groups] groups, $register_pins register clock pins, $spare_pins of them spare flops' without a clock"
if {$spare_pins != 2 * [dict size $groups]} {
  fail "$spare_pins spare flop clock pins without a clock, [expr {2 * [dict size $groups]}] expected"
}
if {$failures > 0} {
  error "$failures spare cell checks failed"
}
puts "Spares: all checks passed"
