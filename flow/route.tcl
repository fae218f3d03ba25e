source flow/settings.tcl
source flow/common.tcl
set out_dir $::env(STAGE_DIR)

read_corner_libraries
read_db $out_dir/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
read_timing_setup
set_clock_wires
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells

# global route
# it stops on any overflow and leaves the congestion report, which is read before anything is changed
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $out_dir/route_congestion.rpt

# repair on global routes at both corners
estimate_parasitics -global_routing
align_port_delays
report_port_reference $out_dir/route_global_reference.tsv
repair_design
repair_timing -setup -setup_margin $setup_margin
if {"global_route" in $hold_repair_stages} { repair_hold $hold_margin }
detailed_placement
global_connect
check_placement

global_route -start_incremental
global_route -end_incremental -congestion_report_file $out_dir/route_congestion.rpt
estimate_parasitics -global_routing
align_port_delays
report_corner_slack $out_dir/route_global_slack.txt
write_db $out_dir/global_routed.odb

set worst [lindex [find_timing_paths -path_delay max -corner ss -sort_by_slack] 0]
if {[sta::time_sta_ui [$worst slack]] < $global_route_setup_floor} {
  error "route: setup slack at SS is [format %.1f [sta::time_sta_ui [$worst slack]]] ps on global routes, below $global_route_setup_floor ps"
}

# detailed route
detailed_route -output_drc $out_dir/route_drc.rpt -droute_time_limit $detailed_route_limit -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

# ASAP7 has no antenna rules, so this check has nothing to find
check_antennas -report_file $out_dir/route_antenna.rpt

write_db $out_dir/routed.odb

# reports on extracted wires
extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/routed.spef
read_spef $out_dir/routed.spef
align_port_delays
report_corner_slack $out_dir/route_slack.txt
report_port_window $out_dir/route_ports.txt
report_port_reference $out_dir/route_reference.tsv
report_checks -path_delay max -corner ss -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out_dir/route_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -sort_by_slack -digits 1 > $out_dir/route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/route_limits.txt
