# Bad input for the scan shift clock table: a copy of the routed layout with a chain of delay
# cells between one flop's clock pin and its scan_clk leaf net
#
# The flop is the capture end of a chain neighbour pair: the first scan flop, by name, whose SI
# is driven by another scan flop. FAULT_CELLS delay cells (three HB4xp67, about 60 ps each at SS)
# push that pair past the skew limit, so the table must fail and name the flop.

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set count [expr {[info exists ::env(FAULT_CELLS)] ? $::env(FAULT_CELLS) : 3}]
set master [$db findMaster HB4xp67_ASAP7_75t_R]
if {$master eq "NULL"} {
  error "HB4xp67_ASAP7_75t_R is not in the libraries"
}

# Find the flop
set victim ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set si_net [[$inst findITerm SI] getNet]
  if {$si_net eq "NULL"} {
    continue
  }
  foreach iterm [$si_net getITerms] {
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set victim $inst
      break
    }
  }
  if {$victim ne ""} {
    break
  }
}
if {$victim eq ""} {
  error "no scan flop has a scan flop on its SI"
}

# Put the delay cells between the leaf net and the clock pin, at the flop
set clock_pin [$victim findITerm CLK]
set net [$clock_pin getNet]
set location [$victim getLocation]
$clock_pin disconnect
for {set i 0} {$i < $count} {incr i} {
  set cell [odb::dbInst_create $block $master "clock_table_fault_$i"]
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_table_fault_${i}_y"]
  [$cell findITerm Y] connect $net
}
$clock_pin connect $net
# The timer's name of the pin, without the escapes of the database
puts "Clock table fault: $count HB4xp67 cells ahead of [string map {\\ {}} [$victim getName]]/CLK"
write_db $::env(FAULT_DB)
