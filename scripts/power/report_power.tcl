package require json

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set out_dir $::env(POWER_DIR)
set load $::env(POWER_LOAD)

proc fail {message} {
  puts stderr "power: $message"
  exit 1
}

foreach name {POWER_SAIF POWER_SDC} {
  if {![file readable $::env($name)]} { fail "$name: cannot read $::env($name)" }
}

# typical corner libraries, or the fast ones for leakage
set corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "TT"}]
foreach vt {LVT SLVT RVT} {
  foreach group [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                   AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
# the SRAM views are read only to link, because the macros' power is a fixed figure per instance
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_64x64.lef} {
  read_lef $platform_dir/lef/$lef
}

# design, with extracted or placement parasitics when a layout is given
if {[info exists ::env(POWER_DEF)] && $::env(POWER_DEF) ne ""} {
  if {![file readable $::env(POWER_DEF)]} { fail "cannot read $::env(POWER_DEF)" }
  read_def $::env(POWER_DEF)
  source $platform_dir/setRC.tcl
  if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    if {![file readable $::env(POWER_SPEF)]} { fail "cannot read $::env(POWER_SPEF)" }
    read_spef $::env(POWER_SPEF)
    set parasitics extracted
  } else {
    estimate_parasitics -placement
    set parasitics placement
  }
} else {
  if {![file readable $::env(POWER_NETLIST)]} { fail "cannot read $::env(POWER_NETLIST)" }
  read_verilog $::env(POWER_NETLIST)
  link_design utiel_tsu
  set parasitics none
}
read_sdc $::env(POWER_SDC)

# activity of the nets in the top scope
set file [open $::env(POWER_SAIF)]
set saif [read $file]
close $file
if {![regexp {\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)} $saif -> scale unit]} { fail "no TIMESCALE in $::env(POWER_SAIF)" }
if {![regexp {\(DURATION\s+(\d+)\)} $saif -> duration] || $duration == 0} { fail "no DURATION in $::env(POWER_SAIF)" }
set seconds [expr {$duration * $scale * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
set scope_start [string first "(INSTANCE dut" $saif]
if {$scope_start < 0} { fail "no instance dut in $::env(POWER_SAIF)" }
set scope_end [string first "(INSTANCE" $saif [expr {$scope_start + 1}]]
if {$scope_end < 0} { set scope_end end }
set nets [dict create]
set unknown_nets 0
foreach line [split [string range $saif $scope_start $scope_end] \n] {
  if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)} $line -> name t0 t1 tx tc]} {
    dict set nets [string map {\\ {}} $name] [list $t0 $t1 $tx $tc]
    if {$tx == $duration} { incr unknown_nets }
  } elseif {[string match "(*(T0*" $line]} {
    fail "unparsed activity line: $line"
  }
}
unset saif
if {[dict size $nets] == 0} { fail "no nets in the dut scope of $::env(POWER_SAIF)" }

# the simulated clock and the constraints' clock must be one period, or every net but the clock is read at the wrong rate
if {![dict exists $nets clk]} { fail "no activity on clk in $::env(POWER_SAIF)" }
set clock_edges [lindex [dict get $nets clk] 3]
if {$clock_edges < 2} { fail "clk toggles $clock_edges times in $::env(POWER_SAIF)" }
set activity_period_ps [expr {2.0 * $seconds / $clock_edges * 1e12}]
set power_period_ps [get_property [get_clocks clk] period]
puts "power: clk period of the activity [format %.1f $activity_period_ps] ps, of the power analysis [format %.1f $power_period_ps] ps"
if {abs($activity_period_ps - $power_period_ps) > 0.005 * $power_period_ps} {
  fail "the activity's clk period of [format %.1f $activity_period_ps] ps is not the constraints' [format %.1f $power_period_ps] ps"
}

# annotate every pin of each simulated net, clock nets included, so that gated clocks count
set annotated 0
set missing {}
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if {![dict exists $nets $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $nets $name] t0 t1 tx tc
  set density [expr {$tc / $seconds}]
  set duty [expr {$t0 + $t1 > 0 ? double($t1) / ($t0 + $t1) : 0.5}]
  foreach pin [get_pins -quiet -of_objects $net] {
    sta::set_power_pin_activity $pin $density $duty
    incr annotated
  }
  foreach port [get_ports -quiet -of_objects $net] {
    set pin [sta::get_port_pin $port]
    # clock ports take their activity from the clock
    if {[get_property $port direction] eq "input" && [sta::is_clock_src $pin]} continue
    sta::set_power_pin_activity $pin $density $duty
    incr annotated
  }
}
set pins [expr {[llength [get_pins -hierarchical *]] + [llength [get_ports *]]}]
set annotated_share [expr {double($annotated) / $pins}]

set report [open $out_dir/$load.power.rpt w]
puts $report "activity: $::env(POWER_SAIF), [dict size $nets] nets, [format %.1f [expr {$seconds * 1e9}]] ns"
puts $report "annotated pins: $annotated of $pins ([format %.2f [expr {100.0 * $annotated_share}]]%)"
puts $report "nets unknown for the whole window: $unknown_nets"
puts $report "design nets without activity: [llength $missing] [lrange $missing 0 19]"
puts $report "clk period: activity [format %.1f $activity_period_ps] ps, power analysis [format %.1f $power_period_ps] ps"
puts $report "parasitics: $parasitics\ncorner: $corner\n"
close $report
report_power -digits 4 >> $out_dir/$load.power.rpt

# the same share of pins that sign-off asks its workload to cover
if {$annotated_share < 0.95} {
  fail "activity on [format %.1f [expr {100.0 * $annotated_share}]]% of the pins, below 95%"
}

# standard-cell figures in mW, macros left out
report_power -format json -digits 6 > $out_dir/$load.power.json
set file [open $out_dir/$load.power.json]
set groups [json::json2dict [read $file]]
close $file
set total [dict get $groups Total]
set macro [dict get $groups Macro]
set figures [open $out_dir/$load.power.tsv w]
puts $figures "load\t$load"
puts $figures "window_ns\t[format %.1f [expr {$seconds * 1e9}]]"
puts $figures "activity_period_ps\t[format %.1f $activity_period_ps]"
puts $figures "power_period_ps\t[format %.1f $power_period_ps]"
puts $figures "annotated_pct\t[format %.2f [expr {100.0 * $annotated_share}]]"
foreach kind {total internal switching leakage} {
  puts $figures "${kind}_mw\t[format %.4f [expr {1e3 * ([dict get $total $kind] - [dict get $macro $kind])}]]"
}
# the SRAMs as their typical views give them, an estimate kept apart from the cells
puts $figures "sram_mw\t[format %.4f [expr {1e3 * [dict get $macro total]}]]"
foreach {group name} {Clock clock Sequential sequential Combinational combinational} {
  puts $figures "${name}_mw\t[format %.4f [expr {1e3 * [dict get $groups $group total]}]]"
}
close $figures

# the same figures by kind of cell
source scripts/power/classes.tcl

# and by unit, with the clock tree attributed to the units that it clocks
source scripts/power/hierarchy.tcl
