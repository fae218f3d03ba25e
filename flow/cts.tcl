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
set leaf_options {}
foreach {option value} [list -sink_clustering_size $clock_leaf_sinks -sink_clustering_max_diameter $clock_leaf_span \
                          -sink_clustering_buffer $clock_leaf_buffer -max_slew $clock_leaf_slew] {
  if {$value ne ""} { lappend leaf_options $option $value }
}
# the builder may copy the unit gates into their branches, but the leaf gates are held while it runs, since their copies
# cost more clock power than the buffers that they spare (run record 027)
set held_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match *unit_gate* [$inst getName]]} continue
  $inst setDoNotTouch 1
  lappend held_gates $inst
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew {*}$leaf_options \
  {*}[expr {$clone_clock_gates ? {-clone_clock_gates} : {}}]
foreach inst $held_gates { $inst setDoNotTouch 0 }

# timing on the built tree, to choose the SRAM taps and to order the chains
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_clock_wires
estimate_parasitics -placement

# each SRAM gets a clock buffer of its own beside its pins, since the SRAM pins load a leaf too heavily to share it with
# registers; the buffer is fed from the ungated tree nearest to the SRAM, at the latest level and with the smallest cell
# that clock the SRAM at least sram_clock_lead ps before the earliest register that drives one of its inputs; it hangs on
# a copy of the tree buffer that drives that level, beside it, so that the registers below the tree buffer do not carry
# the SRAM buffers' wires: six of them on one trunk net had made its 330 registers, most of them port registers, 35 ps
# later than the mean at SS (run record 025)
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
# the nets of the ungated tree above a buffer, the buffer's input first, each with its driver, up to the root's output;
# the unit gates left the trunk short, and the queue SRAMs' drivers below them came within 10 to 27 ps of the SRAM
# clock from taps below the root (run record 027)
proc tree_path {inst} {
  set path {}
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { return $path }
    lappend path [list $net $driver]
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
# input port registers
# a data input's hold check sets its minimum delay of 0 at the early clock of the register nearest the mean arrival and
# the capture at the late clock of the port register, with no shared clock path to credit; the gates of the port
# registers are therefore fed from higher in the ungated tree where their registers' late clock then comes no later than
# that early one, and where the setup slack into those registers at SS covers the move
if {$input_gate_taps} {
  set arrivals [dict values [dict get [sink_latencies clk] ff]]
  set reference [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set data_inputs [get_ports {pos_valid pos_data* attr_valid attr_data* attr_last res_ready aout_ready}]
  set captures [get_cells -of_objects [get_fanout -from $data_inputs -endpoints_only -flat] -filter "ref_name =~ *DF*"]
  set gates [dict create]
  foreach cell $captures {
    set net [[[$block findInst [get_full_name $cell]] findITerm CLK] getNet]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} { dict set gates [$driver getName] $driver }
  }
  dict for {name gate} $gates {
    set registers {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { lappend registers [get_pins [[$iterm getInst] getName]/CLK] }
    }
    set d_pins [get_pins -of_objects [get_cells -of_objects $registers] -filter "direction == input && name != CLK"]
    set setup [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -corner ss -to $d_pins] 0] slack]]
    set late [tcl::mathfunc::max {*}[lmap pin $registers { clock_arrival_at $pin late }]]
    set original [[$gate findITerm CLK] getNet]
    set original_late $late
    set chosen [list 0 $original $late]
    set level 0
    set net $original
    while {$late > $reference} {
      set driver ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || [llength [[[$driver findITerm A] getNet] getBTerms]]} break
      set net [[$driver findITerm A] getNet]
      incr level
      [$gate findITerm CLK] connect $net
      estimate_parasitics -placement
      set late [tcl::mathfunc::max {*}[lmap pin $registers { clock_arrival_at $pin late }]]
      # the clock comes about 1.8 times as much earlier at SS as at FF
      if {1.8 * ($original_late - $late) > $setup - $input_gate_setup_reserve} break
      set chosen [list $level $net $late]
    }
    lassign $chosen level net late
    [$gate findITerm CLK] connect $net
    puts [format "cts: %s and its %d registers fed %d levels higher, late clock %.1f ps against %.1f ps at the reference, setup slack %.1f ps before" \
      $name [llength $registers] $level $late $reference $setup]
  }
  estimate_parasitics -placement
}

