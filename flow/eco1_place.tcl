source flow/settings.tcl
source flow/common.tcl
source flow/eco1_common.tcl
set out_dir $::env(STAGE_DIR)
set start_dir $::env(ECO1_START)

read_corner_libraries
read_db $start_dir/final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# the patched netlist names the four new registers
set file [open $out_dir/synth.v]
set patched [read $file]
close $file
set registers {
  front_face u_ring.u_regs.g_staging[2].g_front_face.front_face$_DFF_P_
  committed u_ring.u_regs.committed[150]$_DFF_P_
  holding u_ring.u_regs.cfg_data[150]$_DFF_P_
  loaded u_core_link.cull_mode[2]$_DFF_P_
}
dict for {role name} $registers {
  if {[string first "\\$name " $patched] < 0} { error "eco1: the patched netlist has no register $name" }
  if {[$block findInst [string map {[ \\[ ] \\]} $name]] ne "NULL"} { error "eco1: $name is already in the start database" }
}

# objects that the change touches, each checked before anything is changed
set staging_52 [eco_inst {u_ring.u_regs.g_staging[2].value[52]$_DFF_P_}]
set staging_53 [eco_inst {u_ring.u_regs.g_staging[2].value[53]$_DFF_P_}]
set staging_2 [eco_inst {u_ring.u_regs.g_staging[0].value[2]$_DFF_P_}]
set staging_28 [eco_inst {u_ring.u_regs.g_staging[1].value[28]$_DFF_P_}]
set committed_149 [eco_inst {u_ring.u_regs.committed[149]$_DFF_P_}]
set holding_149 [eco_inst {u_ring.u_regs.cfg_data[149]$_DFF_P_}]
set loaded_0 [eco_inst {u_core_link.cull_mode[0]$_DFF_P_}]
set loaded_1 [eco_inst {u_core_link.cull_mode[1]$_DFF_P_}]
set result_232 [eco_inst {u_setup.u_result_hold.g_stage[0].value[232]$_DFF_P_}]
set result_234 [eco_inst {u_setup.u_result_hold.g_stage[0].value[234]$_DFF_P_}]
set staging_gate [eco_inst {u_ring.u_regs.g_staging[2].u_gate.u_icg}]
set committed_gate [eco_inst {u_ring.u_regs.u_committed_gate.u_icg}]
set holding_gate [eco_inst {u_ring.u_regs.u_holding_gate.u_icg}]
set config_gate [eco_inst {u_core_link.u_config_gate.u_icg}]

# staging: bit 2 of a write, as the other fields with a zero reset take it
set write_bit [eco_net $staging_2 D]
if {[eco_net $staging_28 D] ne $write_bit} { error "eco1: staging bits 2 and 28 do not share their D net" }

# committed: the staging bit, cleared by the ring reset through a NOR2 as for bit 149
set committed_driver [[eco_driver [eco_net $committed_149 D]] getInst]
if {![string match NOR2* [[$committed_driver getMaster] getName]]} { error "eco1: committed\[149\] is not loaded through a NOR2" }
set ring_reset ""
foreach pin {A B} {
  set net [eco_net $committed_driver $pin]
  if {$net ne [eco_net [eco_inst {u_ring.u_regs.g_staging[5].value[149]$_DFF_P_}] QN]} { set ring_reset $net }
}
if {$ring_reset eq ""} { error "eco1: no reset input on [$committed_driver getName]" }

# read mux of 0x06: the select that bit 0 of the register shares with staging bit 52
proc pin_partner {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {![regexp {^OA[0-9]+x} [[$inst getMaster] getName]] || ![regexp {^([A-C])([1-3])$} $pin -> group]} { return "" }
  set partners {}
  foreach other [$inst getITerms] {
    set name [[$other getMTerm] getName]
    if {$name ne $pin && [string match $group? $name]} { lappend partners [$other getNet] }
  }
  lsort -unique $partners
}
set select_06 {}
foreach staging [list $staging_52 $staging_53] {
  foreach iterm [eco_loads [eco_net $staging QN]] {
    set partners [pin_partner $iterm]
    if {[llength $partners] == 1} { lappend select_06 [lindex $partners 0] }
  }
}
set select_06 [lsort -unique $select_06]
if {[llength $select_06] != 1} { error "eco1: staging bits 52 and 53 are read through [llength $select_06] selects" }

