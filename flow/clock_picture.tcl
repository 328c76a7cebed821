# Clock tree picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source [file join [file dirname [info script]] macros.tcl]
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Walk the nets down from the clk_core port
# A net ends at register and macro clock pins. The divider gates start the divided trees.
set block [ord::get_db_block]
set gates {u_clock_reset.u_div2_gate.u_cell clk_div2 u_clock_reset.u_div4_gate.u_cell clk_div4}
set trees [dict create clk_core {} clk_div2 {} clk_div4 {}]
set queue [list [list [[$block findBTerm clk_core] getNet] clk_core]]
set seen [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net tree
  set name [$net getName]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  dict lappend trees $tree $name
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] || ($pin eq "CLK" && ![string match ICG* [$master getName]])} {
      continue
    }
    set next [expr {[dict exists $gates [$inst getName]] ? [dict get $gates [$inst getName]] : $tree}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $next]
      }
    }
  }
}
dict for {tree nets} $trees {
  puts "Clock picture: $tree [llength $nets] nets"
  if {[llength $nets] == 0} {
    error "no net found in the $tree tree"
  }
}

# Draw the trees over the macro outlines
# Hiding M1 to M4 leaves only the outlines of the macros, whose obstructions lie on those layers.
# Highlighted nets are drawn on every layer even so. Lines keep their strength only when drawn at the
# final width, so the picture is not scaled down afterwards.
proc draw_trees {} {
  global trees
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Blockages/*" visible false
  foreach layer {M1 M2 M3 M4} {
    gui::set_display_controls "Layers/$layer" visible false
  }

  # Colour the trees red, cyan and yellow
  foreach tree {clk_core clk_div2 clk_div4} group {4 2 1} {
    foreach net [dict get $trees $tree] {
      gui::highlight_net $net $group
    }
  }
  save_image -width 800 $::env(PICTURE)
}
gui::show draw_trees false
