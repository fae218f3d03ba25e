source flow/settings.tcl
source flow/common.tcl
source flow/change/common.tcl
set out_dir $::env(STAGE_DIR)

read_corner_libraries
read_db $out_dir/$::env(FINISH_FROM).odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
read_timing_setup

# fill every row, taps stay
filler_placement $fill_cells
global_connect
check_placement
check_supplies

# the chain table from the ports, as scan shift and the integration notes follow it
write_chain_table [scan_chains] $out_dir/final_chains.tsv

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
