# Floorplan and macro placement of the ten-macro derivative

set platform $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)

# Read the kit, the macros and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram7_256x256.lef
source [file join [file dirname [info script]] libraries.tcl]
read_verilog $::env(NETLIST)
link_design dpd_m10
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add the spare cell groups for metal-only fixes
# The kit has no 2-input multiplexer, so each group holds an AO22, which makes one with
# the group's inverter. One tie cell holds every input low, the flops' clock pins too, and
# the outputs stay open. Placement moves each group into its region. The tie cell and its net
# are held from repair, which would otherwise give every input a tie cell of its own.
# The derivative keeps revision B's 43 groups per 7,052 um2 of synthesized logic, so its
# 7,335 um2 take 45. The two more go to the capture, whose staging registers are the growth.
set spare_regions {
  layer1 10  layer2 11  layer3 6  feature 2  activation1 2  activation2 2  output 2  control 4  capture 6
}
set spare_cells {
  nand2_0 NAND2x1  nand2_1 NAND2x1  nor2_0 NOR2x1  nor2_1 NOR2x1  inv_0 INVx1  inv_1 INVx1
  buf_0 BUFx2  buf_1 BUFx2  ao22 AO22x1  xor2 XOR2x1  flop_0 SDFHx1  flop_1 SDFHx1
}
set spare_groups 0
foreach {region count} $spare_regions {
  for {set group 0} {$group < $count} {incr group} {
    set prefix [format spare_%s_%02d $region $group]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    foreach {cell master_name} $spare_cells {
      set inst [odb::dbInst_create $block [$db findMaster ${master_name}_ASAP7_75t_L] ${prefix}_$cell]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          $iterm connect $low
        }
      }
    }
    $tie setDoNotTouch 1
    $low setDoNotTouch 1
    incr spare_groups
  }
}

# Sum cell and macro area
# Flops are counted at the size of their scan twin, since the scan swap follows the floorplan.
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regsub {^DFF([HL])QN(x[123]_ASAP7_75t_\w+)$} [$master getName] {SDF\1\2} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
      set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
      set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
  }
}

set sum_area [expr {$cell_area + $scan_growth + $macro_area}]
puts [format "Floorplan: %d spare groups of %d cells and a tie cell" $spare_groups [expr {[llength $spare_cells] / 2}]]
puts [format "Floorplan: cells %.0f um2 + scan flops %.0f um2 + %d macros %.0f um2 = %.0f um2" \
  $cell_area $scan_growth $macro_count $macro_area $sum_area]

# Starting utilization of the core by the sum above, as for revision B
set utilization 0.72

# Macro sizes and spacing
set coefficient_master [$db findMaster fakeram7_64x256]
set capture_master [$db findMaster fakeram7_256x256]
set coefficient_width [expr {[$coefficient_master getWidth] / double($dbu)}]
set coefficient_height [expr {[$coefficient_master getHeight] / double($dbu)}]
set capture_width [expr {[$capture_master getWidth] / double($dbu)}]
set capture_height [expr {[$capture_master getHeight] / double($dbu)}]

# Keep-outs around the macros
# Every signal pin lies on a macro's east or west edge and faces a blocked pin channel, so
# the north and south edges need only a narrow keep-out. The east and west keep-outs set
# the channels' widths and leave room for the hold buffers at the channel mouths.
set halo 5.0
set halo_y 2.0
set narrowest_row 14.0
# The coefficient channels are 17 um wide. Each holds only the two banks' pin escapes,
# under a hard blockage. With 17 um channels at 70% the global router found fewer full
# windows on M2 and M4 than with 20 um channels at 66.5% (run 13 in the run table).
set coefficient_channel_least 17.0
set coefficient_channel_most 23.9
# Each capture record is one mirrored pair whose shared channel carries the 256-bit write bus,
# both read words and the controls of two macros, as a coefficient channel does, so it starts
# at a coefficient channel's width. CAPTURE_CHANNEL sets another width to judge at global route.
set capture_channel [expr {[info exists ::env(CAPTURE_CHANNEL)] && $::env(CAPTURE_CHANNEL) ne "" ? $::env(CAPTURE_CHANNEL) : 17.0}]
set capture_group_width [expr {2 * $capture_width + $capture_channel}]
set capture_group_height $capture_height

