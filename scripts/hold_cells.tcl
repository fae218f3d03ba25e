source flow/settings.tcl
set stage_dir $::env(STAGE_DIR)

# routed block at FF
foreach lef $lef_files { read_lef $lef }
foreach lib [corner_libs FF] { read_liberty $lib }
# the routed database has a newer schema than OpenROAD reads, so the block comes from the DEF written with it
read_def $stage_dir/final.def
set ::clock_tree_built 1
set mode $::env(HOLD_MODE)
read_sdc constraints/utiel_tsu_$mode.sdc
read_spef $stage_dir/final.spef
if {$mode eq "shift"} {
  # the timer takes a clock gate with SE at constant 1 for a stopped clock, so the constant goes on the flops' SE pins instead
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == SE"]
}
set block [ord::get_db_block]

# repair cells
# hold repair names its buffers holdN and is the only step allowed the delay cells, so it also made the port buffers now on them
set repair [dict create]
set origins [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^hold[0-9]+$} $name] || [string match HB* $master]} {
    dict set repair $name $inst
    dict incr origins "hold repair, [expr {[string match HB* $master] ? {delay cells} : {buffers}}]"
    continue
  }
  if {![string match BUF* $master]} continue
  foreach {origin pattern} {
    "clock tree" {^clkbuf_}
    "scan_en tree" {^scan_en_buffer}
    "scan link buffers" {^scan_link_buffer}
    "setup and design repair" {^(rebuffer|split|fanout|load_slew|wire|max_length)[0-9]}
    "port buffers" {^(input|output)[0-9]}
  } {
    if {[regexp $pattern $name]} { dict incr origins $origin; break }
  }
}
if {![dict size $repair]} { error "hold_cells: no hold repair cells in $stage_dir/final.def" }
dict for {origin count} $origins { puts [format "%-30s %6d" $origin $count] }

proc pin_kind {master pin} {
  if {[string match fakeregfile* $master]} {
    switch -glob $pin {
      waddr* - raddr* { return "SRAM address" }
      wdata* { return "SRAM data" }
      wen* { return "SRAM write enable" }
      ren* { return "SRAM read enable" }
    }
  } elseif {[string match ICG* $master]} {
    if {$pin eq "ENA"} { return "clock gate enable" }
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    if {$pin eq "D"} { return "flop D" }
    if {$pin eq "SI"} { return "scan SI only" }
  }
  if {$pin in {CLK GCLK wclk rclk}} { error "hold_cells: a hold repair cell reaches the clock pin $master/$pin" }
  return other
}

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
  return ""
}

# sinks of each cell
# the chain of repair cells is followed to the first other pins, and through logic on to its timing endpoints
set classes {"SRAM data" "SRAM address" "SRAM write enable" "SRAM read enable" "clock gate enable" "output port" "flop D" "scan SI only" other}
set class_of [dict create]
set unit_of [dict create]
set sink_of [dict create]
set size_of [dict create]
set mixed 0
dict for {name inst} $repair {
  set pending [list $inst]
  set sinks [dict create]
  set size 0
  while {[llength $pending]} {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr size
    set net [[$cell getFirstOutput] getNet]
    foreach bterm [$net getBTerms] { dict set sinks [get_ports [$bterm getName]] "output port" }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $repair [$load getName]]} {
        lappend pending $load
      } elseif {[regexp {^(SDF|DFF|ICG|fakeregfile)} $master]} {
        dict set sinks [get_pins "[$load getName]/$pin"] [pin_kind $master $pin]
      } else {
        foreach end [get_fanout -from [get_pins "[$load getName]/$pin"] -endpoints_only -flat] {
          if {[get_property $end is_port]} {
            dict set sinks $end "output port"
          } else {
            dict set sinks $end [pin_kind [get_property [get_cells -of_objects $end] ref_name] [get_property $end lib_pin_name]]
          }
        }
      }
    }
  }
  if {![dict size $sinks]} { error "hold_cells: $name drives no pin" }
  set kinds [lsort -unique [dict values $sinks]]
  if {[llength $kinds] > 1} { incr mixed }
  set class [lindex [lmap class $classes { expr {$class in $kinds ? $class : [continue]} }] 0]
  if {$class eq ""} { set class other }
  dict for {sink kind} $sinks {
    if {$kind eq $class} break
  }
  dict set class_of $name $class
  dict set sink_of $name $sink
  dict set unit_of $name [expr {$class eq "output port" ? "ports" : [lindex [split [get_full_name $sink] ./] 0]}]
  dict set size_of $name $size
}

