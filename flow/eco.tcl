source flow/settings.tcl
source flow/common.tcl
set out_dir $::env(STAGE_DIR)

# the second round reads the first round's database and repairs hold alone, where the router's wires of the first took a
# picosecond or two off repaired checks and left the worst hold at FF more than eco_hold_settle ps under the margin
set round $::env(ECO_ROUND)
set tag [expr {$round == 1 ? "eco" : "eco2"}]
read_corner_libraries
read_db $out_dir/[expr {$round == 1 ? "routed" : "eco"}].odb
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
write_spef $out_dir/${tag}_start.spef
read_spef $out_dir/${tag}_start.spef
align_port_delays
report_corner_slack $out_dir/${tag}_start_slack.txt
global_route -start_incremental
if {$round == 1} {
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  # the slack that extraction leaves is given back as smaller and slower cells, down to eco_recovery_margin ps
  repair_timing -recover_power 100 -setup_margin $eco_recovery_margin
  repair_hold $eco_hold_margin
} else {
  set worst [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -corner ff -sort_by_slack] 0] slack]]
  puts [format "eco: worst hold at FF %.1f ps after the first round" $worst]
  if {$worst < $eco_hold_margin - $eco_hold_settle} { repair_hold $eco_hold_margin }
}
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
puts "eco: round $round, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $out_dir/${tag}_congestion.rpt

detailed_route -output_drc $out_dir/${tag}_drc.rpt -droute_time_limit $detailed_route_limit -verbose 1
puts "eco: round $round, [detailed_route_num_drvs] violations after detailed routing"
check_placement
check_supplies
write_db $out_dir/$tag.odb

extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/${tag}.spef
read_spef $out_dir/${tag}.spef
align_port_delays
report_corner_slack $out_dir/${tag}_slack.txt
report_port_window $out_dir/${tag}_ports.txt
report_port_reference $out_dir/${tag}_reference.tsv
report_checks -path_delay max -corner ss -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out_dir/${tag}_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -sort_by_slack -digits 1 > $out_dir/${tag}_hold.txt