# read mux of bit 2: the AND of its address terms and the inverter after it
set read_and ""
foreach iterm [eco_loads [eco_net $staging_2 QN]] {
  if {[pin_partner $iterm] eq ""} continue
  set term [[$iterm getInst] getFirstOutput]
  foreach load [eco_loads [$term getNet]] {
    if {[string match AND* [[[$load getInst] getMaster] getName]]} { set read_and [$load getInst] }
  }
}
if {$read_and eq ""} { error "eco1: no AND of the read terms of bit 2" }
set read_terms [[$read_and getFirstOutput] getNet]
set read_inverter [lindex [eco_loads $read_terms] 0]
if {[llength [eco_loads $read_terms]] != 1 || ![string match INV* [[[$read_inverter getInst] getMaster] getName]]} {
  error "eco1: the read terms of bit 2 do not end in one inverter"
}

# result bit 234: its tie cell, and the packed sign that bit 232 takes
set tie [[eco_driver [eco_net $result_234 D]] getInst]
if {![string match TIELO* [[$tie getMaster] getName]] || [llength [eco_loads [eco_net $result_234 D]]] != 1} {
  error "eco1: value\[234\] is not held by a tie cell of its own"
}
set packed_sign [eco_net $result_232 D]

# face cull: the cull logic that reads the loaded bits 0 and 1, scan links aside
proc cull_loads {register} {
  set loads {}
  foreach iterm [eco_loads [eco_net $register QN]] {
    set inst [$iterm getInst]
    if {[is_register $inst] && [[$iterm getMTerm] getName] eq "SI"} continue
    if {[string match scan_link_buffer* [$inst getName]]} continue
    if {[is_register $inst] || [is_buffer $inst]} { error "eco1: [$inst getName] reads [$register getName] outside the cull" }
    lappend loads $iterm
  }
  if {![llength $loads]} { error "eco1: nothing reads [$register getName]" }
  return $loads
}
set back_loads [cull_loads $loaded_0]
set front_loads [cull_loads $loaded_1]
puts "eco1: every object found; read select [[lindex $select_06 0] getName], ring reset [$ring_reset getName],\
  [llength $back_loads] and [llength $front_loads] cull loads of cull mode bits 0 and 1"

# changes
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
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { error "eco1: no cell $master" }
  odb::dbInst_create [ord::get_db_block] $cell $name
}

# fill goes while the new cells are placed, and comes back where it is still free at the finish
set fill [open $out_dir/eco1_fill.tsv w]
set fill_count 0
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} continue
  puts $fill [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] \t]
  odb::dbInst_destroy $inst
  incr fill_count
}
close $fill

# registers keep the names of the patched netlist, so that equivalence pairs them, with the brackets escaped as the
# database holds the others
set flop_master [lindex $scan_twins 1]_ASAP7_75t_L
foreach role {front_face committed holding loaded} {
  set $role [new_cell $flop_master [string map {[ \\[ ] \\]} [dict get $registers $role]]]
}
foreach register [list $front_face $committed $holding $loaded] {
  set net [new_net "eco1_[string map {. _ [ _ ] _ \\ {}} [lindex [split [$register getName] $] 0]]"]
  connect $register QN $net
}

connect $front_face D $write_bit

set committed_d [new_cell NOR2x1_ASAP7_75t_L eco1_committed_d]
connect $committed_d A [eco_net $front_face QN]
connect $committed_d B $ring_reset
connect $committed_d Y [new_net eco1_committed_d_out]
connect $committed D [eco_net $committed_d Y]

set holding_d [new_cell INVx1_ASAP7_75t_L eco1_holding_d]
connect $holding_d A [eco_net $committed QN]
connect $holding_d Y [new_net eco1_holding_d_out]
connect $holding D [eco_net $holding_d Y]

set loaded_d [new_cell INVx1_ASAP7_75t_L eco1_loaded_d]
connect $loaded_d A [eco_net $holding QN]
connect $loaded_d Y [new_net eco1_loaded_d_out]
connect $loaded D [eco_net $loaded_d Y]

# the read term of bit 2 of 0x06 joins the AND of the other terms
set read_front [new_cell OA21x2_ASAP7_75t_L eco1_read_front]
connect $read_front A1 [eco_net $front_face QN]
connect $read_front A2 [lindex $select_06 0]
connect $read_front B $read_terms
connect $read_front Y [new_net eco1_read_front_out]
connect [$read_inverter getInst] [[$read_inverter getMTerm] getName] [eco_net $read_front Y]

# bit 234 is the packed sign xor the front-face select; the loaded flop's QN is the select inverted
set facing [new_cell XNOR2x1_ASAP7_75t_L eco1_facing]
connect $facing A $packed_sign
connect $facing B [eco_net $loaded QN]
odb::dbInst_destroy $tie
connect $facing Y [eco_net $result_234 D]

