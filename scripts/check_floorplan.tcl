source flow/settings.tcl
set stage_dir $::env(STAGE_DIR)
set failures 0

proc verdict {item ok text} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  if {!$ok} { incr failures }
}

# anything that cannot be read or run fails the whole check
proc guarded {item body} {
  if {[catch {uplevel 1 $body} message]} { verdict $item 0 "could not be checked: $message" }
}

foreach lef $lef_files { read_lef $lef }

# the placed layout unless another is given, such as the ECO's finished one
set layout_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$stage_dir/placed.def"}]
read_def $layout_def
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { ord::dbu_to_microns $value }

# starting utilization, from the components after scan replacement and before any repair
guarded utilization {
  set file [open $stage_dir/scan.def]
  set text [read $file]
  close $file
  set first [string first "\nCOMPONENTS " $text]
  set last [string first "\nEND COMPONENTS" $text]
  if {$first < 0 || $last < 0} { error "scan.def has no COMPONENTS section" }
  set area 0.0
  set db [ord::get_db]
  foreach {match master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} [string range $text $first $last]] {
    if {[string match TAPCELL* $master]} continue
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "no LEF for $master" }
    set area [expr {$area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
  }
  # the spare cells join after global placement, and count in the start
  set spares 0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set cell [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
    incr spares
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set start [expr {100.0 * ($area + $spare_area) / $core_area}]
  verdict utilization [expr {abs($start - 53.0) <= 1.0}] \
    [format "%.2f%% of the fixed core at the start, %d spare cells of %.2f um2 included" $start $spares $spare_area]
}

# outline
guarded aspect {
  set die_aspect [expr {double([$die dx]) / [$die dy]}]
  set core_aspect_found [expr {double([$core dx]) / [$core dy]}]
  verdict aspect [expr {abs($die_aspect / 1.3 - 1) <= 0.02 && abs($core_aspect_found / 1.3 - 1) <= 0.02}] \
    [format "die %.2f x %.2f um (%.3f), core %.3f" [um [$die dx]] [um [$die dy]] $die_aspect $core_aspect_found]
}

# macros by master and instance name
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}
set attribute_srams [macros_of fakeregfile_128x64]
set queue_srams [macros_of fakeregfile_64x64]
set macros [concat $attribute_srams $queue_srams]
verdict macros [expr {[llength $attribute_srams] == 4 && [llength $queue_srams] == 4}] \
  "[llength $attribute_srams] of fakeregfile_128x64, [llength $queue_srams] of fakeregfile_64x64"

# the free distance from one side of a box to the next macro or the core edge
proc clearance {box side} {
  global block core macros
  switch $side {
    west  { set free [expr {[$box xMin] - [$core xMin]}] }
    east  { set free [expr {[$core xMax] - [$box xMax]}] }
    south { set free [expr {[$box yMin] - [$core yMin]}] }
    north { set free [expr {[$core yMax] - [$box yMax]}] }
  }
  foreach name $macros {
    set other [[$block findInst $name] getBBox]
    if {$other eq $box} continue
    set overlap_x [expr {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]}]
    set overlap_y [expr {[$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]}]
    switch $side {
      west  { if {$overlap_y && [$other xMax] <= [$box xMin]} { set free [expr {min($free, [$box xMin] - [$other xMax])}] } }
      east  { if {$overlap_y && [$other xMin] >= [$box xMax]} { set free [expr {min($free, [$other xMin] - [$box xMax])}] } }
      south { if {$overlap_x && [$other yMax] <= [$box yMin]} { set free [expr {min($free, [$box yMin] - [$other yMax])}] } }
      north { if {$overlap_x && [$other yMin] >= [$box yMax]} { set free [expr {min($free, [$other yMin] - [$box yMax])}] } }
    }
  }
  return [um $free]
}

