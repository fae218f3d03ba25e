# power by unit and by kind of cell, in mW, after report_power.tcl has annotated the activity
proc unit_group {name} {
  set levels [split $name .]
  if {[llength $levels] == 1} { return top }
  set first [lindex $levels 0]
  if {$first in {u_setup u_attr_buffer u_admit u_result_queue u_ring u_core_link} && [llength $levels] > 2} {
    return $first.[lindex $levels 1]
  }
  return $first
}

proc add_power {group column value} {
  global unit_power
  if {![info exists unit_power($group,$column)]} { set unit_power($group,$column) 0 }
  set unit_power($group,$column) [expr {$unit_power($group,$column) + $value}]
}

if {[llength [get_clocks -quiet clk]] == 0} { fail "hierarchy: no clock clk" }
if {![info exists nets] || ![dict exists $nets clk]} { fail "hierarchy: no activity on clk" }
set clock_density [expr {[lindex [dict get $nets clk] 3] / $seconds}]
if {$clock_density <= 0} { fail "hierarchy: clk does not toggle in the activity" }

# cells by group, and the clock sinks
set scene [lindex [sta::scenes] 0]
set clock_sinks {}
set buffer_power [dict create]
foreach inst [get_cells *] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set master [get_property $inst ref_name]
  if {[regexp {^(TAPCELL|FILLER)} $master]} continue
  if {[string match fakeregfile* $master]} {
    foreach clock_pin {wclk rclk} {
      set pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name==$clock_pin"]
      if {$pin eq ""} { fail "hierarchy: SRAM $name has no $clock_pin pin" }
      lappend clock_sinks $pin sram
    }
    continue
  }
  set group [unit_group $name]
  set power [lindex [sta::instance_power $inst $scene] 3]
  set clocked [expr {![string match spare_* $name] && [regexp {^(SDF|DFF|ICG)} $master]}]
  if {$clocked} {
    set pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name==CLK"]
    if {$pin eq ""} { fail "hierarchy: $name ($master) has no CLK pin" }
    lappend clock_sinks $pin $group
  }
  if {$clocked && [string match ICG* $master]} {
    add_power $group [expr {[string match *unit_gate* $name] ? "unit_gate" : "leaf_gate"}] $power
  } elseif {$clocked} {
    add_power $group registers 1
    add_power $group register $power
    if {[lindex [get_property $pin activity] 0] > 0.01 * $clock_density} { add_power $group register_clocked 1 }
  } elseif {[string match clkbuf_* $name] || [regexp {^(BUF|INV|HB)} $master]} {
    dict set buffer_power $name [list $group $power]
  } else {
    add_power $group other $power
  }
}
if {[llength $clock_sinks] == 0} { fail "hierarchy: no clock sinks" }

# Each sink marks every buffer above it with its group, up to a clock gate or
# the clock port. A buffer already marked with that group ends the walk, because
# everything above it is marked too.
set tree_groups [dict create]
foreach {pin group} $clock_sinks {
  set sink [get_full_name $pin]
  while 1 {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { fail "hierarchy: clock pin $sink is not connected" }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] == 0} {
      set port [get_ports -quiet -of_objects $net -filter "direction==input"]
      if {[llength $port] == 1 && [sta::is_clock_src [sta::get_port_pin $port]]} break
      fail "hierarchy: clock net [get_full_name $net] above $sink has no driver"
    }
    if {[llength $drivers] > 1} { fail "hierarchy: clock net [get_full_name $net] above $sink has [llength $drivers] drivers" }
    set driver [get_cells -of_objects $drivers]
    set master [get_property $driver ref_name]
    if {[string match ICG* $master]} break
    set name [string map {\\ {}} [get_full_name $driver]]
    if {![dict exists $buffer_power $name]} {
      fail "hierarchy: $sink is clocked through [get_full_name $drivers] ($master), which is no buffer, inverter, clock gate or clock port"
    }
    if {[dict exists $tree_groups $name] && $group in [dict get $tree_groups $name]} break
    dict lappend tree_groups $name $group
    set pin [get_pins -of_objects $driver -filter "direction==input"]
  }
}

# tree buffers by the groups of their sinks
dict for {name entry} $buffer_power {
  lassign $entry group power
  if {![dict exists $tree_groups $name]} {
    if {[string match clkbuf_* $name]} { fail "hierarchy: clock tree buffer $name reaches no clock sink" }
    add_power $group other $power
    continue
  }
  set sink_groups [dict get $tree_groups $name]
  if {[llength $sink_groups] > 1} {
    add_power "shared tree" tree $power
  } elseif {$sink_groups eq "sram"} {
    add_power sram sram_tree $power
  } else {
    add_power [lindex $sink_groups 0] tree $power
  }
}

# every standard cell must land in exactly one column
set table_total 0
foreach key [array names unit_power] {
  if {![regexp {,(registers|register_clocked)$} $key]} { set table_total [expr {$table_total + $unit_power($key)}] }
}
set cell_total [expr {[dict get $groups Sequential total] + [dict get $groups Combinational total] + [dict get $groups Clock total]}]
if {$table_total <= 0 || abs($table_total - $cell_total) > 1e-3 * $cell_total} {
  fail "hierarchy: the table sums to [format %.4f [expr {1e3 * $table_total}]] mW, the analysis to [format %.4f [expr {1e3 * $cell_total}]] mW"
}

# table
set columns {registers register register_clocked tree leaf_gate unit_gate sram_tree other}
set unit_rows {}
foreach key [array names unit_power] { lappend unit_rows [lindex [split $key ,] 0] }
set unit_rows [lsort -unique $unit_rows]
set unit_rows [concat [lsearch -all -inline -not -exact $unit_rows "shared tree"] [list "shared tree"]]
set out [open $out_dir/$load.hierarchy.tsv w]
puts $out "group\tregisters\tregister_mw\tregister_clocked\ttree_mw\tleaf_gate_mw\tunit_gate_mw\tsram_tree_mw\tother_mw\ttotal_mw"
foreach group [concat $unit_rows total] {
  set row [list $group]
  set row_total 0
  foreach column $columns {
    set value 0
    foreach member [expr {$group eq "total" ? $unit_rows : [list $group]}] {
      if {[info exists unit_power($member,$column)]} { set value [expr {$value + $unit_power($member,$column)}] }
    }
    if {$column in {registers register_clocked}} {
      lappend row $value
    } else {
      lappend row [format %.4f [expr {1e3 * $value}]]
      set row_total [expr {$row_total + $value}]
    }
  }
  lappend row [format %.4f [expr {1e3 * $row_total}]]
  puts $out [join $row \t]
}
close $out
