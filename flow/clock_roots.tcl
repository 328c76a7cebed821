# Clock root nets

# Find the nets from the clock ports to the clock mux inputs
# The walk runs back from each mux's clock inputs through buffers and inverters to a port.
proc clock_root_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach mux {u_clock_reset.u_core_clock_mux.u_cell u_clock_reset.u_hclk_mux.u_cell} {
    set inst [$block findInst $mux]
    if {$inst eq "NULL"} {
      error "clock mux $mux not found"
    }
    foreach pin_name {A1 B1} {
      set net [[$inst findITerm $pin_name] getNet]
      while {$net ne "NULL"} {
        lappend nets $net
        if {[llength [$net getBTerms]] > 0} {
          break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
          error "clock root of $mux/$pin_name ends on [$net getName] without a port"
        }
        set input_net "NULL"
        foreach iterm [[$driver getInst] getITerms] {
          if {[$iterm isInputSignal]} {
            set input_net [$iterm getNet]
          }
        }
        set net $input_net
      }
    }
  }
  return [lsort -unique $nets]
}

# Hold the clock root nets out of repair
# In functional mode scan_clk is no clock, so repair took its root for an untimed data net
# and, once the tree builder had moved the muxes into the core, strung inverters on it.
proc hold_clock_roots {} {
  set ::held_clock_roots {}
  foreach net [clock_root_nets] {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend ::held_clock_roots $net
    }
  }
  puts "Clock roots: [llength $::held_clock_roots] nets held: [lmap net $::held_clock_roots {$net getName}]"
}

# Release the clock root nets before the database is written
# The hold belongs to the stage, so a layout that repair never touched is written unchanged.
proc release_clock_roots {} {
  foreach net $::held_clock_roots {
    $net setDoNotTouch 0
  }
  set ::held_clock_roots {}
}