# the copy of a tree buffer that drives the SRAM buffers of its level, made when first tried
set sram_tap_copies [dict create]
proc sram_tap {tree_net driver} {
  global block sram_tap_copies
  if {![dict exists $sram_tap_copies [$tree_net getName]]} {
    set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_sram"]
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    set net [odb::dbNet_create $block "[$tree_net getName]_sram"]
    $net setSigType CLOCK
    [$copy findITerm Y] connect $net
    place_at $copy [centre_of $driver]
    dict set sram_tap_copies [$tree_net getName] $copy
  }
  [[dict get $sram_tap_copies [$tree_net getName]] findITerm Y] getNet
}
set sram_taps [open $out_dir/cts_sram_taps.tsv w]
puts $sram_taps "sram\tdrivers\tdrivers_earliest_ps\ttap_level\tplace\tbuffer\tarrival_ps\tlead_ps"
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
  set buffer [odb::dbInst_create $block [$db findMaster [lindex $sram_clock_buffers 0]] "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [lindex $write 0] connect $net
  [lindex $read 0] connect $net

  # the registers behind the SRAM's inputs and their earliest clock
  set sram_name [$sram getName]
  set inputs [get_pins -of_objects [get_cells $sram_name] -filter "direction == input"]
  set inputs [lsearch -all -inline -not -regexp [lmap pin $inputs { get_full_name $pin }] {/(wclk|rclk)$}]
  set registers [get_cells -of_objects [get_fanin -to [get_pins $inputs] -startpoints_only -flat] -filter "ref_name !~ fakeregfile*"]
  set drivers [get_pins -of_objects $registers -filter "is_clock"]
  set earliest [tcl::mathfunc::min {*}[lmap pin $drivers { clock_arrival_at $pin }]]

  # the buffer stands beside the SRAM, where the long wire loads the tap, or beside the tap's driver, where it is the SRAM's own
  set tries {}
  set level 0
  foreach pair [tree_path $best] {
    lassign $pair tree_net driver
    set tap [sram_tap $tree_net $driver]
    foreach {place location} [list "beside the SRAM" [list [expr {$x + $outward}] $y] "beside the tap" [centre_of $driver]] {
      foreach master $sram_clock_buffers {
        $buffer swapMaster [$db findMaster $master]
        place_at $buffer $location
        [$buffer findITerm A] connect $tap
        estimate_parasitics -placement
        set arrival [clock_arrival_at [get_pins $sram_name/wclk]]
        lappend tries [list $level $master $tap $location $arrival $place]
        puts [format "cts: %s tried from %d levels above %s with %s %s: %.1f ps" $sram_name $level [$best getName] $master $place $arrival]
      }
    }
    incr level
  }
  set chosen ""
  foreach try $tries {
    if {[lindex $try 4] > $earliest - $sram_clock_lead} continue
    if {$chosen eq "" || [lindex $try 4] > [lindex $chosen 4]} { set chosen $try }
  }
  if {$chosen eq ""} { set chosen [lindex [lsort -real -index 4 $tries] 0] }
  lassign $chosen level master tap location arrival place
  $buffer swapMaster [$db findMaster $master]
  place_at $buffer $location
  [$buffer findITerm A] connect $tap
  puts $sram_taps [format "%s\t%d\t%.1f\t%d\t%s\t%s\t%.1f\t%.1f" $sram_name [llength $drivers] $earliest $level $place $master $arrival [expr {$earliest - $arrival}]]
  puts [format "cts: %s clocked by clkbuf_sram_%d (%s %s) from %d levels above %s, %.1f ps before its earliest driver" \
    $sram_name $index $master $place $level [$best getName] [expr {$earliest - $arrival}]]
  incr index
}
close $sram_taps
dict for {name copy} $sram_tap_copies {
  set net [[$copy findITerm Y] getNet]
  if {[llength [$net getITerms]] > 1} continue
  odb::dbInst_destroy $copy
  odb::dbNet_destroy $net
  dict unset sram_tap_copies $name
}
puts "cts: [dict size $sram_tap_copies] copies of tree buffers drive the SRAM buffers"
detailed_placement
estimate_parasitics -placement

