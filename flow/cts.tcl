# Clock tree synthesis

set layout_dir $::env(LAYOUT_DIR)
source [file join [file dirname [info script]] corners.tcl]
read_db $layout_dir/3_2_stitch.odb
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] parasitics.tcl]

# Clock tree settings
# Clock wires are estimated on M5, where the tree is routed, instead of the platform's
# average of 51 ohm/um. The tree is built from SLVT buffers, which keep clk_core within
# its insertion limit at SS. LVT buffers gave about 407 ps.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# Build the trees
# clk_core is traced through the root mux and both divider gates, so the divided sinks are
# balanced against the clk_core sinks. No non-default rule is applied, because repair after
# the tree stops on one (ODB-0445). The router's own options come from CTS_ARGS.
set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
puts "Clock tree: options $tree_options"
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -apply_ndr none {*}$tree_options

# Time with propagated clocks
# The constraints are read again so that the port budgets follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Find the mean clock arrival at a clock's registers
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {$clock in [lmap clock_object [get_property $pin clocks] {get_name $clock_object}]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Delay the hclk tree to the core tree
# In scan shift both trees run from scan_clk, and an hclk tree that ends about 180 ps early
# fails hold on every path into the core tree. The delay costs nothing in functional mode,
# because the hclk crossings ignore clock latency and the AHB ports count from the mean arrival.
set hclk_root [get_nets -of_objects [get_pins u_clock_reset.u_hclk_mux.u_cell/Y]]
set delay_cells {}
set gap [expr {[mean_arrival clk_core] - [mean_arrival hclk]}]
set step 0.0
while {$gap > $step / 2 && [llength $delay_cells] < 16} {
  lappend delay_cells [insert_buffer -net $hclk_root -buffer_cell HB4xp67_ASAP7_75t_SL \
    -buffer_name hclk_delay -net_name hclk_delay]
  set step [expr {$gap - ([mean_arrival clk_core] - [mean_arrival hclk])}]
  set gap [expr {$gap - $step}]
}
foreach delay_cell $delay_cells {
  set_dont_touch $delay_cell
}
puts [format "Clock tree: %d delay cells on hclk, mean arrival hclk %.1f ps, clk_core %.1f ps" \
  [llength $delay_cells] [mean_arrival hclk] [mean_arrival clk_core]]

# Find the early and late arrival of a clock's rising edge at a pin
# An empty list means the clock's rising edge does not reach the pin.
proc corner_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

# Average the early or late arrival over a clock's registers
# Macros are left out, as the port budgets leave them out.
proc corner_mean {clock corner side} {
  set block [ord::get_db_block]
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
      continue
    }
    set arrival [corner_arrival $pin $clock $corner]
    if {$arrival eq ""} {
      continue
    }
    set total [expr {$total + [lindex $arrival [expr {$side eq "late"}]]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Delay the forwarded clock to the div4 registers
# The divider gate drives clk_div4_out ahead of the div4 tree, so the port edge left the block
# well before the clk_div4 registers, whose mean arrival the stream budgets count from. The port gets its own branch off the gate, apart from the div4 tree so that the tree keeps
# its balance: a chain of tree buffers next to the port, whose wire the gate already drove. Its
# early edge is brought past the late mean arrival of the clk_core and clk_div4 registers,
# plus the hold uncertainty, at every corner. The neighbours then see clk_div4_out aligned with
# the block's own clk_div4 registers, and the port holds in scan shift, where it is data timed
# against the mean arrival of every register, most of them on the clk_core tree.
set forward_port [get_ports clk_div4_out]
set forward_targets [dict create]
foreach corner $corners {
  dict set forward_targets $corner [expr {10.0 + max([corner_mean clk_core $corner late], \
    [corner_mean clk_div4 $corner late])}]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_box [lindex [[lindex [[$block findBTerm clk_div4_out] getBPins] 0] getBoxes] 0]
set branch_location [list [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}] \
  [expr {double([[$block getCoreArea] yMin]) / $dbu + 1.0}]]
set branch_cells {}
while {[llength $branch_cells] < 24} {
  set late_corners {}
  foreach corner $corners {
    set arrival [corner_arrival $forward_port clk_div4_out $corner]
    if {$arrival eq ""} {
      error "clk_div4_out has no rising edge at $corner"
    }
    if {[lindex $arrival 0] < [dict get $forward_targets $corner]} {
      lappend late_corners $corner
    }
  }
  if {[llength $late_corners] == 0} {
    break
  }
  lappend branch_cells [insert_buffer -load_pins $forward_port -buffer_cell BUFx4_ASAP7_75t_SL \
    -location $branch_location -buffer_name clk_div4_out_delay -net_name clk_div4_out_delay]
  estimate_parasitics -placement
}
foreach branch_cell $branch_cells {
  set_dont_touch $branch_cell
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $branch_cell -filter "direction == output"]]
}
foreach corner $corners {
  lassign [corner_arrival $forward_port clk_div4_out $corner] early late
  puts [format "Clock tree: clk_div4_out %s, %d delay cells, early edge %.1f ps against %.1f ps, %.1f ps after the clk_div4 mean" \
    $corner [llength $branch_cells] $early [dict get $forward_targets $corner] \
    [expr {($early + $late) / 2 - [mean_clock_arrival clk_div4 $corner]}]]
}

# Report the trees
estimate_parasitics -placement
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hold the clock roots for the repairs below
source [file join [file dirname [info script]] clock_roots.tcl]
hold_clock_roots

# Repair setup at SS
repair_timing -setup -setup_margin 10

# Repair hold at FF
# The delay cells are freed for hold alone, since they give the most delay for their area.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 5
set_dont_use {HB*xp67_ASAP7_75t_*}

# Buffer every input port again that repair left on logic
# Setup repair above removed the buffer of rst_core_n once, which left the port driving
# logic directly. Each such port gets a buffer of its own that later repair must keep.
set block [ord::get_db_block]
set rebuffered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $name in {clk_core hclk scan_clk}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set logic_loads [lmap iterm $loads {
    expr {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
  }]
  if {[llength $logic_loads] > 0} {
    set buffer [insert_buffer -net [get_nets $name] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name input_[string map {[ _ ] _} $name]]
    set_dont_touch $buffer
    lappend rebuffered $name
  }
}
puts "Clock tree: [llength $rebuffered] input ports buffered again: $rebuffered"

# Legalize
detailed_placement
check_placement -verbose

# Report timing and area
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

release_clock_roots
write_db $layout_dir/4_cts.odb
write_def $layout_dir/4_cts.def
