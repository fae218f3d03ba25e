# spare cells for metal-only changes, placed after global placement and fixed (FIRM)
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
proc um {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }

# port register columns
# a cluster stays out of the band along the west and east edges that holds most of the registers on data ports,
# each found from its port through at most one buffer or inverter
proc is_register {inst} { regexp {^(SDF|DFF)} [[$inst getMaster] getName] }
proc is_buffer {inst} { regexp {^(BUF|INV)} [[$inst getMaster] getName] }
proc port_registers {bterm} {
  set net [$bterm getNet]
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
      if {[is_register $inst]} { lappend found $inst; continue }
      if {![is_buffer $inst]} continue
      foreach next [[[$inst getFirstOutput] getNet] getITerms] {
        if {[$next isInputSignal] && [is_register [$next getInst]]} { lappend found [$next getInst] }
      }
    } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
      if {[is_register $inst]} { lappend found $inst; continue }
      if {![is_buffer $inst]} continue
      foreach next [[[$inst findITerm A] getNet] getITerms] {
        if {[$next isOutputSignal] && [is_register [$next getInst]]} { lappend found [$next getInst] }
      }
    }
  }
  return $found
}
set west_xs {}
set east_xs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(clk|ring_|rst_n|scan_)} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  foreach inst [port_registers $bterm] {
    lappend [expr {[$bterm getIoType] eq "INPUT" ? "west_xs" : "east_xs"}] [lindex [centre_of $inst] 0]
  }
}
if {![llength $west_xs] || ![llength $east_xs]} { error "spare_cells: no port registers found" }
set west_xs [lsort -real $west_xs]
set east_xs [lsort -real $east_xs]
set west_edge [lindex $west_xs [expr {int([llength $west_xs] * $spare_port_share)}]]
set east_edge [lindex $east_xs [expr {int([llength $east_xs] * (1 - $spare_port_share))}]]
puts [format "spare_cells: port register columns west of %.1f um (%d registers) and east of %.1f um (%d registers)" \
  $west_edge [llength $west_xs] $east_edge [llength $east_xs]]

# cluster contents, left to right; every input is held by the cluster's TIELO, and the TIEHI is a spare itself
set masters {}
set width 0
foreach {function master} $spare_cells {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} { error "spare_cells: no cell $master" }
  lappend masters $function $cell
  incr width [$cell getWidth]
}
set height [[lindex $masters 1] getHeight]

# free stretches of row: rows are cut around the macros' halos, and the taps are the only fixed cells inside them
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc overlaps {x0 y0 x1 y1} {
  foreach box $::taken {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
  }
  return 0
}

# the place nearest a grid point where a whole cluster fits in one row, clear of the port columns
proc cluster_place {x y} {
  global block width height west_edge east_edge
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set row_y [$box yMin]
    if {abs([um $row_y] - $y) > $::spare_pitch} continue
    set start [expr {max([$box xMin], [dbu $west_edge])}]
    set end [expr {min([$box xMax], [dbu $east_edge]) - $width}]
    if {$end < $start} continue
    set wanted [expr {[dbu $x] - $width / 2}]
    set cx [expr {min(max($wanted, $start), $end)}]
    set cx [expr {[$box xMin] + (($cx - [$box xMin]) / $site) * $site}]
    set dy [expr {abs($row_y + $height / 2 - [dbu $y])}]
    # a tap or another cluster in the way moves the cluster along the row, a site at a time, up to 10 um each way
    for {set step 0} {$step * $site <= [dbu 10]} {incr step} {
      set found 0
      foreach px [list [expr {$cx + $step * $site}] [expr {$cx - $step * $site}]] {
        if {$px < $start || $px > $end} continue
        if {[overlaps $px $row_y [expr {$px + $width}] [expr {$row_y + $height}]]} continue
        set distance [expr {hypot([um [expr {$px + $width / 2 - [dbu $x]}]], [um $dy])}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row $px] }
        set found 1
        break
      }
      if {$found} break
    }
  }
  if {$best eq ""} { error "spare_cells: no room for a cluster near ([format %.1f $x], [format %.1f $y])" }
  return $best
}

# a regular grid over the core, with about spare_pitch um between clusters
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set columns [expr {int(ceil([um [$core dx]] / $spare_pitch))}]
set grid_rows [expr {int(ceil([um [$core dy]] / $spare_pitch))}]
set pitch_x [expr {[um [$core dx]] / $columns}]
set pitch_y [expr {[um [$core dy]] / $grid_rows}]
set clusters {}
set index 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_y + ($row + 0.5) * $pitch_y}]
    lassign [cluster_place $x $y] distance site_row px
    set py [[$site_row getBBox] yMin]
    set orient [$site_row getOrient]
    set name [format spare_%02d $index]
    set tie_net [odb::dbNet_create $block ${name}_tie_low_out]
    set cx $px
    set cells {}
    foreach {function cell} $masters {
      set inst [odb::dbInst_create $block $cell ${name}_$function]
      $inst setOrient $orient
      $inst setLocation $cx $py
      $inst setPlacementStatus FIRM
      incr cx [$cell getWidth]
      lappend cells $inst
    }
    foreach inst $cells {
      if {[string match TIELO* [[$inst getMaster] getName]]} { [$inst findITerm L] connect $tie_net; continue }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
      }
    }
    foreach inst $cells { $inst setDoNotTouch 1 }
    $tie_net setDoNotTouch 1
    lappend taken [list $px $py [expr {$px + $width}] [expr {$py + $height}]]
    lappend clusters [list $name [um $px] [um $py] $distance]
    puts [format "spare_cells: %s at (%.2f, %.2f), %.1f um from its grid point (%.1f, %.1f)" $name [um $px] [um $py] $distance $x $y]
    incr index
  }
}

# the farthest point of any row from its nearest cluster, on a 1 um raster
set farthest 0.0
set far_point {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  for {set x [um [$box xMin]]} {$x <= [um [$box xMax]]} {set x [expr {$x + 1.0}]} {
    set nearest 1e9
    foreach cluster $clusters {
      lassign $cluster name cx cy
      set nearest [expr {min($nearest, hypot($x - $cx - [um $width] / 2, $y - $cy))}]
    }
    if {$nearest > $farthest} { set farthest $nearest; set far_point [list $x $y] }
  }
}
puts [format "spare_cells: %d clusters of %d cells, %.2f um2 each; every row point within %.1f um of a cluster, the farthest at (%.1f, %.1f)" \
  [llength $clusters] [expr {[llength $masters] / 2}] [expr {[um $width] * [um $height]}] $farthest {*}$far_point]
