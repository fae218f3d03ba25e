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
read_spef $out_dir/routed.spef
align_port_delays
set metal_only [expr {[info exists ::env(CHANGE_KIND)] && $::env(CHANGE_KIND) eq "metal"}]

# the new cells, and the nets on their pins, are all that the repair may change
set file [open $out_dir/change_cells.tsv]
set new_cells [lmap line [split [string trim [read $file]] \n] { $block findInst [lindex [split $line \t] 0] }]
close $file
set open_nets [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set open_nets $net 1 }
  }
}
set_dont_touch [lmap inst [$block getInsts] { expr {$inst in $new_cells ? [continue] : [get_cells [$inst getName]]} }]
set_dont_touch [lmap net [$block getNets] { expr {[dict exists $open_nets $net] || [$net getSigType] ne "SIGNAL" ? [continue] : [get_nets [$net getName]]} }]

# worst setup at SS and hold at FF through each new cell
proc report_new_paths {file} {
  set out [open $file w]
  puts $out "cell\tsetup_ss_ps\thold_ff_ps"
  foreach inst $::new_cells {
    set row [list [$inst getName]]
    foreach {side corner} {max ss min ff} {
      set path [lindex [find_timing_paths -through [get_pins [$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]] -path_delay $side -corner $corner] 0]
      lappend row [expr {$path eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
    }
    puts $out [join $row \t]
  }
  close $out
}
report_new_paths $out_dir/change_paths_before.tsv
report_corner_slack $out_dir/change_repair_start_slack.txt

# a metal-only change may neither size nor insert a cell, so its nets must meet every limit as routed, and a miss is
# mended in the change script, by routing or by a spare buffer or inverter pair
if {$metal_only} {
  set file [open $out_dir/change_touched.txt]
  set touched [split [string trim [read $file]] \n]
  close $file
  set out [open $out_dir/change_nets.tsv w]
  puts $out "net\tsetup_ss_ps\thold_ff_ps"
  set misses {}
  foreach name $touched {
    set row [list $name]
    foreach {side corner limit} [list max ss $setup_margin min ff 0] {
      set path [lindex [find_timing_paths -through [get_nets $name] -path_delay $side -corner $corner] 0]
      if {$path eq ""} { lappend row none; continue }
      set slack [sta::time_sta_ui [$path slack]]
      lappend row [format %.1f $slack]
      if {$slack < $limit} { lappend misses "$name $side $slack" }
    }
    puts $out [join $row \t]
  }
  close $out
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/change_repair_limits.txt
  if {[file size $out_dir/change_repair_limits.txt] > 0} { lappend misses "limits, see change_repair_limits.txt" }
  if {[llength $misses]} { error "change_repair: a metal-only change misses [join $misses {, }]" }
  puts "change_repair: metal only, no repair; [llength $touched] nets within their limits"
  close [open $out_dir/repair_cells.tsv w]
  close [open $out_dir/repair_touched.txt w]
  file copy -force $out_dir/routed.spef $out_dir/repaired.spef
  write_db $out_dir/repaired.odb
  report_corner_slack $out_dir/change_repair_slack.txt
  file copy -force $out_dir/change_paths_before.tsv $out_dir/change_paths_after.tsv
  exit
}

# the block's repair round on extracted wires
set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $eco_hold_margin

# the repair's cells are legalized with every other cell locked
set status [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before $inst] || $inst in $new_cells} continue
  dict set status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst state} $status { $inst setPlacementStatus $state }
global_connect

# every net on an added, resized or moved cell is routed again
set added {}
set touched [dict create]
foreach inst [$block getInsts] {
  set state [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $inst] && [dict get $before $inst] eq $state} continue
  if {![dict exists $before $inst]} { lappend added $inst }
  if {[dict exists $before $inst] && $inst ni $new_cells} { error "change_repair: the repair changed the start cell [$inst getName]" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched $net 1 }
  }
}
dict for {net flag} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $out_dir/change_repair_congestion.rpt
detailed_route -output_drc $out_dir/change_repair_drc.rpt -droute_time_limit $detailed_route_limit -verbose 1
puts "change_repair: [llength $added] cells added, [dict size $touched] nets routed again, [detailed_route_num_drvs] violations after detailed routing"

# the repair's own cells and nets, beside the change's lists, which are this stage's inputs
set file [open $out_dir/repair_cells.tsv w]
foreach inst $added {
  lassign [centre_of $inst] x y
  puts $file [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] $x $y]
}
close $file
lappend new_cells {*}$added
set file [open $out_dir/repair_touched.txt w]
dict for {net flag} $touched { puts $file [$net getName] }
close $file
check_placement
check_supplies 0
write_db $out_dir/repaired.odb

extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/repaired.spef
read_spef $out_dir/repaired.spef
align_port_delays
report_new_paths $out_dir/change_paths_after.tsv
report_corner_slack $out_dir/change_repair_slack.txt
