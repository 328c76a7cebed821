# Pin placement of the ten-macro derivative

set layout_dir $::env(LAYOUT_DIR)
read_db $layout_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read revision B's released abstract
# The chip floorplan takes the derivative in place of revision B, so every signal pin is placed
# on revision B's layer and rectangle. The supply pins come from the grid, which is revision B's.
set abstract_file $::env(PIN_ABSTRACT)
set handle [open $abstract_file]
set pins [dict create]
set pin ""
set layer ""
while {[gets $handle line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE {
      set abstract_size [list [lindex $words 1] [lindex $words 3]]
    }
    PIN {
      set pin [lindex $words 1]
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {$pin ne "" && $pin ni {VDD VSS}} {
        if {[dict exists $pins $pin]} {
          error "pin $pin has more than one rectangle in $abstract_file"
        }
        dict set pins $pin [list $layer {*}[lrange $words 1 4]]
      }
    }
    END {
      if {[lindex $words 1] eq $pin} {
        set pin ""
      }
    }
  }
}
close $handle

# Check that the die is revision B's
set die [$block getDieArea]
set die_size [list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
foreach have $die_size want $abstract_size {
  if {abs($have - $want) > 0.0005} {
    error "die $die_size um differs from the abstract's $abstract_size um"
  }
}

# Place each pin on its rectangle
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins $name]} {
    error "port $name has no pin in $abstract_file"
  }
  lassign [dict get $pins $name] layer lx ly ux uy
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]] \
    -pin_size [list [expr {$ux - $lx}] [expr {$uy - $ly}]] -force_to_die_boundary
  dict unset pins $name
}
if {[dict size $pins] > 0} {
  error "pins of $abstract_file without a port: [dict keys $pins]"
}

# Check that every port has a pin
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ni {POWER GROUND}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}
puts "Pins: [llength [$block getBTerms]] ports placed from $abstract_file"

write_db $layout_dir/2_2_pins.odb
write_def $layout_dir/2_2_pins.def
