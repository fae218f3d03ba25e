source flow/settings.tcl
foreach lef $lef_files { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# the display controls need the GUI, so the mesh is taken out of this copy to show the cells under it
set block [ord::get_db_block]
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] { odb::dbSWire_destroy $wire }
  odb::dbBTerm_destroy [$block findBTerm $net]
}

# cells under a few pixels are not drawn, so the picture is taken fine and scaled down afterwards
save_image -resolution 0.04 $::env(IMAGE)