# class by unit
set total [dict size $repair]
set units [dict create]
set counts [dict create]
dict for {name class} $class_of {
  dict incr units [dict get $unit_of $name]
  dict incr counts "$class,[dict get $unit_of $name]"
  dict incr counts $class
}
set units [dict keys [lsort -stride 2 -index 1 -integer -decreasing $units]]
puts ""
puts "[format %-18s class][join [lmap unit $units { format %16s $unit }] {}][format {%8s %6s} total share]"
foreach class $classes {
  if {![dict exists $counts $class]} continue
  set row [format %-18s $class]
  foreach unit $units { append row [format %16d [expr {[dict exists $counts "$class,$unit"] ? [dict get $counts "$class,$unit"] : 0}]] }
  puts [format "%s%8d %5.1f%%" $row [dict get $counts $class] [expr {100.0 * [dict get $counts $class] / $total}]]
}
puts "$total cells, $mixed of them reach sinks of more than one class and count under the first of the list above"

# figures in ps of the worst hold check through a pin, optionally to one sink
package require json
proc hold_figures {through {sink {}}} {
  global repair
  set command [list report_checks -path_delay min -format json -through $through]
  if {$sink ne ""} { lappend command -to $sink }
  sta::with_output_to_variable text $command
  set checks [dict get [json::json2dict [string range $text [string first "\{" $text] end]] checks]
  if {![llength $checks]} { return {} }
  set check [lindex $checks 0]
  set launch 0.0
  if {[dict exists $check source_clock_path] && [llength [dict get $check source_clock_path]]} {
    set launch [dict get [lindex [dict get $check source_clock_path] end] arrival]
  }
  set capture [dict get [lindex [dict get $check target_clock_path] end] arrival]
  set points [dict get $check source_path]
  set added 0.0
  for {set i 1} {$i < [llength $points] - 1} {incr i} {
    set point [lindex $points $i]
    if {[dict exists $repair [dict get $point instance]] && [string match */Y [dict get $point pin]]} {
      set added [expr {$added + [dict get [lindex $points $i+1] arrival] - [dict get [lindex $points $i-1] arrival]}]
    }
  }
  set figures [dict create start [dict get $check startpoint] end [dict get $check endpoint]]
  foreach {key value} [list launch $launch capture $capture output [expr {[dict get [lindex $points 0] arrival] - $launch}] \
    hold [dict get $check margin] pessimism [expr {-[dict get $check crpr]}] required [dict get $check required_time] \
    path [expr {[dict get $check data_arrival_time] - $launch}] added $added slack [dict get $check slack]] {
    dict set figures $key [expr {$value * 1e12}]
  }
  dict set figures uncertainty [expr {[dict get $figures required] - [dict get $figures capture] - [dict get $figures hold] + [dict get $figures pessimism]}]
  return $figures
}

# typical path of each large class
# its chain is the one of median length among the chains that start in the class
foreach class $classes {
  if {![dict exists $counts $class] || [dict get $counts $class] <= 0.05 * $total} continue
  set heads {}
  dict for {name other} $class_of {
    if {$other ne $class} continue
    set driver [driver_of [[[dict get $repair $name] findITerm A] getNet]]
    if {$driver ne "" && [dict exists $repair [$driver getName]]} continue
    lappend heads [list $name [dict get $size_of $name]]
  }
  lassign [lindex [lsort -integer -index 1 $heads] [expr {[llength $heads] / 2}]] head size
  set sink [dict get $sink_of $head]
  puts "\n$class: $head heads a chain of $size repair cells, the median of [llength $heads] chains"
  set figures [hold_figures [get_pins $head/Y] $sink]
  if {![dict size $figures]} {
    puts "no hold check through $head to [get_full_name $sink] in this mode"
    continue
  }
  report_checks -path_delay min -format full_clock_expanded -through [get_pins $head/Y] -to $sink -digits 1
  dict with figures {
    puts "start $start, end $end"
    puts [format "launch clock %.1f ps, capture clock %.1f ps, skew %.1f ps, clock to output %.1f ps" $launch $capture [expr {$capture - $launch}] $output]
    puts [format "hold requirement %.1f ps: library hold %.1f ps, uncertainty %.1f ps, less pessimism removed %.1f ps" \
      [expr {$required - $capture}] $hold $uncertainty $pessimism]
    puts [format "data path %.1f ps with the repair cells, %.1f ps without their %.1f ps, slack %.1f ps, %.1f ps without" \
      $path [expr {$path - $added}] $added $slack [expr {$slack - $added}]]
  }

  # every chain of the class against its check to that sink
  set untimed 0
  set needed [dict create chains 0 cells 0]
  set spare [dict create chains 0 cells 0]
  foreach pair $heads {
    lassign $pair name size
    set figures [hold_figures [get_pins $name/Y] [dict get $sink_of $name]]
    if {![dict size $figures]} { incr untimed; continue }
    set group [expr {[dict get $figures slack] - [dict get $figures added] < $hold_margin ? "needed" : "spare"}]
    dict incr $group chains
    dict incr $group cells $size
  }
  puts [format "chains that would still meet hold with the %s ps margin without their cells: %d of %d, with %d of %d cells, %d chains untimed" \
    $hold_margin [dict get $spare chains] [expr {[dict get $spare chains] + [dict get $needed chains]}] \
    [dict get $spare cells] [expr {[dict get $spare cells] + [dict get $needed cells]}] $untimed]
}

