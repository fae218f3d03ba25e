source flow/settings.tcl
source flow/common.tcl
set out_dir $::env(STAGE_DIR)

read_corner_libraries
read_db $out_dir/routed.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
read_timing_setup
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# cells as the router left them
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repair on extracted wires
extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/eco_start.spef
read_spef $out_dir/eco_start.spef
align_port_delays
report_corner_slack $out_dir/eco_start_slack.txt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $eco_hold_margin
detailed_placement
global_connect

# every net on a new, resized or moved cell loses its wires and is routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $state} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $out_dir/eco_congestion.rpt

detailed_route -output_drc $out_dir/eco_drc.rpt -droute_time_limit $detailed_route_limit -verbose 1
puts "eco: [detailed_route_num_drvs] violations after detailed routing"
check_placement
check_supplies
write_db $out_dir/eco.odb

extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/eco.spef
read_spef $out_dir/eco.spef
align_port_delays
report_corner_slack $out_dir/eco_slack.txt
report_port_window $out_dir/eco_ports.txt
report_port_reference $out_dir/eco_reference.tsv
report_checks -path_delay max -corner ss -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out_dir/eco_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -sort_by_slack -digits 1 > $out_dir/eco_hold.txt
