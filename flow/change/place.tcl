source flow/settings.tcl
source flow/common.tcl
source flow/change/common.tcl
set out_dir $::env(STAGE_DIR)
set start_dir $::env(CHANGE_START)

read_corner_libraries
read_db $start_dir/final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# a metal-only change keeps every cell, fill included, where it is and only rewires, on spare cells
set metal_only [expr {[info exists ::env(CHANGE_KIND)] && $::env(CHANGE_KIND) eq "metal"}]

set touched [dict create]
proc touch {net} { dict set ::touched [$net getName] 1 }
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { touch [$iterm getNet]; $iterm disconnect }
  $iterm connect $net
  touch $net
}
# a net takes its driving cell's name and _out, because the netlist may not give a cell and a net one name
proc new_net {name} { odb::dbNet_create [ord::get_db_block] $name }
proc new_cell {master name} {
  if {$::metal_only} { error "change: a metal-only change adds no cell ($name)" }
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { error "change: no cell $master" }
  odb::dbInst_create [ord::get_db_block] $cell $name
}

# a metal-only change takes the nearest free spare cell of a function where it stands; its inputs leave the ties
set used_spares {}
proc use_spare {function x y} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_*_$function* $name] || $inst in $::used_spares} continue
    set here [distance $inst $x $y]
    if {$best eq "" || $here < $nearest} { set best $inst; set nearest $here }
  }
  if {$best eq ""} { error "change: no free spare $function" }
  $best setDoNotTouch 0
  # the tie net is routed again, or its old wires stay on the freed inputs and short them to their new nets; it stays
  # don't-touch for the spares left on it
  foreach iterm [$best getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set tie [$iterm getNet]
    set kept [$tie isDoNotTouch]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch $kept
    touch $tie
  }
  lappend ::used_spares $best
  return $best
}

# the change itself: it finds every object it needs by query before it edits, and fills
#   targets       new cell -> cells that it goes beside
#   clock_gates   new register -> the clock gate whose tree clocks it
#   scan_chains   new register -> the chains that it may join
set targets [dict create]
set clock_gates [dict create]
set scan_chains [dict create]
source $::env(CHANGE_SCRIPT)

# fill goes while new cells are placed, and comes back where it is still free at the finish
set fill [open $out_dir/change_fill.tsv w]
set fill_count 0
if {[dict size $targets]} {
  foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    puts $fill [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] \t]
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
close $fill

# places: each new cell beside what it reads or drives, then legalized with every start cell locked
proc centre_of_all {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [centre_of $inst] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set new_cells [dict keys $targets]
set status [dict create]
foreach inst [$block getInsts] {
  if {$inst in $new_cells} continue
  dict set status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
dict for {inst near} $targets {
  lassign [centre_of_all $near] x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}
if {[llength $new_cells]} { detailed_placement }
dict for {inst state} $status { $inst setPlacementStatus $state }

# clock pins on the leaf of their own gate's tree that is nearest
proc nearest_leaf {register gate} {
  lassign [centre_of $register] x y
  set best ""
  foreach net [leaf_nets $gate] {
    set here [distance [[eco_driver $net] getInst] $x $y]
    if {$best eq "" || $here < $nearest} { set best $net; set nearest $here }
  }
  if {$best eq ""} { error "change: [$gate getName] has no leaf" }
  return $best
}
dict for {register gate} $clock_gates { connect $register CLK [nearest_leaf $register $gate] }

# scan: each new flop goes in front of the nearest flop of its chains on the same leaf, or the nearest at all
set chains [scan_chains]
set before [lmap chain $chains { llength $chain }]
proc insert_in_chain {register chain_indices} {
  global chains
  lassign [centre_of $register] x y
  set clock [eco_net $register CLK]
  set best ""
  foreach index $chain_indices {
    set chain [lindex $chains $index]
    foreach position [lrange [lsearch -all $chain *] 1 end] {
      set flop [lindex $chain $position]
      set score [expr {[distance $flop $x $y] + ([eco_net $flop CLK] eq $clock ? 0 : 1000)}]
      if {$best eq "" || $score < $best_score} { set best [list $index $position]; set best_score $score }
    }
  }
  lassign $best index position
  set next [lindex $chains $index $position]
  connect $register SI [eco_net $next SI]
  connect $register SE [eco_net $next SE]
  connect $next SI [eco_net $register QN]
  lset chains $index [linsert [lindex $chains $index] $position $register]
  puts [format "change: %s in chain %d before %s, %.1f um away%s" [$register getName] $index [$next getName] \
    [distance $next $x $y] [expr {[eco_net $next CLK] eq $clock ? " on the same leaf" : ""}]]
}
dict for {register indices} $scan_chains { insert_in_chain $register $indices }
global_connect

# the chains once more from their ports, against the list kept while inserting
set walked [scan_chains]
foreach chain $chains found $walked {
  if {[lmap inst $chain { $inst getName }] ne [lmap inst $found { $inst getName }]} { error "change: a chain walks otherwise than stitched" }
}
write_chain_table $walked $out_dir/scan_chains.tsv
puts "change: chain lengths before [join $before { }], after [join [lmap chain $walked { llength $chain }] { }]"

set file [open $out_dir/change_touched.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
# spare cells that the change used are listed with the new cells, since the repair round may size them too
set file [open $out_dir/change_cells.tsv w]
foreach inst [concat $new_cells $used_spares] {
  lassign [centre_of $inst] x y
  puts $file [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] $x $y]
}
close $file
puts "change: [llength $new_cells] cells added, [llength $used_spares] spare cells used, $fill_count fill cells lifted,\
  [dict size $touched] nets touched[expr {$metal_only ? ", metal only" : ""}]"
check_placement
check_supplies 0
write_db $out_dir/placed.odb
