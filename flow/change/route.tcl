source flow/settings.tcl
source flow/common.tcl
set out_dir $::env(STAGE_DIR)

read_corner_libraries
read_db $out_dir/placed.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
read_timing_setup
set_clock_wires
set block [ord::get_db_block]

# only the nets whose pins changed lose their wires
set file [open $out_dir/change_touched.txt]
set touched [split [string trim [read $file]] \n]
close $file
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "change_route: no net $name" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $out_dir/change_route_congestion.rpt

detailed_route -output_drc $out_dir/change_route_drc.rpt -droute_time_limit $detailed_route_limit -verbose 1
puts "change_route: [llength $touched] nets routed again, [detailed_route_num_drvs] violations after detailed routing"
check_supplies 0
write_db $out_dir/routed.odb

# reports on extracted wires
extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/routed.spef
read_spef $out_dir/routed.spef
align_port_delays
report_corner_slack $out_dir/change_route_slack.txt
report_checks -path_delay max -corner ss -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out_dir/change_route_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -sort_by_slack -digits 1 > $out_dir/change_route_hold.txt