# channels are 14 um or closed, and the pin edge faces an open channel
# a gap narrower than two halos holds no row and counts as closed
guarded orientation {
  foreach name $macros {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set pin_side [expr {$orient in {R0 MX} ? "west" : "east"}]
    set narrow {}
    foreach side {west east south north} {
      set free [clearance $box $side]
      if {$free >= 2 * $macro_halo && $free < 14.0} { lappend narrow [format "%s %.2f um" $side $free] }
    }
    set ok [expr {$orient in {R0 MX MY R180} && [clearance $box $pin_side] >= 14.0 && ![llength $narrow]}]
    verdict "macro [lindex [split $name .] 1]" $ok [format "%s at (%.2f, %.2f), pins face %s over %.2f um%s" $orient \
      [um [$box xMin]] [um [$box yMin]] $pin_side [clearance $box $pin_side] [expr {[llength $narrow] ? ", narrow: [join $narrow {, }]" : ""}]]
  }
}

# keep-outs: no standard cell within the halo of a macro
guarded keepout {
  set halo [ord::microns_to_dbu $macro_halo]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach name $macros {
      set other [[$block findInst $name] getBBox]
      if {[$box xMin] < [$other xMax] + $halo && [$other xMin] - $halo < [$box xMax] &&
          [$box yMin] < [$other yMax] + $halo && [$other yMin] - $halo < [$box yMax]} { incr intruders }
    }
  }
  verdict keepout [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"
}

# pin sides and orders
proc bits {name first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} { lappend names "$name\[$i\]" }
  return $names
}
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  list [$box xMin] [$box yMin] [[$box getTechLayer] getName]
}
proc check_edge {item pins edge low high layers} {
  global die
  set bad {}
  set previous -1
  set ordered 1
  foreach name $pins {
    lassign [pin_place $name] x y layer
    switch $edge {
      west  { set on_edge [expr {$x == [$die xMin]}]; set along $y }
      east  { set on_edge [expr {$x + 1 >= [$die xMax] - [ord::microns_to_dbu 1]}]; set along $y }
      south { set on_edge [expr {$y == [$die yMin]}]; set along $x }
    }
    if {!$on_edge || $along < $low || $along > $high || $layer ni $layers} { lappend bad $name }
    if {$along <= $previous} { set ordered 0 }
    set previous $along
  }
  verdict $item [expr {![llength $bad] && $ordered}] \
    "[llength $pins] pins on the $edge edge, [expr {$ordered ? "in order" : "out of order"}][expr {[llength $bad] ? ", misplaced: [lrange $bad 0 4]" : ""}]"
}
guarded pins {
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  check_edge "pins position" [concat pos_valid [bits pos_data 0 127] pos_ready] west [$die yMin] $middle {M4 M6}
  check_edge "pins attribute in" [concat attr_valid attr_last [bits attr_data 0 255] attr_ready] west $middle [$die yMax] {M4 M6}
  check_edge "pins result" [concat res_ready res_valid res_last [bits res_data 0 255]] east [$die yMin] $middle {M4 M6}
  check_edge "pins attribute out" [concat aout_ready aout_valid aout_last [bits aout_data 0 255]] east $middle [$die yMax] {M4 M6}
  set ring_in [concat ring_in_valid ring_in_resp ring_in_write [bits ring_in_hop 0 3] [bits ring_in_addr 0 7] [bits ring_in_data 0 31] ring_in_ready]
  set ring_out [concat ring_out_valid ring_out_resp ring_out_write [bits ring_out_hop 0 3] [bits ring_out_addr 0 7] [bits ring_out_data 0 31] ring_out_ready]
  check_edge "pins south" [concat [bits scan_in 0 15] scan_en rst_n clk ring_clk ring_rst_n $ring_in $ring_out [bits scan_out 0 15]] \
    south [$die xMin] [$die xMax] {M5 M7}
  set signal_ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] { $bterm getSigType }] {POWER|GROUND}]]
  verdict "pins count" [expr {$signal_ports == 4 + 130 + 259 + 259 + 259 + 96 + 33}] "$signal_ports signal ports, all placed above"
}

