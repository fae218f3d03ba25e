lassign $argv out_dir cycles threads slvt sdc
set sources [lrange $argv 5 end]

set_thread_count $threads

# libraries
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavors [expr {$slvt ? {L SLVT} : {L}}]
foreach flavor $flavors {
  set vt [expr {$flavor eq "L" ? "LVT" : $flavor}]
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# cells
# DFFHQx4 has no scan twin, so every register must be a DFFHQN that the flow can swap to SDFH
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* SDF* DFFASR*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# design
read_rtl -top utiel_tsu -parameter CYCLES_PER_TRIANGLE=$cycles \
  -blackbox fakeregfile_128x64 -blackbox fakeregfile_64x64 {*}$sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

# results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist -flat $out_dir/synth.v

# cell counts; the flat netlist names registers by their unit (u_* instance), while most logic cells carry made-up names
set counts [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set ref [get_property $cell ref_name]
  set unit [expr {[regexp {^(u_[^./]+)[./]} $name -> prefix] ? $prefix : "top"}]
  if {[get_property $cell is_macro]} {
    set kind macro
  } elseif {[string match DFF* $ref]} {
    set kind register
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [string match TIE* $ref]} {
    set kind buffer
  } else {
    set kind logic
  }
  dict incr counts "$unit $kind"
  dict incr counts "total $kind"
}
set kinds {register logic buffer macro}
set file [open $out_dir/synth_counts.tsv w]
puts $file "unit\t[join $kinds \t]\tall"
foreach unit [concat [lsort [lsearch -all -inline -not [lsort -unique [lmap key [dict keys $counts] { lindex $key 0 }]] total]] total] {
  set row [lmap kind $kinds { expr {[dict exists $counts "$unit $kind"] ? [dict get $counts "$unit $kind"] : 0} }]
  puts $file "$unit\t[join $row \t]\t[expr [join $row +]]"
}
close $file
