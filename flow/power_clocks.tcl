# Clock of every register and the cells of the clock trees, for flow/power_classes.py
#
# Environment:
#   POWER_LIBERTY      the Liberty files that the sign-off's power run read, separated by spaces
#   POWER_LAYOUT       the sign-off's routed database
#   POWER_SDC          the functional mode's constraints, in ns and pF
#   POWER_ROOTS        the block's clock root ports, separated by spaces
#   POWER_CLOCKS_FILE  the table to write
#
# Rows of the table, tab-separated:
#   clock      NAME  'generated' or 'own'
#   register   INSTANCE  CELL  CLOCKS at its clock pins (comma-separated, '-' for none)
#   macro      INSTANCE  CELL
#   macro_pin  INSTANCE  PIN  NET  DRIVER PIN ('-' for none)
#   tree       INSTANCE  CELL  ROOTS (comma-separated)  CLOCKED (1 if an output carries a clock in this mode)
#   end        REGISTERS  MACROS  TREE CELLS
# A register is what the timer takes as one: flops and latches, and macros whose Liberty launches
# outputs from the clock edge. A macro is an instance whose master in the database is a block. A tree cell is any other cell with an input on a net that a
# root reaches through cells that are not registers: buffers, inverters, muxes, clock gates, delay
# cells. The walk is structural, so a clock that the mode blocks (the test clock at the muxes)
# still marks the cells up to the block point.

foreach name {POWER_LIBERTY POWER_LAYOUT POWER_SDC POWER_ROOTS POWER_CLOCKS_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}

if {[catch {

# Read the design
suppress_message STA 1212
foreach file $::env(POWER_LIBERTY) {
  read_liberty $file
}
read_db $::env(POWER_LAYOUT)
set_cmd_units -time ns -capacitance pF -resistance kOhm
read_sdc $::env(POWER_SDC)
set table [open $::env(POWER_CLOCKS_FILE) w]

# Name an object as the power table does, without escapes
proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc names {objects} {
  set list [lsort -unique [lmap object $objects {get_name $object}]]
  return [expr {[llength $list] ? [join $list ,] : "-"}]
}

# The clocks of the mode
foreach clock [all_clocks] {
  puts $table [join [list clock [get_name $clock] [expr {[get_property $clock is_generated] ? "generated" : "own"}]] \t]
}

# Macros, with every input pin's net and that net's driver
set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set cell [sta::find_instance [$inst getName]]
    if {$cell eq "NULL"} {
      error "the timer does not know the macro [$inst getName]"
    }
    dict set macros [plain $cell] [list $cell [[$inst getMaster] getName]]
  }
}
foreach name [lsort [dict keys $macros]] {
  lassign [dict get $macros $name] cell master
  puts $table [join [list macro $name $master] \t]
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    set net [get_nets -quiet -of_objects $pin]
    set net_name -
    set driver -
    if {[llength $net]} {
      set net_name [plain $net]
      set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $drivers] == 1} {
        set driver [plain [lindex $drivers 0]]
      } elseif {[llength $drivers] == 0} {
        set ports [get_ports -quiet -of_objects $net]
        if {[llength $ports] == 1} {
          set driver [plain [lindex $ports 0]]
        }
      }
    }
    puts $table [join [list macro_pin [plain $cell] [get_property $pin lib_pin_name] $net_name $driver] \t]
  }
}

# Registers and the clocks at their clock pins
set registers [dict create]
foreach inst [all_registers -cells] {
  set clocks {}
  foreach pin [get_pins -of_objects $inst -filter "is_register_clock==1"] {
    lappend clocks {*}[get_property $pin clocks]
  }
  dict set registers [plain $inst] 1
  puts $table [join [list register [plain $inst] [get_property $inst ref_name] [names $clocks]] \t]
}
puts "power_clocks: [dict size $registers] registers, [dict size $macros] macros"

# Walk each root's nets through every cell that is not a register
set tree [dict create]
foreach root $::env(POWER_ROOTS) {
  set port [get_ports -quiet $root]
  if {[llength $port] != 1} {
    error "no port $root"
  }
  # A top port's net takes the port's name
  set net [get_nets -quiet $root]
  if {[llength $net] != 1} {
    error "no net on port $root"
  }
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set key [get_full_name $net]
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set inst [get_cells -of_objects $pin]
      set name [plain $inst]
      if {[dict exists $registers $name] || [dict exists $macros $name]} {
        continue
      }
      if {![dict exists $tree $name]} {
        set clocked 0
        foreach output [get_pins -quiet -of_objects $inst -filter "direction==output"] {
          if {[llength [get_property $output clocks]]} {
            set clocked 1
          }
        }
        dict set tree $name [dict create cell [get_property $inst ref_name] roots {} clocked $clocked]
      }
      if {$root ni [dict get $tree $name roots]} {
        dict with tree $name { lappend roots $root }
      }
      foreach output [get_pins -quiet -of_objects $inst -filter "direction==output"] {
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next]} {
          lappend queue $next
        }
      }
    }
  }
}
foreach name [lsort [dict keys $tree]] {
  puts $table [join [list tree $name [dict get $tree $name cell] \
    [join [dict get $tree $name roots] ,] [dict get $tree $name clocked]] \t]
}
puts $table [join [list end [dict size $registers] [dict size $macros] [dict size $tree]] \t]
close $table
puts "power_clocks: [dict size $tree] cells on the clock trees of $::env(POWER_ROOTS)"

} message]} {
  puts "Error: $message"
  exit 1
}