# tree buffers
# the builder takes either a shallow tree or a deep one that meets its slew aim at every register, and the deep one
# costs about 0.45 mW at full load (run record 024), so the stage stops on one rather than let it reach routing; the count
# takes in the ring's tree and the SRAM clock buffers
set tree_buffers [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] clkbuf_*]]
if {$tree_buffers > $clock_tree_buffer_limit} {
  error "cts: the clock trees have $tree_buffers buffers, over the plan's $clock_tree_buffer_limit"
}
puts "cts: the clock trees have $tree_buffers buffers, within the plan's $clock_tree_buffer_limit"

# branch means
# every unit gate's registers, and the registers on no unit gate, must reach the mean of all registers at SS within
# clock_branch_window ps; an always-on branch left shallow by the builder would put the port registers ahead of the
# gated ones and call for hold cells on the short paths into the gated units
set branch_of [dict create]
set branch_sums [dict create]
set arrivals [sink_latencies clk]
dict for {pin late} [dict get $arrivals ss] {
  lassign [split $pin /] name
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm CLK] getNet]
  set walked {}
  set branch ""
  while {$branch eq ""} {
    if {[dict exists $branch_of [$net getName]]} { set branch [dict get $branch_of [$net getName]]; break }
    lappend walked [$net getName]
    if {[llength [$net getBTerms]]} { set branch "always on"; break }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { error "cts: clock net [$net getName] above $name has no driver" }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      if {[string match *unit_gate* [$driver getName]]} { set branch [regsub {\.u_icg$} [$driver getName] {}]; break }
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  foreach name $walked { dict set branch_of $name $branch }
  foreach corner {ss ff} {
    dict lappend branch_sums "$branch,$corner" [dict get $arrivals $corner $pin]
    dict lappend branch_sums "all,$corner" [dict get $arrivals $corner $pin]
  }
}
set branches [lsort -unique [lmap key [dict keys $branch_sums] { lindex [split $key ,] 0 }]]
proc mean_of {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }
set all_ss [mean_of [dict get $branch_sums "all,ss"]]
set file [open $out_dir/cts_branches.tsv w]
puts $file "branch\tregisters\tmean_ss_ps\toffset_ss_ps\tmean_ff_ps\toffset_ff_ps"
set off_window {}
foreach branch $branches {
  set mean_ss [mean_of [dict get $branch_sums "$branch,ss"]]
  set mean_ff [mean_of [dict get $branch_sums "$branch,ff"]]
  set offset [expr {$mean_ss - $all_ss}]
  puts $file [format "%s\t%d\t%.1f\t%+.1f\t%.1f\t%+.1f" $branch [llength [dict get $branch_sums "$branch,ss"]] $mean_ss $offset \
    $mean_ff [expr {$mean_ff - [mean_of [dict get $branch_sums "all,ff"]]}]]
  if {abs($offset) > $clock_branch_window} { lappend off_window [format "%s %+.1f ps" $branch $offset] }
}
close $file
if {[llength $off_window]} { error "cts: branch means lie more than $clock_branch_window ps from the mean of all registers at SS: [join $off_window {, }]" }
puts "cts: every branch mean lies within $clock_branch_window ps of the mean of all registers at SS ([format %.1f $all_ss] ps)"

# scan chains by leaf
# a chain keeps its flops and its two ends, and the flops that share a leaf of the tree follow each other, because a shift
# path between two leaves needs hold delay cells for their skew; after the group of the chain's first flop, the groups
# follow from the latest clock arrival to the earliest, so that a link between leaves launches later than it captures, or
# at most scan_arrival_bin ps earlier
set file [open $out_dir/scan_chains.tsv]
set members [dict create]
foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
  lassign [split $line \t] chain clock position name
  dict lappend members $chain $name
}
close $file
# a long link takes a buffer beside its launching flop, so that the functional net on QN carries the buffer's pin and
# not the SI wire across the die, which had slowed those nets enough for the repair to move cells to SLVT (run record 018)
proc link_length {from to} {
  lassign [centre_of $from] x0 y0
  lassign [centre_of $to] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}
