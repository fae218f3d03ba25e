source flow/settings.tcl
source flow/common.tcl
set out_dir $::env(STAGE_DIR)

read_corner_libraries
read_db $out_dir/placed.odb
read_constraints $::env(SDC_FILE)
read_timing_setup
set block [ord::get_db_block]
set db [ord::get_db]

# halves a set of pins across its longer side until every group spans at most span um and holds at most size pins
proc split_groups {iterms span size} {
  set xs [lmap iterm $iterms { lindex [centre_of [$iterm getInst]] 0 }]
  set ys [lmap iterm $iterms { lindex [centre_of [$iterm getInst]] 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $span && [llength $iterms] <= $size} { return [list $iterms] }
  if {[llength $iterms] < 2} { return [list $iterms] }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index 0 [lmap iterm $iterms { list [lindex [centre_of [$iterm getInst]] $axis] $iterm }]]
  set parts [expr {max(2, int(ceil(double([llength $iterms]) / $size)))}]
  set half [expr {round([llength $sorted] * ($parts / 2) / double($parts))}]
  concat [split_groups [lmap pair [lrange $sorted 0 [expr {$half - 1}]] { lindex $pair 1 }] $span $size] \
         [split_groups [lmap pair [lrange $sorted $half end] { lindex $pair 1 }] $span $size]
}

proc group_centre {iterms} {
  set xs [lmap iterm $iterms { lindex [centre_of [$iterm getInst]] 0 }]
  set ys [lmap iterm $iterms { lindex [centre_of [$iterm getInst]] 1 }]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc place_at {inst location} {
  lassign $location x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# scan_en buffer tree
# placement repair left a chain of buffers and inverter pairs 14 deep, which is taken out and rebuilt as a balanced tree by location
set scan_port [$block findBTerm scan_en]
set scan_net [$scan_port getNet]
set old_buffers {}
set scan_sinks {}
set pending [list [list $scan_net 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      lappend old_buffers $inst
      lappend pending [list [[$inst getFirstOutput] getNet] [expr {$inverted ^ [string match INV* $master]}]]
    } elseif {$inverted} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] sees scan_en inverted"
    } else {
      lappend scan_sinks $iterm
    }
  }
}
foreach inst $old_buffers {
  set net [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach iterm $scan_sinks { $iterm connect $scan_net }

set scan_master [$db findMaster $scan_enable_buffer]
set level 0
set loads $scan_sinks
while {[llength $loads] > $scan_enable_fanout} {
  set drivers {}
  set index 0
  foreach group [split_groups $loads 1e9 $scan_enable_fanout] {
    set buffer [odb::dbInst_create $block $scan_master "scan_en_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    [$buffer findITerm Y] connect $net
    foreach iterm $group { $iterm connect $net }
    place_at $buffer [group_centre $group]
    [$buffer findITerm A] connect $scan_net
    lappend drivers [$buffer findITerm A]
    incr index
  }
  set loads $drivers
  incr level
}
set root [odb::dbInst_create $block $scan_master "scan_en_buffer_root"]
set root_net [odb::dbNet_create $block "scan_en_root"]
[$root findITerm Y] connect $root_net
foreach iterm $loads { $iterm connect $root_net }
place_at $root [group_centre $loads]
[$root findITerm A] connect $scan_net
incr level
puts "cts: scan_en tree of $level levels over [llength $scan_sinks] pins, [llength $old_buffers] old buffers removed"

# port and skid clock gates
# their enables arrive late, so each gate is copied until every copy sits among its own registers and sees the clock shortly before them
set gate_copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {![regexp {(port_gate|skid_gate|out_gate)} [$inst getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set groups [split_groups $sinks $gate_span 1e9]
  place_at $inst [group_centre [lindex $groups 0]]
  set copy 0
  foreach group [lrange $groups 1 end] {
    incr copy
    set name "[$inst getName]_$copy"
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    foreach pin {CLK ENA SE} { [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet] }
    set net [odb::dbNet_create $block "[$gated getName]_$copy"]
    [$clone findITerm GCLK] connect $net
    foreach iterm $group { $iterm connect $net }
    place_at $clone [group_centre $group]
    incr gate_copies
  }
}
puts "cts: $gate_copies copies of port and skid clock gates"

global_connect
detailed_placement

# SRAM clock pins
# the tree builder would put the SRAMs on a macro tree of their own, clocked far ahead of their registers, so they join the register tree once it stands
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# clock trees
set_clock_wires
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# each SRAM gets a clock buffer of its own beside its pins, fed from the parent of the ungated leaf buffer nearest to it
# the SRAM pins load a leaf too heavily to share it with registers, and the sibling buffer keeps the SRAM at the registers' arrival
proc ungated_from {inst port} {
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} { return 0 }
    set net [$input getNet]
    foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq $port}] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return 0 }
    set inst $driver
  }
}
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set registers 0
  foreach iterm [$net getITerms] { if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} { incr registers } }
  if {!$registers} continue
  foreach port {clk ring_clk} { if {[ungated_from $inst $port]} { dict lappend leaves $port $inst } }
}
set sram_buffer_master [$db findMaster $sram_clock_buffer]
set index 0
foreach {write read} $sram_clock_pins {
  lassign $write iterm port
  set sram [$iterm getInst]
  set pins [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$pins xMin] + [$pins xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$pins yMin] + [$pins yMax]) / 2}]]
  set best ""
  foreach leaf [dict get $leaves $port] {
    lassign [centre_of $leaf] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} { set best $leaf; set best_distance $distance }
  }
  set outward [expr {[$sram getOrient] in {R0 MX} ? -($macro_halo + 1.0) : $macro_halo + 1.0}]
  set buffer [odb::dbInst_create $block $sram_buffer_master "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  [lindex $write 0] connect $net
  [lindex $read 0] connect $net
  place_at $buffer [list [expr {$x + $outward}] $y]
  puts [format "cts: %s clocked by clkbuf_sram_%d, beside %s" [$sram getName] $index [$best getName]]
  incr index
}
detailed_placement

