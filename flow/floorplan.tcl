source flow/settings.tcl
source flow/common.tcl
set out_dir $::env(STAGE_DIR)

foreach lef $lef_files { read_lef $lef }
foreach lib $lib_files { read_liberty $lib }
read_verilog $out_dir/synth.v
link_design $top

# the outline is fixed, and the log gives the starting utilization that the netlist reaches in it, with every flop counted as its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
proc area_of {master} { expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]} }
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [area_of $master]}]
    continue
  }
  set name [$master getName]
  foreach {plain scan} $scan_twins {
    if {[string match ${plain}_* $name]} {
      set master [$db findMaster [string map [list $plain $scan] $name]]
      break
    }
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
}
foreach lib [$db getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$row_site getWidth]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2 with scan twins, SRAMs %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $sram_area $core_width $core_height [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros by master, in instance name order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}
set attribute_srams [macros_of fakeregfile_128x64]
set queue_srams [macros_of fakeregfile_64x64]
if {[llength $attribute_srams] != 4 || [llength $queue_srams] != 4} {
  error "floorplan: expected four SRAMs of each size, found $attribute_srams and $queue_srams"
}

# the SRAM pins are reached only where the pin edge of the macro lies on an M5 track and the pins on M4 tracks,
# so each macro is moved east and south onto the next such place
proc track_pattern {layer_name axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  list [ord::dbu_to_microns [lindex $tracks 0]] [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
}
proc snap_up {value offset pitch} {
  expr {$value + $pitch * ceil(($value - $offset) / $pitch - 1e-6) + $offset - $value}
}
proc on_pin_track {location orient master} {
  lassign $location x y
  set width [ord::dbu_to_microns [$master getWidth]]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_centre [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    break
  }
  lassign [track_pattern M5 x] x_offset x_pitch
  lassign [track_pattern M4 y] y_offset y_pitch
  set edge [expr {$orient in {R0 MX} ? $x : $x + $width}]
  set x [expr {$x + [snap_up $edge $x_offset $x_pitch] - $edge}]
  set y [expr {[snap_up [expr {$y + $pin_centre}] $y_offset $y_pitch] - $pin_centre}]
  list [ord::dbu_to_microns [ord::microns_to_dbu $x]] [ord::dbu_to_microns [ord::microns_to_dbu $y]]
}

# attribute SRAMs against the north edge, back to back in pairs around one channel
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set core_bottom $core_margin
set attribute_master [[$block findInst [lindex $attribute_srams 0]] getMaster]
set attribute_width [ord::dbu_to_microns [$attribute_master getWidth]]
set attribute_height [ord::dbu_to_microns [$attribute_master getHeight]]
set row_width [expr {4 * $attribute_width + $attribute_channel}]
set x [expr {$core_left + round(($core_width - $row_width) / 2 / $site_width) * $site_width}]
# the row is lowered by up to one M4 pitch to put the pins on tracks
set y [expr {$core_top - $attribute_height - [lindex [track_pattern M4 y] 1]}]
foreach name $attribute_srams orient {R0 MY R0 MY} gap [list 0 $attribute_channel 0 0] {
  lassign [on_pin_track [list $x $y] $orient $attribute_master] x y
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set x [expr {$x + $attribute_width + $gap}]
}

# queue SRAMs as a two-by-two block in the south-east, pins facing out of each pair
set queue_master [[$block findInst [lindex $queue_srams 0]] getMaster]
set queue_width [ord::dbu_to_microns [$queue_master getWidth]]
set queue_height [ord::dbu_to_microns [$queue_master getHeight]]
set x0 [expr {$core_right - $queue_east_gap - 2 * $queue_width}]
set y0 [expr {$core_bottom + $queue_south_gap}]
lassign [on_pin_track [list $x0 $y0] R0 $queue_master] x0 y0
lassign [on_pin_track [list [expr {$x0 + $queue_width}] $y0] MY $queue_master] x1
lassign [on_pin_track [list $x0 [expr {$y0 + $queue_height + $stack_gap}]] R0 $queue_master] -> y1
foreach name $queue_srams orient {R0 MY R0 MY} x [list $x0 $x1 $x0 $x1] y [list $y0 $y0 $y1 $y1] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# rows and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
proc bits {name first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} { lappend names "$name\[$i\]" }
  return $names
}