# routing layers: signals and pins end at M7, supplies reach M9
guarded layers {
  set high {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] eq "SIGNAL" && $layer in {M8 M9}} { lappend high [$bterm getName] }
      }
    }
  }
  # routed wires of signal nets, from the DEF's NETS section, since the database gives no shapes of a wire by layer
  set file [open $layout_def]
  set text [read $file]
  close $file
  set first [string first "\nNETS " $text]
  set last [string first "\nEND NETS" $text]
  if {$first >= 0 && $last > $first} {
    set net ""
    foreach line [split [string range $text $first $last] \n] {
      if {[regexp {^\s*- (\S+)} $line -> name]} { set net $name }
      if {[regexp {(ROUTED|NEW) M[89] } $line] && $net ni $high} { lappend high $net }
    }
  }
  set supply_pins {}
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { lappend supply_pins "$name missing"; continue }
    foreach pin [$bterm getBPins] { foreach box [$pin getBoxes] { lappend supply_pins "$name [[$box getTechLayer] getName]" } }
  }
  set supply_ok [expr {[llength $supply_pins] > 0 && [llength [lsearch -all -inline -not -glob $supply_pins "* M9"]] == 0}]
  verdict layers [expr {![llength $high] && $supply_ok && $signal_layers eq "M2-M7"}] \
    "signals [string map {- " to "} $signal_layers], supply pins on [lsort -unique [lmap item $supply_pins { lindex $item 1 }]][expr {[llength $high] ? ", above M7: [lrange $high 0 4]" : ""}]"
}

# scan chains, followed from each scan_in through buffers to its scan_out
# the scan inputs and scan outputs that a net reaches through buffers and inverters
proc scan_targets {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { lappend found $iterm }
      if {[regexp {^(BUF|INV|HB)} $master] && [[$inst getFirstOutput] getNet] ne "NULL"} { lappend nets [[$inst getFirstOutput] getNet] }
    }
  }
  return $found
}
proc source_port {net} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [source_port [$input getNet]] }
    }
  }
  return ""
}
guarded chains {
  set on_chain [dict create]
  set lengths {}
  for {set index 0} {$index < 16} {incr index} {
    set clock [expr {$index < $scan_chains_clk ? "clk" : "ring_clk"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set last ""
    set problems {}
    while {1} {
      set targets [scan_targets $net]
      if {[llength $targets] != 1} { lappend problems "[llength $targets] scan loads after [expr {$last eq "" ? "scan_in" : $last}]"; break }
      set target [lindex $targets 0]
      if {[string match *dbBTerm* $target]} {
        if {[$target getName] ne "scan_out\[$index\]"} { lappend problems "reaches [$target getName]" }
        break
      }
      set inst [$target getInst]
      if {[dict exists $on_chain [$inst getName]]} { lappend problems "loops at [$inst getName]"; break }
      dict set on_chain [$inst getName] $index
      if {[source_port [[$inst findITerm CLK] getNet]] ne $clock} { lappend problems "[$inst getName] is not on $clock" }
      set last [$inst getName]
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} { lappend problems "open after $last"; break }
    }
    if {[string match *first_stage* $last]} { lappend problems "ends on the synchronizer stage $last" }
    lappend lengths $length
    verdict "chain $index" [expr {![llength $problems] && $length > 0}] \
      "$length flops on $clock[expr {[llength $problems] ? ", [join [lrange $problems 0 2] {, }]" : ""}]"
  }
  set scan_flops 0
  foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops } }
  set clk_lengths [lrange $lengths 0 [expr {$scan_chains_clk - 1}]]
  set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
  verdict "chains all" [expr {[dict size $on_chain] == $scan_flops && $spread <= 1}] \
    "[dict size $on_chain] of $scan_flops scan flops on 16 chains, clk chains within $spread of each other"
}

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
