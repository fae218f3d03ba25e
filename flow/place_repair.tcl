source flow/settings.tcl
source flow/common.tcl
set out_dir $::env(STAGE_DIR)

foreach lib $lib_files { read_liberty $lib }
read_db $out_dir/stitched.odb
read_constraints $::env(SDC_FILE)
read_timing_setup
set_max_fanout $max_fanout [current_design]

# repair at the slow corner
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $setup_margin

# the power recovery downsizes cells on paths with slack and swaps some of them to SLVT to keep that slack; barred from
# SLVT it changed no cell, and the tree built on that placement took 162 more buffers and 0.47 mW more at every load (run record 021)
repair_timing -recover_power 100

detailed_placement
improve_placement
global_connect
check_placement
check_supplies
check_constraints

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $out_dir/placed_slack.txt
report_tns -digits 1 >> $out_dir/placed_slack.txt
report_worst_slack -min -digits 1 >> $out_dir/placed_slack.txt
report_checks -path_delay max -group_path_count 30 -sort_by_slack -format end > $out_dir/placed_ends.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out_dir/placed_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $out_dir/placed_hold.txt
report_design_area > $out_dir/placed_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/placed_limits.txt

# cells by threshold voltage
set flavors [dict create L 0 SL 0 R 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} { dict incr flavors $flavor; incr cells }
}
set summary [open $out_dir/placed_vt.txt w]
dict for {flavor count} $flavors { puts $summary [format "%s %d %.1f%%" $flavor $count [expr {100.0 * $count / $cells}]] }
close $summary

write_db $out_dir/placed.odb
write_def $out_dir/placed.def
write_verilog $out_dir/placed.v