# the face cull swaps bits 0 and 1 under the select, which keeps the xor off the sign of area2
set select [new_cell INVx1_ASAP7_75t_L eco1_front_select]
connect $select A [eco_net $loaded QN]
connect $select Y [new_net eco1_front_select_out]
set cull_back [new_cell AO22x1_ASAP7_75t_L eco1_cull_back]
set cull_front [new_cell AO22x1_ASAP7_75t_L eco1_cull_front]
foreach {cell kept swapped} [list $cull_back $loaded_0 $loaded_1 $cull_front $loaded_1 $loaded_0] {
  connect $cell A1 [eco_net $loaded QN]
  connect $cell A2 [eco_net $kept QN]
  connect $cell B1 [eco_net $select Y]
  connect $cell B2 [eco_net $swapped QN]
  connect $cell Y [new_net [$cell getName]_out]
}
foreach iterm $back_loads { connect [$iterm getInst] [[$iterm getMTerm] getName] [eco_net $cull_back Y] }
foreach iterm $front_loads { connect [$iterm getInst] [[$iterm getMTerm] getName] [eco_net $cull_front Y] }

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
set cull_cells [lmap iterm [concat $back_loads $front_loads] { $iterm getInst }]
set targets [list \
  $front_face [list $staging_52 $staging_53] \
  $committed [list $committed_149] \
  $committed_d [list $committed_149] \
  $holding [list $holding_149] \
  $holding_d [list $holding_149] \
  $loaded [list $loaded_0 $loaded_1] \
  $loaded_d [list $loaded_0 $loaded_1] \
  $read_front [list [$read_inverter getInst] $read_and] \
  $facing [list $result_234 $result_232] \
  $select [list $loaded_0 $loaded_1] \
  $cull_back $cull_cells \
  $cull_front $cull_cells]
set new_cells [dict keys $targets]
set status [dict create]
foreach inst [$block getInsts] {
  if {$inst in $new_cells} continue
  dict set status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
foreach {inst near} $targets {
  lassign [centre_of_all $near] x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}
detailed_placement
dict for {inst state} $status { $inst setPlacementStatus $state }

# clock pins on the leaf of their own gate's tree that is nearest
proc nearest_leaf {register gate} {
  lassign [centre_of $register] x y
  set best ""
  foreach net [leaf_nets $gate] {
    set here [distance [[eco_driver $net] getInst] $x $y]
    if {$best eq "" || $here < $nearest} { set best $net; set nearest $here }
  }
  if {$best eq ""} { error "eco1: [$gate getName] has no leaf" }
  return $best
}
foreach {register gate} [list $front_face $staging_gate $committed $committed_gate $holding $holding_gate $loaded $config_gate] {
  connect $register CLK [nearest_leaf $register $gate]
}

# scan: each new flop goes in front of the nearest flop of its chains on the same leaf, or the nearest at all
set chains [scan_chains]
set before [lmap chain $chains { llength $chain }]
set clk_shortest [tcl::mathfunc::min {*}[lrange $before 0 [expr {$scan_chains_clk - 1}]]]
set short_chains {}
for {set index 0} {$index < $scan_chains_clk} {incr index} {
  if {[lindex $before $index] == $clk_shortest} { lappend short_chains $index }
}
set ring_chain $scan_chains_clk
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
  puts [format "eco1: %s in chain %d before %s, %.1f um away%s" [$register getName] $index [$next getName] \
    [distance $next $x $y] [expr {[eco_net $next CLK] eq $clock ? " on the same leaf" : ""}]]
}
foreach register [list $front_face $committed $holding] { insert_in_chain $register [list $ring_chain] }
insert_in_chain $loaded $short_chains
global_connect

# the chains once more from their ports, against the list that the stitching kept
set walked [scan_chains]
foreach chain $chains found $walked {
  if {[lmap inst $chain { $inst getName }] ne [lmap inst $found { $inst getName }]} { error "eco1: a chain walks otherwise than stitched" }
}
write_chain_table $walked $out_dir/scan_chains.tsv
puts "eco1: chain lengths before [join $before { }], after [join [lmap chain $walked { llength $chain }] { }]"

set file [open $out_dir/eco1_touched.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
set file [open $out_dir/eco1_cells.tsv w]
foreach inst $new_cells {
  lassign [centre_of $inst] x y
  puts $file [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] $x $y]
}
close $file
puts "eco1: [llength $new_cells] cells added, 1 tie removed, $fill_count fill cells lifted, [dict size $touched] nets touched"
check_placement
check_supplies 0
write_db $out_dir/placed.odb
