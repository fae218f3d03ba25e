# procedures of the change stages, on the finished database of the block

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "change: no instance $name in the start database" }
  return $inst
}

proc eco_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "change: [$inst getName]/$pin is not connected" }
  return [$iterm getNet]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "change: net [$net getName] has no driving cell"
}

proc eco_loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc is_register {inst} { string match SDFH* [[$inst getMaster] getName] }
proc is_buffer {inst} { regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] }

# the flop whose SI a net reaches, through link, hold and fanout buffers and the inverter pairs of the repair, or the
# scan_out port that it reaches
proc scan_successor {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
    }
    foreach iterm [eco_loads $net] {
      set inst [$iterm getInst]
      if {[is_register $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[is_buffer $inst]} {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  if {[llength $found] != 1} { error "change: net [$net getName] reaches [llength $found] scan inputs" }
  return [lindex $found 0]
}

# each chain from its scan_in port to its scan_out port, as a list of flops
proc scan_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {$index < $::scan_chains_clk + $::scan_chains_ring} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    while 1 {
      set next [scan_successor $net]
      if {$next eq "scan_out\[$index\]"} break
      if {[string match scan_out* $next]} { error "change: chain $index ends at $next" }
      lappend chain $next
      if {[llength $chain] > 2000} { error "change: chain $index does not end" }
      set net [eco_net $next QN]
    }
    lappend chains $chain
  }
  return $chains
}

proc write_chain_table {chains file} {
  set out [open $file w]
  puts $out "chain\tclock\tposition\tinstance"
  set index 0
  foreach chain $chains {
    set clock [expr {$index < $::scan_chains_clk ? "clk" : "ring_clk"}]
    set position 0
    foreach inst $chain {
      puts $out "$index\t$clock\t$position\t[$inst getName]"
      incr position
    }
    incr index
  }
  close $out
}

# the nets below a clock gate that drive register clock pins, through the tree's buffers
proc leaf_nets {gate} {
  set leaves {}
  set pending [list [eco_net $gate GCLK]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [eco_loads $net] {
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        if {$net ni $leaves} { lappend leaves $net }
      } elseif {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $leaves
}

proc distance {inst x y} {
  lassign [centre_of $inst] cx cy
  expr {abs($cx - $x) + abs($cy - $y)}
}
