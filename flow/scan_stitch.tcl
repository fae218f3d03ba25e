source flow/settings.tcl
source flow/common.tcl
set out_dir $::env(STAGE_DIR)

foreach lib $lib_files { read_liberty $lib }
read_db $out_dir/global.odb
set block [ord::get_db_block]

# the input port behind a net, through buffers, inverters and clock gates
proc source_port {net} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    return [source_port [$input getNet]]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock domain
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [source_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} { error "scan_stitch: [$inst getName] is clocked from '$root'" }
  dict lappend domains $root $inst
}

# cuts a domain into chains of equal length by x, each running north on its west half and back south on its east half
proc order_chains {flops count} {
  set flops [lsort -integer -command {apply {{a b} { expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]} }}} $flops]
  set chains {}
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set group [lrange $flops $first $last]
    set half [expr {[llength $group] / 2}]
    set by_y {apply {{a b} { expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]} }}}
    set north [lsort -integer -command $by_y [lrange $group 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -command $by_y [lrange $group $half end]]
    lappend chains [concat $north $south]
  }
  return $chains
}
set chains [concat [order_chains [dict get $domains clk] $scan_chains_clk] [order_chains [dict get $domains ring_clk] $scan_chains_ring]]

# a chain that ended on a synchronizer's first stage would give that stage a second reader outside the synchronizer
set chains [lmap chain $chains {
  set end [llength $chain]
  while {[string match *first_stage* [[lindex $chain [expr {$end - 1}]] getName]]} { incr end -1 }
  concat [lrange $chain 0 [expr {$end - 2}]] [lrange $chain $end end] [lindex $chain [expr {$end - 1}]]
}]

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# stitch
set report [open $out_dir/scan_chains.tsv w]
puts $report "chain\tclock\tposition\tinstance"
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan_stitch: no scan ports for chain $index" }
  set clock [expr {$index < $scan_chains_clk ? "clk" : "ring_clk"}]

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "scan_chain_${index}_$position"]
    puts $report "$index\t$clock\t$position\t[$inst getName]"
    incr position
  }

  # the tie cell that held scan_out low gives way to the end of the chain
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {![string match TIE* [[$driver getMaster] getName]]} { error "scan_stitch: scan_out\[$index\] is driven by [$driver getName]" }
      odb::dbInst_destroy $driver
    }
    $scan_out disconnect
    odb::dbNet_destroy $tied
  }
  $scan_out connect $previous
  incr index
}
close $report

# every scan flop is on a chain and enabled by scan_en
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  foreach pin {SI SE} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} { error "scan_stitch: [$inst getName]/$pin is open" }
  }
  if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} { error "scan_stitch: [$inst getName]/SE is not driven from scan_en" }
}
puts "scan_stitch: [llength $chains] chains, lengths [lmap chain $chains { llength $chain }]"

read_constraints $::env(SDC_FILE)
read_timing_setup
check_constraints

write_db $out_dir/stitched.odb
