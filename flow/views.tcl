source flow/settings.tcl
source flow/common.tcl
set out_dir $::env(STAGE_DIR)
set corner $::env(VIEW_CORNER)
set views $out_dir/views

# one corner a session, or the fast view takes the slow corner's clock-to-output
foreach lib [corner_libs $corner] { read_liberty $lib }
read_db $out_dir/final.odb
set ::clock_tree_built 1
# read without a driving cell on the inputs, since the model would count it into every arc
read_sdc $::env(VIEW_SDC)
read_spef $out_dir/final.spef

write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
