source flow/settings.tcl
source flow/common.tcl
set stage_dir $::env(STAGE_DIR)
set stages [expr {[info exists ::env(VT_STAGES)] ? $::env(VT_STAGES) : {stitched placed cts routed eco final}}]
set out_dir [expr {[info exists ::env(VT_OUT)] ? $::env(VT_OUT) : "$stage_dir/vt_report"}]

# one stage's cells and masters, in a session of its own, because a session reads one database
if {[info exists ::env(VT_STAGE)]} {
  read_db $stage_dir/$::env(VT_STAGE).odb
  set out [open $out_dir/$::env(VT_STAGE).tsv w]
  foreach inst [[ord::get_db_block] getInsts] { puts $out "[$inst getName]\t[[$inst getMaster] getName]" }
  close $out
  exit
}

# a report left by an earlier run goes first, so that a failed run leaves none
file delete $out_dir/vt_report.txt
foreach stage $stages {
  if {![file exists $stage_dir/$stage.odb]} { error "vt_report: no $stage_dir/$stage.odb" }
}
file mkdir $out_dir
set masters [dict create]
foreach stage [lrange $stages 0 end-1] {
  exec env VT_STAGE=$stage VT_OUT=$out_dir [info nameofexecutable] -exit -no_splash -threads 1 [info script] >@ stdout 2>@ stderr
  set file [open $out_dir/$stage.tsv]
  foreach line [split [string trim [read $file]] \n] { dict set masters $stage {*}[split $line \t] }
  close $file
}

# the last stage in this session, with leakage at TT
foreach lib [corner_libs TT] { read_liberty $lib }
read_db $stage_dir/[lindex $stages end].odb
set block [ord::get_db_block]
set last [lindex $stages end]
foreach inst [$block getInsts] { dict set masters $last [$inst getName] [[$inst getMaster] getName] }

proc flavor_of {master} {
  if {![regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavor]} { return "" }
  return $flavor
}

# a unit is the first two levels of the instance name; a cell named without hierarchy, as the router's and most of
# synthesis's are, takes the unit that most of its loads have, followed through other such cells
set units [dict create]
proc unit_of {inst} {
  global units
  set name [$inst getName]
  if {[dict exists $units $name]} { return [dict get $units $name] }
  dict set units $name ""
  set parts [split $name .]
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set unit "(taps)"
  } elseif {[llength $parts] > 1} {
    set unit [join [lrange $parts 0 [expr {[llength $parts] > 2 ? 1 : 0}]] .]
  } else {
    set loads [dict create]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach bterm [[$iterm getNet] getBTerms] { dict incr loads "(output ports)" }
      foreach sink [[$iterm getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        set load [unit_of [$sink getInst]]
        if {$load ne ""} { dict incr loads $load }
      }
    }
    set unit "(no load)"
    set most 0
    dict for {load count} $loads { if {$count > $most} { set unit $load; set most $count } }
  }
  dict set units $name $unit
  return $unit
}

# what a cell is: a clock cell drives a clock net, and the router names its hold cells hold
proc kind_of {inst} {
  set master [[$inst getMaster] getName]
  set output [$inst getFirstOutput]
  if {[string match TAPCELL* $master]} { return tap }
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} { return clock }
  if {[string match hold* [$inst getName]] || [string match HB* $master]} { return hold }
  if {[string match TIE* $master]} { return tie }
  if {[regexp {^(DFF|SDF|ICG)} $master]} { return register }
  if {[regexp {^(BUF|INV)} $master]} { return buffer }
  return logic
}

# the reason of a cell: the first stage that holds it in its final flavour, and whether it was new there or resized
proc reason_of {name flavor} {
  global masters stages
  set previous ""
  foreach stage $stages {
    set here [dict get $masters $stage]
    if {[dict exists $here $name] && [flavor_of [dict get $here $name]] eq $flavor} {
      if {$stage eq [lindex $stages 0]} { return $stage }
      return "$stage [expr {[dict exists [dict get $masters $previous] $name] ? "resized" : "new"}]"
    }
    set previous $stage
  }
}

