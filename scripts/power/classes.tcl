# power by kind of cell, in mW, after report_power.tcl has annotated the activity
proc cell_class {name master} {
  if {[string match fakeregfile* $master]} { return "" }
  if {[regexp {^(TAPCELL|FILLER)} $master]} { return "" }
  if {[string match spare_* $name]} { return "spare cells" }
  if {[string match ICG* $master]} { return "clock gates" }
  if {[regexp {^(SDF|DFF)} $master]} { return "registers" }
  if {[regexp {^clkbuf_} $name]} { return "clock tree buffers" }
  if {[regexp {^hold[0-9]+$} $name] || [string match HB* $master]} { return "hold repair cells" }
  if {[string match scan_en_buffer* $name]} { return "scan_en tree" }
  if {[string match scan_link_buffer* $name]} { return "scan link buffers" }
  if {[regexp {^(input|output)[0-9]} $name]} { return "port buffers" }
  if {[regexp {^(rebuffer|split|fanout|load_slew|wire|max_length)[0-9]} $name]} { return "repair buffers" }
  return "logic"
}

set scene [lindex [sta::scenes] 0]
set sums [dict create]
foreach inst [get_cells *] {
  set class [cell_class [get_full_name $inst] [get_property $inst ref_name]]
  if {$class eq ""} continue
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  dict incr sums "$class,cells"
  foreach {kind value} [list internal $internal switching $switching leakage $leakage total $total] {
    dict set sums "$class,$kind" [expr {([dict exists $sums "$class,$kind"] ? [dict get $sums "$class,$kind"] : 0.0) + $value}]
  }
}
set out [open $out_dir/$load.classes.tsv w]
puts $out "class\tcells\ttotal_mw\tinternal_mw\tswitching_mw\tleakage_mw"
foreach class {registers "clock tree buffers" "clock gates" logic "repair buffers" "port buffers" "hold repair cells" "scan link buffers" "scan_en tree" "spare cells"} {
  if {![dict exists $sums "$class,cells"]} continue
  set row [list $class [dict get $sums "$class,cells"]]
  foreach kind {total internal switching leakage} { lappend row [format %.4f [expr {1e3 * [dict get $sums "$class,$kind"]}]] }
  puts $out [join $row \t]
}
close $out
