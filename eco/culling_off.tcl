# release 1.6 on release 1.5's finished block: CULL_MODE resets to 0 and ID reads 0x54530002, on spare cells alone
if {!$metal_only} { error "culling_off: the change is metal-only, run it with CHANGE_KIND=metal" }

set regs u_ring.u_regs
set node u_ring.u_node

# the combinational fan-in of a pin, as a set of nets, up to registers, clock gates and ports
proc fan_in {iterm} {
  set nets [dict create]
  set pending [list [$iterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $nets $net]} continue
    dict set nets $net 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
      }
    }
  }
  return $nets
}

proc centre_of_pins {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [centre_of [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc spare_output {spare} {
  set output [$spare getFirstOutput]
  if {[$output getNet] eq "NULL"} { connect $spare [[$output getMTerm] getName] [new_net [$spare getName]_out] }
  return [$output getNet]
}

# staging copy of CULL_MODE bit 0
# the reset-0 bits that take write data bit 0 share one gate (ring_rst ? 0 : data), and bit 52 moves onto its net
set staging_52 [eco_inst "$regs.g_staging\[2\].value\[52\]\$_DFF_P_"]
set reset_zero_data [eco_net [eco_inst "$regs.g_staging\[0\].value\[0\]\$_DFF_P_"] D]
foreach {field bit} {1 26 3 54 4 86 5 118} {
  if {[eco_net [eco_inst "$regs.g_staging\[$field\].value\[$bit\]\$_DFF_P_"] D] ne $reset_zero_data} {
    error "culling_off: staging bit $bit does not share the write data gate of bit 0"
  }
}
set old_staging_gate [[eco_driver [eco_net $staging_52 D]] getInst]
connect $staging_52 D $reset_zero_data
puts "culling_off: [$staging_52 getName]/D onto [$reset_zero_data getName], driven by [[[eco_driver $reset_zero_data] getInst] getName]"

# committed copy of CULL_MODE bit 0: !ring_rst && staging, as committed bit 0 takes it through a NOR2 of the
# synchronized ring reset and the staging flop's QN
set committed_0_gate [[eco_driver [eco_net [eco_inst "$regs.committed\[0\]\$_DFF_P_"] D]] getInst]
set staging_0_qn [eco_net [eco_inst "$regs.g_staging\[0\].value\[0\]\$_DFF_P_"] QN]
if {![string match NOR2* [[$committed_0_gate getMaster] getName]]} { error "culling_off: committed bit 0 is not taken through a NOR2" }
set ring_reset ""
foreach input [$committed_0_gate getITerms] {
  if {[$input isInputSignal] && [$input getNet] ne $staging_0_qn} { set ring_reset [$input getNet] }
}
if {$ring_reset eq ""} { error "culling_off: no ring reset net on [$committed_0_gate getName]" }
set committed_52 [eco_inst "$regs.committed\[52\]\$_DFF_P_"]
set old_committed_gate [[eco_driver [eco_net $committed_52 D]] getInst]
set staging_52_qn [eco_net $staging_52 QN]
lassign [centre_of_pins [list [$committed_52 findITerm D] [eco_driver $ring_reset] [eco_driver $staging_52_qn]]] x y
set nor [use_spare nor $x $y]
connect $nor A $ring_reset
connect $nor B $staging_52_qn
connect $committed_52 D [spare_output $nor]

# identity term of the read data
# the term reaches every read data bit that the old identity sets above bit 1 and none that it clears; of the nets
# that do, it is the one that the others feed (the node's read select with address 0x00), active low
set old_identity 0x54530001
proc data_in {bit} { eco_net [eco_inst "$::node.out_data\[$bit\]\$_DFF_P_"] D }
set common ""
set cleared [dict create]
for {set bit 2} {$bit < 32} {incr bit} {
  set nets [fan_in [[eco_inst "$node.out_data\[$bit\]\$_DFF_P_"] findITerm D]]
  if {($old_identity >> $bit) & 1} {
    set common [expr {$common eq "" ? [dict keys $nets] : [lmap net $common { expr {[dict exists $nets $net] ? $net : [continue]} }]}]
  } else {
    set cleared [dict merge $cleared $nets]
  }
}
set candidates [lmap net $common { expr {[dict exists $cleared $net] ? [continue] : $net} }]
set fed {}
foreach net $candidates {
  foreach input [[[eco_driver $net] getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] in $candidates} { lappend fed [$input getNet] }
  }
}
set identity_term [lmap net $candidates { expr {$net in $fed ? [continue] : $net} }]
if {[llength $identity_term] != 1} {
  error "culling_off: [llength $identity_term] identity terms among [lmap net $candidates { $net getName }]"
}
puts "culling_off: identity term [$identity_term getName], driven by [[[eco_driver $identity_term] getInst] getName],\
  among [lmap net $candidates { $net getName }]"

# read data bit 0 of the identity clears: data && term
set out_0 [eco_inst "$node.out_data\[0\]\$_DFF_P_"]
set data_0 [data_in 0]
lassign [centre_of_pins [list [$out_0 findITerm D] [eco_driver $data_0] [eco_driver $identity_term]]] x y
set or_and [use_spare or_and $x $y]
connect $or_and A1 $data_0
connect $or_and A2 $data_0
connect $or_and B $identity_term
connect $out_0 D [spare_output $or_and]

# read data bit 1 of the identity sets: !(!data && term)
set out_1 [eco_inst "$node.out_data\[1\]\$_DFF_P_"]
set data_1 [data_in 1]
lassign [centre_of_pins [list [$out_1 findITerm D] [eco_driver $data_1] [eco_driver $identity_term]]] x y
set inverter [use_spare inverter $x $y]
connect $inverter A $data_1
set nand [use_spare nand $x $y]
connect $nand A [spare_output $inverter]
connect $nand B $identity_term
connect $out_1 D [spare_output $nand]

# gates left without a load keep their place and inputs
foreach gate [list $old_staging_gate $old_committed_gate] {
  set output [[$gate getFirstOutput] getNet]
  puts "culling_off: [$gate getName] ([[$gate getMaster] getName]) drives [llength [eco_loads $output]] loads now"
}