# leakage of every cell at TT, with the default activity on every input
set scene [sta::cmd_corner]
set leakage [dict create]
foreach cell [get_cells *] { dict set leakage [[sta::sta_to_db_inst $cell] getName] [lindex [sta::instance_power $cell $scene] 2] }

set cells [open $out_dir/cells.tsv w]
puts $cells "instance\tmaster\tflavor\tunit\tkind\treason\tleakage_nw"
set by_unit [dict create]
set by_reason [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [string match FILLER* $master]} continue
  set flavor [flavor_of $master]
  if {$flavor eq ""} { error "vt_report: no threshold flavour in $master of [$inst getName]" }
  set name [$inst getName]
  if {![dict exists $leakage $name]} { error "vt_report: the timer has no cell $name" }
  set power [expr {1e9 * [dict get $leakage $name]}]
  set unit [unit_of $inst]
  set kind [kind_of $inst]
  set reason "[reason_of $name $flavor] $kind"
  puts $cells "$name\t$master\t$flavor\t$unit\t$kind\t$reason\t[format %.3f $power]"
  foreach {table key} [list by_unit $unit by_reason $reason] {
    upvar 0 $table rows
    if {![dict exists $rows $key]} { dict set rows $key {L 0 SL 0 R 0 leak_L 0.0 leak_SL 0.0 leak_R 0.0} }
    dict with rows $key {
      incr $flavor
      set leak_$flavor [expr {[set leak_$flavor] + $power}]
    }
  }
}
close $cells

# the tables: cells of each flavour and their leakage at TT in uW
proc write_row {file key row} {
  dict with row {
    puts $file [format "%-40s %7d %7d %5d %6.1f %9.3f %9.3f" $key $L $SL $R [expr {$L + $SL ? 100.0 * $SL / ($L + $SL) : 0.0}] \
      [expr {1e-3 * $leak_L}] [expr {1e-3 * $leak_SL}]]
  }
}
proc write_table {file title rows} {
  puts $file [format "%-40s %7s %7s %5s %6s %9s %9s" $title L SL R SL% leak_L leak_SL]
  set total {L 0 SL 0 R 0 leak_L 0.0 leak_SL 0.0 leak_R 0.0}
  foreach key [lsort [dict keys $rows]] {
    write_row $file $key [dict get $rows $key]
    dict for {field value} [dict get $rows $key] { dict set total $field [expr {[dict get $total $field] + $value}] }
  }
  write_row $file all $total
  puts $file ""
}

set report [open $out_dir/vt_report.txt w]
puts $report "stage databases of $stage_dir: $stages"
puts $report "leakage at TT in uW, with the default activity on every input"
puts $report ""
# each stage's cells and SLVT cells, with those that it made SLVT, new or resized, and those that it gave back or removed
puts $report [format "%-10s %7s %7s %6s %7s %7s %7s %7s" stage cells SL SL% new_SL to_SL to_L removed]
set previous {}
foreach stage $stages {
  set counts [dict create L 0 SL 0 new 0 to_SL 0 to_L 0 removed 0]
  set here [dict get $masters $stage]
  dict for {name master} $here {
    set flavor [flavor_of $master]
    if {$flavor eq "R" || [string match FILLER* $master]} continue
    if {$flavor eq ""} continue
    dict incr counts $flavor
    if {$flavor ne "SL"} continue
    if {![dict exists $previous $name]} { dict incr counts new } elseif {[flavor_of [dict get $previous $name]] ne "SL"} { dict incr counts to_SL }
  }
  dict for {name master} $previous {
    if {[flavor_of $master] ne "SL"} continue
    if {![dict exists $here $name]} { dict incr counts removed } elseif {[flavor_of [dict get $here $name]] ne "SL"} { dict incr counts to_L }
  }
  dict with counts {
    puts $report [format "%-10s %7d %7d %6.1f %7d %7d %7d %7d" $stage [expr {$L + $SL}] $SL [expr {100.0 * $SL / ($L + $SL)}] $new $to_SL $to_L $removed]
  }
  set previous $here
}
puts $report ""
write_table $report reason $by_reason
write_table $report unit $by_unit
close $report
puts "vt_report: [dict size $by_unit] units and [dict size $by_reason] reasons in $out_dir/vt_report.txt"