# scan chains by leaf
# a chain keeps its flops and its two ends, and the flops that share a leaf of the tree follow each other, in the order in
# which the chain first reaches that leaf, because a shift path between two leaves needs hold delay cells for their skew
set file [open $out_dir/scan_chains.tsv]
set members [dict create]
foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
  lassign [split $line \t] chain clock position name
  dict lappend members $chain $name
}
close $file
set crossings_before 0
set crossings_after 0
dict for {chain names} $members {
  set flops [lmap name $names { $block findInst $name }]
  set leaves [lmap inst $flops { [[$inst findITerm CLK] getNet] getName }]
  set groups [dict create]
  foreach inst [lrange $flops 0 end-1] leaf [lrange $leaves 0 end-1] { dict lappend groups $leaf $inst }
  set order [concat {*}[dict values $groups] [lindex $flops end]]
  foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    if {[[$previous findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} { incr crossings_before }
  }
  foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
    if {[[$previous findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} { incr crossings_after }
    set input [$next findITerm SI]
    $input disconnect
    $input connect [[$previous findITerm QN] getNet]
  }
}

# buffers that placement repair put on the old shift nets and that now drive nothing
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
    set found 1
  }
}
puts "cts: scan chains cross between leaves $crossings_after times, against $crossings_before, and $removed idle buffers are removed"
set file [open $out_dir/cts_chains.tsv w]
puts $file "chain\tclock\tposition\tinstance"
foreach chain [dict keys $members] {
  set inst [$block findInst [lindex [dict get $members $chain] 0]]
  set position 0
  set clock [expr {$chain < $scan_chains_clk ? "clk" : "ring_clk"}]
  while {1} {
    puts $file "$chain\t$clock\t$position\t[$inst getName]"
    incr position
    set next ""
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
    }
    if {$next eq ""} break
    set inst $next
  }
  if {$position != [llength [dict get $members $chain]]} { error "cts: chain $chain holds $position flops after the reorder" }
}
close $file

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_clock_wires
estimate_parasitics -placement

# repair at both corners
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_design
repair_timing -setup -setup_margin $setup_margin
write_db $out_dir/cts_setup.odb
if {"cts" in $hold_repair_stages} { repair_hold $hold_margin }
detailed_placement
global_connect
check_placement
check_supplies
check_constraints
write_db $out_dir/cts.odb

# reports
estimate_parasitics -placement
report_clock_skew > $out_dir/cts_skew.txt
report_clock_latency >> $out_dir/cts_skew.txt
report_corner_slack $out_dir/cts_slack.txt
report_checks -path_delay max -corner ss -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out_dir/cts_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -sort_by_slack -digits 1 > $out_dir/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/cts_limits.txt

report_port_window $out_dir/cts_ports.txt

report_gating $out_dir/cts_gating.tsv
