source flow/settings.tcl
foreach lef $lef_files { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# the display controls need the GUI, so the mesh is taken out of this copy to show the cells under it
set block [ord::get_db_block]
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] { odb::dbSWire_destroy $wire }
  odb::dbBTerm_destroy [$block findBTerm $net]
}

# a change's picture keeps only the nets that it lists, with their wires and cells, around them
if {[info exists ::env(HIGHLIGHT_NETS)]} {
  set file [open $::env(HIGHLIGHT_NETS)]
  set kept [split [string trim [read $file]] \n]
  close $file
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[$net getName] ni $kept} {
      odb::dbWire_destroy $wire
      continue
    }
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  set shown [dict create]
  foreach name $kept {
    foreach iterm [[$block findNet $name] getITerms] { dict set shown [$iterm getInst] 1 }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $shown $inst]} { odb::dbInst_destroy $inst }
  }
  set margin [ord::microns_to_dbu 3]
  save_image -resolution 0.01 -area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
    [expr {$y1 + $margin}]] { ord::dbu_to_microns $value }] $::env(IMAGE)
} else {
  # cells under a few pixels are not drawn, so the picture is taken fine and scaled down afterwards
  save_image -resolution 0.04 $::env(IMAGE)
}