set link_master [$db findMaster $scan_link_buffer]
set link_buffers 0
set link_total 0.0
set leaf_arrival [dict create]
set crossings_before 0
set crossings_after 0
set rising 0
dict for {chain names} $members {
  set flops [lmap name $names { $block findInst $name }]
  set leaves [lmap inst $flops { [[$inst findITerm CLK] getNet] getName }]
  set groups [dict create]
  foreach inst [lrange $flops 0 end-1] leaf [lrange $leaves 0 end-1] {
    dict lappend groups $leaf $inst
    if {![dict exists $leaf_arrival $leaf]} { dict set leaf_arrival $leaf [clock_arrival_at [get_pins [$inst getName]/CLK]] }
  }
  # groups fall into bins of scan_arrival_bin ps of clock arrival, the latest bin first; within a bin the next group is
  # the one with an end nearest the last flop so far, entered from that end, which keeps the long links few
  set first [lindex $leaves 0]
  set binned [dict create]
  foreach leaf [lrange [dict keys $groups] 1 end] {
    dict lappend binned [expr {int(floor([dict get $leaf_arrival $leaf] / $scan_arrival_bin))}] $leaf
  }
  set order [dict get $groups $first]
  foreach bin [lsort -integer -decreasing [dict keys $binned]] {
    set pending [dict get $binned $bin]
    while {[llength $pending]} {
      set last [lindex $order end]
      set best ""
      foreach leaf $pending {
        set group [dict get $groups $leaf]
        foreach {entry reversed} [list [lindex $group 0] 0 [lindex $group end] 1] {
          set length [link_length $last $entry]
          if {$best eq "" || $length < $best_length} { set best $leaf; set best_length $length; set best_reversed $reversed }
        }
      }
      set group [dict get $groups $best]
      lappend order {*}[expr {$best_reversed ? [lreverse $group] : $group}]
      set pending [lsearch -all -inline -not -exact $pending $best]
    }
  }
  lappend order [lindex $flops end]
  foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    if {[[$previous findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} { incr crossings_before }
  }
  foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
    set from [[$previous findITerm CLK] getNet]
    set to [[$next findITerm CLK] getNet]
    if {$from ne $to} {
      incr crossings_after
      set launch [expr {[dict exists $leaf_arrival [$from getName]] ? [dict get $leaf_arrival [$from getName]] : [clock_arrival_at [get_pins [$previous getName]/CLK]]}]
      set capture [expr {[dict exists $leaf_arrival [$to getName]] ? [dict get $leaf_arrival [$to getName]] : [clock_arrival_at [get_pins [$next getName]/CLK]]}]
      if {$capture > $launch} { incr rising }
    }
    set input [$next findITerm SI]
    $input disconnect
    set link_total [expr {$link_total + [link_length $previous $next]}]
    if {[link_length $previous $next] > $scan_link_length} {
      set buffer [odb::dbInst_create $block $link_master "scan_link_buffer_$link_buffers"]
      set net [odb::dbNet_create $block "scan_link_$link_buffers"]
      [$buffer findITerm A] connect [[$previous findITerm QN] getNet]
      [$buffer findITerm Y] connect $net
      $input connect $net
      place_at $buffer [centre_of $previous]
      incr link_buffers
    } else {
      $input connect [[$previous findITerm QN] getNet]
    }
  }
}

# buffers that placement repair put on the old shift nets and that now drive nothing
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
    set found 1
  }
}
puts "cts: scan chains cross between leaves $crossings_after times, against $crossings_before, $rising of them to a later clock, $link_buffers links over $scan_link_length um are buffered, [format %.0f $link_total] um of links in all, and $removed idle buffers are removed"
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
      set load [$iterm getInst]
      if {[string match scan_link_buffer* [$load getName]]} {
        foreach sink [[[$load findITerm Y] getNet] getITerms] {
          if {[[$sink getMTerm] getName] eq "SI"} { set next [$sink getInst] }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        set next $load
      }
    }
    if {$next eq ""} break
    set inst $next
  }
  if {$position != [llength [dict get $members $chain]]} { error "cts: chain $chain holds $position flops after the reorder" }
}
close $file

# timing with the chains' new links
estimate_parasitics -placement
align_port_delays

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
align_port_delays
report_clock_skew > $out_dir/cts_skew.txt
report_clock_latency >> $out_dir/cts_skew.txt
report_corner_slack $out_dir/cts_slack.txt
report_checks -path_delay max -corner ss -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out_dir/cts_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -sort_by_slack -digits 1 > $out_dir/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/cts_limits.txt

report_port_window $out_dir/cts_ports.txt
report_port_reference $out_dir/cts_reference.tsv

report_gating $out_dir/cts_gating.tsv

# power estimate on placement parasitics at SS, for comparing trees before routing: clocks toggle every cycle and every
# input at a fixed activity, so only differences between runs of this stage mean anything
set_power_activity -input -activity 0.1
report_power -corner ss > $out_dir/cts_power.txt
