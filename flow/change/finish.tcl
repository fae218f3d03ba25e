source flow/settings.tcl
source flow/common.tcl
source flow/change/common.tcl
set out_dir $::env(STAGE_DIR)

read_corner_libraries
read_db $out_dir/repaired.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
read_timing_setup
set block [ord::get_db_block]
set db [ord::get_db]

# the start's fill comes back, with its names, orientations and places, wherever no new cell stands; the sites that a new cell leaves
# free under a lifted fill cell take a new fill cell of the same flavour, since filler placement would fill over the
# start's fill
set new_boxes {}
foreach list {change_cells.tsv repair_cells.tsv} {
  set file [open $out_dir/$list]
  foreach line [split [string trim [read $file]] \n] {
    if {$line ne ""} { lappend new_boxes [[$block findInst [lindex [split $line \t] 0]] getBBox] }
  }
  close $file
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc covered {x x_max y y_max} {
  foreach box $::new_boxes {
    if {$x < [$box xMax] && $x_max > [$box xMin] && $y < [$box yMax] && $y_max > [$box yMin]} { return 1 }
  }
  return 0
}
set file [open $out_dir/change_fill.tsv]
set removed {}
set restored 0
set added 0
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} continue
  lassign [split $line \t] name master x y orient status
  set cell [$db findMaster $master]
  set y_max [expr {$y + [$cell getHeight]}]
  if {![covered $x [expr {$x + [$cell getWidth]}] $y $y_max]} {
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
    continue
  }
  lappend removed $name
  regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
  set single [$db findMaster FILLERxp5_ASAP7_75t_$flavour]
  for {set site $x} {$site < $x + [$cell getWidth]} {incr site $site_width} {
    if {[covered $site [expr {$site + $site_width}] $y $y_max]} continue
    set inst [odb::dbInst_create $block $single change_FILLER_$added]
    $inst setOrient $orient
    $inst setLocation $site $y
    $inst setPlacementStatus $status
    incr added
  }
}
close $file
global_connect
check_placement
check_supplies

set file [open $out_dir/change_fill.txt w]
puts $file "restored $restored removed [llength $removed] added $added"
puts $file [join $removed \n]
close $file
puts "change_finish: $restored fill cells back in place, [llength $removed] under new cells, $added new fill cells"

# the chain table from the ports, as shift and the scan check follow it
write_chain_table [scan_chains] $out_dir/scan_chains.tsv

# the database and the DEF are written before extraction, which drops the router's patches
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $physical_cells $out_dir/final.v

# parasitics and reports
extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
align_port_delays
report_corner_slack $out_dir/final_slack.txt
report_port_window $out_dir/final_ports.txt
report_port_reference $out_dir/final_reference.tsv
report_gating $out_dir/final_gating.tsv
report_checks -path_delay max -corner ss -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out_dir/final_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -sort_by_slack -digits 1 > $out_dir/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/final_limits.txt
report_design_area > $out_dir/final_area.txt
report_cell_mix $out_dir/final_cells.txt
