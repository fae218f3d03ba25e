source flow/settings.tcl
source flow/common.tcl
# hold slack at FF (or setup slack at SS) of every timing endpoint under SLACKS_LIMIT ps, one line each, for the
# correlation of the flow's timer with the final layout's extraction
#   SLACKS_DB     a database of the flow, timed in the flow's own session (SLACKS_PARASITICS global_route, placement or a SPEF)
#   SLACKS_DEF    a DEF, timed as the final layout is, one mode and one corner (SLACKS_PARASITICS a SPEF)
#   SLACKS_MODE   flow (scan_en free, as the layout flow times it), func or shift
#   SLACKS_SIDE   min for hold at FF (the default) or max for setup at SS
#   SLACKS_CLOCKS propagated (the default) or ideal, for a database placed before the clock tree
#   SLACKS_ALIGN  1 (the default) moves the port delays in the flow mode as the flow's stages do, 0 leaves them as read
#   SLACKS_SDC    a constraints file read instead of the mode's, such as a handed-over SDC file of either mode
#   SLACKS_OUT    the table: pin, slack in ps, startpoint
set mode $::env(SLACKS_MODE)
set side [expr {[info exists ::env(SLACKS_SIDE)] ? $::env(SLACKS_SIDE) : "min"}]
if {$side ni {min max}} { error "hold_slacks: SLACKS_SIDE is min or max, not $side" }
set parasitics $::env(SLACKS_PARASITICS)
set limit [expr {[info exists ::env(SLACKS_LIMIT)] ? $::env(SLACKS_LIMIT) : 40}]

if {[info exists ::env(SLACKS_DB)]} {
  read_corner_libraries
  read_db $::env(SLACKS_DB)
  set corner [expr {$side eq "min" ? "ff" : "ss"}]
} else {
  foreach lef $lef_files { read_lef $lef }
  foreach lib [expr {$side eq "min" ? $fast_lib_files : $lib_files}] { read_liberty $lib }
  read_def $::env(SLACKS_DEF)
  set corner ""
}
set clocks [expr {[info exists ::env(SLACKS_CLOCKS)] ? $::env(SLACKS_CLOCKS) : "propagated"}]
if {$clocks ni {propagated ideal}} { error "hold_slacks: SLACKS_CLOCKS is propagated or ideal, not $clocks" }
set ::clock_tree_built [expr {$clocks eq "propagated"}]
# an extraction goes in ahead of the constraints, which pick their reference register when they are read
set spef_first [expr {$parasitics ni {global_route placement}}]
if {$spef_first} {
  if {![file exists $parasitics]} { error "hold_slacks: no parasitics file $parasitics" }
  read_spef $parasitics
}
if {[info exists ::env(SLACKS_SDC)]} {
  if {![file exists $::env(SLACKS_SDC)]} { error "hold_slacks: no constraints file $::env(SLACKS_SDC)" }
  read_sdc $::env(SLACKS_SDC)
} elseif {$mode eq "flow"} {
  read_constraints constraints/utiel_tsu_func.sdc
} else {
  read_sdc constraints/utiel_tsu_$mode.sdc
}
if {$mode eq "shift"} {
  # the timer takes a clock gate with SE at constant 1 for a stopped clock, so the constant goes on the flops' SE pins instead
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == SE"]
}
source $platform_dir/setRC.tcl
set_clock_wires
switch -- $parasitics {
  global_route { estimate_parasitics -global_routing }
  placement { estimate_parasitics -placement }
}
if {$mode eq "flow" && $::clock_tree_built && (![info exists ::env(SLACKS_ALIGN)] || $::env(SLACKS_ALIGN))} { align_port_delays }

set corner_args [expr {$corner eq "" ? {} : [list -corner $corner]}]
set paths [find_timing_paths -path_delay $side {*}$corner_args -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
if {![llength $paths]} { error "hold_slacks: no endpoint under $limit ps" }
set out [open $::env(SLACKS_OUT) w]
puts $out "pin\tslack_ps\tstartpoint"
foreach path $paths {
  puts $out [format "%s\t%.2f\t%s" [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]] \
    [get_full_name [get_property $path startpoint]]]
}
close $out
puts "hold_slacks: [llength $paths] endpoints under $limit ps in $::env(SLACKS_OUT)"