# Set the width by the widest macro band
# The south middle keeps at least 40 um of rows for the clock root, the AHB slave and the south pins.
set north_width [expr {6 * $coefficient_width + 3 * $coefficient_channel_least}]
set south_width [expr {2 * $capture_group_width + 2 * $halo + 40.0}]
set least_height [expr {$coefficient_height + $capture_group_height + 2 * $halo_y + $narrowest_row}]
set core_width [expr {max($north_width, $south_width)}]

# Hold revision B's outline
# The derivative keeps revision B's core of 36 steps of 16 rows (155.52 um) and its width, so
# that the chip floorplan takes it in place of revision B with the same abstract outline and
# pins. The height that the area asks for at the starting utilization is only reported, and
# the run stops if it rises above the held height.
set site_width 0.054
set row_height 0.270
set row_step [expr {16 * $row_height}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set area_height [expr {floor($sum_area / $utilization / $core_width / $row_step + 1e-6) * $row_step}]
set core_height [expr {36 * $row_step}]
puts [format "Floorplan: the area asks for a core %.2f um high, held at %.2f um" $area_height $core_height]
if {$area_height > $core_height || $least_height > $core_height} {
  error "the netlist no longer fits the held outline"
}
puts [format "Floorplan: the sum is %.1f%% of the core" [expr {100 * $sum_area / ($core_width * $core_height)}]]
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Floorplan: core %.3f x %.3f um (%.0f um2), die %.3f x %.3f um (%.0f um2)" \
  $core_width $core_height [expr {$core_width * $core_height}] \
  $die_width $die_height [expr {$die_width * $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Make tracks on the cell grid
# M2 carries seven tracks a row, with the wider pitch across the rails.
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch $row_height
}
foreach {layer x_offset x_pitch y_offset y_pitch} {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
  M8 0.020 0.080 0.020 0.080
  M9 0.020 0.080 0.020 0.080
} {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# Find the macros by master and instance name
set coefficient_macros [dict create]
set feedback_macros {}
set output_macros {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeram7_64x256"} {
    if {![regexp {u_layer([123])\W+u_bank_([ab])\W} $name -> layer bank]} {
      error "coefficient macro $name is not under u_datapath.u_layerN.u_bank_a or u_bank_b"
    }
    dict set coefficient_macros $layer$bank $inst
  } elseif {$master_name eq "fakeram7_256x256"} {
    if {[regexp -nocase {u_capture\W.*(fb|feedback)} $name]} {
      lappend feedback_macros $inst
    } elseif {[regexp -nocase {u_capture\W.*out} $name]} {
      lappend output_macros $inst
    } else {
      error "capture macro $name belongs to neither record"
    }
  }
}
if {[dict size $coefficient_macros] != 6 || [llength $feedback_macros] != 2 || [llength $output_macros] != 2} {
  error "expected 6 coefficient and 2 + 2 capture macros, found [dict size $coefficient_macros],\
    [llength $feedback_macros] and [llength $output_macros]"
}

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Place coefficient pairs along the north edge
# Bank A is mirrored so that both banks face their pins into one channel. Width left
# over widens the channels up to 23.9 um, which still leaves no row between the halos,
# and beyond that separates the pairs by at least 2 um. The last channel takes the
# rounding, so that pairs abut exactly when there is no gap.
set leftover [expr {round(($core_width - 6 * $coefficient_width) * $dbu)}]
set channel [expr {min($leftover / 3, round($coefficient_channel_most * $dbu))}]
set pair_gap [expr {($leftover - 3 * $channel) / 2}]
if {$pair_gap > 0 && $pair_gap < 2 * $dbu} {
  set pair_gap [expr {2 * $dbu}]
  set channel [expr {($leftover - 2 * $pair_gap) / 3}]
}
set channels [list $channel $channel [expr {$leftover - 2 * $channel - 2 * $pair_gap}]]
set north_y [expr {$core_uy - $coefficient_height}]
set x [expr {round($core_lx * $dbu)}]
set channel_blockages {}
set coefficient_channels {}
foreach layer {1 2 3} channel $channels {
  set channel_x [expr {$x + round($coefficient_width * $dbu)}]
  set bank_b_x [expr {$channel_x + $channel}]
  place_fixed [dict get $coefficient_macros ${layer}a] [expr {$x / double($dbu)}] $north_y MY
  place_fixed [dict get $coefficient_macros ${layer}b] [expr {$bank_b_x / double($dbu)}] $north_y R0
  lappend channel_blockages [list [expr {$channel_x / double($dbu)}] $north_y [expr {$bank_b_x / double($dbu)}] $core_uy]
  lappend coefficient_channels [list [expr {$channel_x / double($dbu)}] [expr {$bank_b_x / double($dbu)}]]
  set x [expr {$bank_b_x + round($coefficient_width * $dbu)}]
  if {$layer < 3 && $pair_gap > 0 && $pair_gap < round((2 * $halo + $narrowest_row) * $dbu)} {
    lappend channel_blockages [list [expr {$x / double($dbu)}] $north_y [expr {($x + $pair_gap) / double($dbu)}] $core_uy]
  }
  incr x $pair_gap
}