# spreads the pins evenly over one stretch of an edge, on alternate layers, each on a routing track of its layer
proc place_edge {pins edge from to layers} {
  global die_width die_height pin_length
  set tech [ord::get_db_tech]
  set step [expr {($to - $from) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set tech_layer [$tech findLayer $layer]
    lassign [track_pattern $layer [expr {$edge eq "south" ? "x" : "y"}]] offset pitch
    set width [ord::dbu_to_microns [$tech_layer getWidth]]
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list [expr {$pin_length / 2}] $along]; set size [list $pin_length $width] }
      east  { set location [list [expr {$die_width - $pin_length / 2}] $along]; set size [list $pin_length $width] }
      south { set location [list $along [expr {$pin_length / 2}]]; set size [list $width $pin_length] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
}

set middle [expr {$die_height / 2}]

# west edge, south to north
set position_pins [concat pos_valid [bits pos_data 0 127] pos_ready]
set attribute_in_pins [concat attr_valid attr_last [bits attr_data 0 255] attr_ready]
place_edge $position_pins west $core_bottom $middle $west_layers
place_edge $attribute_in_pins west $middle $core_top $west_layers

# east edge, south to north
set result_pins [concat res_ready res_valid res_last [bits res_data 0 255]]
set attribute_out_pins [concat aout_ready aout_valid aout_last [bits aout_data 0 255]]
place_edge $result_pins east $core_bottom $middle $east_layers
place_edge $attribute_out_pins east $middle $core_top $east_layers

# south edge, west to east
set ring_in_pins [concat ring_in_valid ring_in_resp ring_in_write [bits ring_in_hop 0 3] [bits ring_in_addr 0 7] [bits ring_in_data 0 31] ring_in_ready]
set ring_out_pins [concat ring_out_valid ring_out_resp ring_out_write [bits ring_out_hop 0 3] [bits ring_out_addr 0 7] [bits ring_out_data 0 31] ring_out_ready]
set south_pins [concat [bits scan_in 0 15] scan_en rst_n clk ring_clk ring_rst_n $ring_in_pins $ring_out_pins [bits scan_out 0 15]]
place_edge $south_pins south $core_left $core_right $south_layers

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails reach the M9 straps through via stacks two cuts wide, to leave the signal tracks under the straps free
# every cut array above M6 gets a wider pitch, because pdngen's default spacing breaks the V6 and V8 rules
define_pdn_grid -name rails -voltage_domains CORE -pins M9
add_pdn_stripe -grid rails -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid rails -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid rails -layer M9 -width $m9_width -spacing $m9_spacing -pitch $mesh_pitch -offset $m9_offset
add_pdn_connect -grid rails -layers {M1 M2}
add_pdn_connect -grid rails -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}

# the M8 mesh is a grid of its own, because pdngen looks for M8 straps across the rails in a grid with followpins and finds none
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $m8_width -spacing $m8_spacing -pitch $mesh_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid mesh -layer M9 -width $m9_width -spacing $m9_spacing -pitch $mesh_pitch -offset $m9_offset
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name sram -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
# each M4 stripe of an SRAM takes its share of the macro's current through one stack, so the SRAM stacks are four cuts wide
# five would make the M5 landing 480 nm, an even multiple of the minimum width (M5.W.3), and six would pass the M5 maximum
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 4 -cut_pitch {0.114 0.114}
pdngen -failed_via_report $out_dir/floorplan_failed_vias.rpt

# where a stack from the rails or an SRAM pin meets an M8 strap of its own net, its V8 cuts stand too close to the strap's own
# V8 array (cut spacing). The stack's cuts are removed there, because its M8 landing lies on the strap, which the array joins to M9.
set removed 0
foreach net_name {VDD VSS} {
  set arrays {}
  set stacks {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL" || ![string match via8_9_* [[$box getBlockVia] getName]]} continue
      if {[$box getDY] > [ord::microns_to_dbu $m8_width] / 2} { lappend arrays $box } else { lappend stacks $box }
    }
  }
  foreach stack $stacks {
    foreach array $arrays {
      if {[$stack xMin] < [$array xMax] && [$array xMin] < [$stack xMax] && [$stack yMin] < [$array yMax] && [$array yMin] < [$stack yMax]} {
        odb::dbSBox_destroy $stack
        incr removed
        break
      }
    }
  }
}
puts "floorplan: $removed stack cuts on V8 removed under the M8 straps"

# checks
check_supplies

# macros lie inside the core, on the grid, apart and in an orientation that keeps their pins upright
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach name [concat $attribute_srams $queue_srams] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { error "floorplan: $name is off the manufacturing grid" }
  if {[$inst getOrient] ni {R0 MX MY R180}} { error "floorplan: $name is turned to [$inst getOrient]" }
  foreach other $placed {
    set other_box [[$block findInst $other] getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: $name overlaps $other"
    }
  }
  lappend placed $name
}

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