# clocks of the scan links
# every SI pin is traced back through repair cells to its launching flop, and the two flops are compared by the net on their CLK pins
proc clock_gate_of {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} { return ungated }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return [$driver getName] }
    if {![regexp {^(BUF|INV|CKINV)} $master]} { return ungated }
    set net [[$driver findITerm A] getNet]
  }
}
set links [dict create]
set elsewhere 0
foreach capture [$block getInsts] {
  set input [$capture findITerm SI]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
  set cells 0
  set driver [driver_of [$input getNet]]
  while {$driver ne "" && ([dict exists $repair [$driver getName]] || [string match scan_link_buffer* [$driver getName]])} {
    if {[dict exists $repair [$driver getName]] && [dict get $class_of [$driver getName]] eq "scan SI only"} { incr cells }
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  if {$driver eq "" || ![regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} { incr elsewhere; continue }
  set launch_net [[$driver findITerm CLK] getNet]
  set capture_net [[$capture findITerm CLK] getNet]
  set gate [clock_gate_of $launch_net]
  if {$launch_net eq $capture_net} {
    set group "same leaf net"
  } elseif {$gate ne "ungated" && $gate eq [clock_gate_of $capture_net]} {
    set group "same clock gate"
  } else {
    set group "apart"
  }
  set launch_pin [get_pins "[$driver getName]/CLK"]
  set capture_pin [get_pins "[$capture getName]/CLK"]
  set early [expr {[get_property $capture_pin arrival_min_rise] - [get_property $launch_pin arrival_min_rise]}]
  set late [expr {[get_property $capture_pin arrival_max_rise] - [get_property $launch_pin arrival_min_rise]}]
  dict lappend links "$group,[expr {$cells ? "repaired" : "clean"}]" [list $cells $early $late]
}
puts "\nscan links by the clocks of their flops, skew in ps as capture less launch clock arrival"
puts "(early: both early, late: capture late and launch early, before pessimism removal)"
puts [format "%-16s %-9s %7s %7s %11s %11s %11s" clocks links count cells "early mean" "early max" "late mean"]
foreach group {"same leaf net" "same clock gate" apart} {
  foreach state {repaired clean} {
    if {![dict exists $links "$group,$state"]} continue
    set rows [dict get $links "$group,$state"]
    set early [lmap row $rows { lindex $row 1 }]
    set late [lmap row $rows { lindex $row 2 }]
    puts [format "%-16s %-9s %7d %7d %11.1f %11.1f %11.1f" $group $state [llength $rows] [tcl::mathop::+ {*}[lmap row $rows { lindex $row 0 }]] \
      [expr {[tcl::mathop::+ {*}$early] / [llength $rows]}] [tcl::mathfunc::max {*}$early] [expr {[tcl::mathop::+ {*}$late] / [llength $rows]}]]
  }
}
puts "$elsewhere scan links start at other than a flop"

# clock paths of the flop D chains
# each chain's worst check is traced from both clock pins up the tree to the last net that the two share; below it, the
# unshared paths take the early and late derates, and the gates and levels on them say where the tree could share more
proc tree_above {net} {
  # the nets from a clock pin's net up to the port, each with the cell that drives it
  set path {}
  while {1} {
    set driver [driver_of $net]
    lappend path [list $net $driver]
    if {$driver eq ""} { return $path }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return $path
    }
  }
}
proc output_arrival {inst side} {
  # the rising clock arrival at a tree cell's output pin, in ps
  set pin [get_pins "[$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]"]
  get_property $pin arrival_${side}_rise
}
set relations [dict create]
foreach name [dict keys $class_of] {
  if {[dict get $class_of $name] ne "flop D"} continue
  set driver [driver_of [[[dict get $repair $name] findITerm A] getNet]]
  if {$driver ne "" && [dict exists $repair [$driver getName]]} continue
  set figures [hold_figures [get_pins $name/Y] [dict get $sink_of $name]]
  if {![dict size $figures]} { dict lappend relations untimed [list [dict get $size_of $name]]; continue }
  set start [dict get $figures start]
  set end [dict get $figures end]
  set capture_inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $end]]]
  if {![string match */* $start]} { dict lappend relations "from an input port" [list [dict get $size_of $name]]; continue }
  set launch_inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $start]]]
  if {$launch_inst eq "NULL" || $capture_inst eq "NULL" || [$launch_inst findITerm CLK] eq "NULL"} {
    if {![info exists ::shown_other]} { set ::shown_other 1; puts "hold_cells: a flop D chain starts at $start and ends at $end" }
    dict lappend relations "from other startpoints" [list [dict get $size_of $name]]; continue
  }
  set launch_tree [tree_above [[$launch_inst findITerm CLK] getNet]]
  set capture_tree [tree_above [[$capture_inst findITerm CLK] getNet]]
  set launch_nets [lmap pair $launch_tree { lindex $pair 0 }]
  set common ""
  set capture_levels 0
  foreach pair $capture_tree {
    if {[lindex $pair 0] in $launch_nets} { set common $pair; break }
    incr capture_levels
  }
  set launch_levels [lsearch $launch_nets [lindex $common 0]]
  set gates 0
  foreach pair [concat [lrange $launch_tree 0 [expr {$launch_levels - 1}]] [lrange $capture_tree 0 [expr {$capture_levels - 1}]]] {
    if {[lindex $pair 1] ne "" && [string match ICG* [[[lindex $pair 1] getMaster] getName]]} { incr gates }
  }
  set relation [expr {$capture_levels == 0 && $launch_levels == 0 ? "same leaf net" : $gates == 0 ? "apart, no gate below the split" : $gates == 1 ? "apart, one gate below the split" : "apart, a gate on each side"}]
  set split_driver [lindex $common 1]
  set split_late [expr {$split_driver eq "" ? 0.0 : [output_arrival $split_driver max]}]
  set split_early [expr {$split_driver eq "" ? 0.0 : [output_arrival $split_driver min]}]
  set leaf [lindex [lindex $capture_tree 0] 1]
  dict lappend relations $relation [list [dict get $size_of $name] $launch_levels $capture_levels \
    [expr {[dict get $figures launch] - $split_early}] [expr {[dict get $figures capture] - $split_late}] \
    [expr {$leaf eq "" ? "none" : [[$leaf getMaster] getName]}]]
}
puts "\nflop D chains by the clock paths of their worst check: levels and delay below the last shared net of the tree"
puts "(launch early, capture late, in ps; the derates and the tree's own skew act on these)"
puts [format "%-34s %7s %7s %14s %14s %12s %12s  %s" relation chains cells "launch levels" "capture levels" "launch ps" "capture ps" "capture leaf cells"]
dict for {relation rows} $relations {
  set cells [tcl::mathop::+ {*}[lmap row $rows { lindex $row 0 }]]
  if {[llength [lindex $rows 0]] == 1} {
    puts [format "%-34s %7d %7d" $relation [llength $rows] $cells]
    continue
  }
  set mean {{rows index} { expr {[tcl::mathop::+ {*}[lmap row $rows { lindex $row $index }]] / double([llength $rows])} }}
  set leaves [dict create]
  foreach row $rows { dict incr leaves [lindex $row 5] }
  set leaves [lrange [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0 3]
  puts [format "%-34s %7d %7d %14.1f %14.1f %12.1f %12.1f  %s" $relation [llength $rows] $cells \
    [apply $mean $rows 1] [apply $mean $rows 2] [apply $mean $rows 3] [apply $mean $rows 4] $leaves]
}