# Place a capture record as one mirrored pair flush with the south edge
# Macro 0 is mirrored, so that both face their pins into the channel between them.
proc place_capture_group {macros x0} {
  global capture_width capture_channel capture_group_height core_ly channel_blockages capture_channels
  set index 0
  foreach entry [lsort -dictionary -index 0 [lmap inst $macros {list [$inst getName] $inst}]] {
    set inst [lindex $entry 1]
    set x [expr {$x0 + $index * ($capture_width + $capture_channel)}]
    place_fixed $inst $x $core_ly [expr {$index ? "R0" : "MY"}]
    incr index
  }
  set channel_x [expr {$x0 + $capture_width}]
  lappend channel_blockages [list $channel_x $core_ly [expr {$channel_x + $capture_channel}] \
    [expr {$core_ly + $capture_group_height}]]
  lappend capture_channels [list $channel_x [expr {$channel_x + $capture_channel}]]
}

# Place feedback capture south-west and output capture south-east
set capture_channels {}
place_capture_group $feedback_macros $core_lx
place_capture_group $output_macros [expr {round(($core_ux - $capture_group_width) * $dbu) / double($dbu)}]

# Block pin channels too narrow for tapped rows
foreach box $channel_blockages {
  create_blockage -region $box
}

# Keep placement out of the coefficient channel mouths
# Each mouth carries both banks' read buses out of the channel. In the first outline these
# ran at 97 to 100% of the tracks with cells packed to the placement density. The blockage is
# soft, so that legalization and repair buffers may still use it, and the taps under it stay.
set mouth_depth 8.0
foreach channel $coefficient_channels {
  lassign $channel channel_lx channel_ux
  set mouth_uy [expr {$north_y - $halo_y}]
  create_blockage -region [list [expr {$channel_lx - $halo}] [expr {$mouth_uy - $mouth_depth}] \
    [expr {$channel_ux + $halo}] $mouth_uy] -soft
}

# Cut rows around the macros and insert taps and end caps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo_y \
  -row_min_width $narrowest_row

# Check that no tap or end cap lies under a channel blockage
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] && [$box xMin] < [$area xMax] && [$box xMax] > [$area xMin]
        && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      error "[$inst getName] lies under the channel blockage at x [expr {[$area xMin] / double($dbu)}] um"
    }
  }
}

# Report the macro placement
puts [format "Floorplan: coefficient channels %.3f %.3f %.3f um, gap between pairs %.3f um, capture channels %.3f um" \
  {*}[lmap width $channels {expr {$width / double($dbu)}}] [expr {$pair_gap / double($dbu)}] $capture_channel]
set macros [concat [dict values $coefficient_macros] $feedback_macros $output_macros]
foreach entry [lsort -dictionary -index 0 [lmap inst $macros {list [$inst getName] $inst}]] {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  puts [format "Macro %-48s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

write_db $layout_dir/2_1_floorplan.odb
write_def $layout_dir/2_1_floorplan.def
