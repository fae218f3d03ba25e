source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
set corners {SS FF}
set failures 0
set arcs_file $views_dir/port_arcs_[expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : "unset"}].rst
file delete $arcs_file

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

proc finish {} {
  global failures
  puts [expr {$failures ? "VIEWS FAIL" : "VIEWS PASS"}]
  exit [expr {$failures ? 1 : 0}]
}

# a step that cannot run fails the check, and one that later steps need ends it
proc step {name needed body} {
  if {[catch {uplevel 1 $body} message]} {
    fail "$name: $message"
    if {$needed} finish
  }
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# rtl ports
# portlist prints a scalar as [0:0], and the top has no one-bit vector ports
step "rtl ports" 1 {
  set rtl_file $work_dir/rtl_ports.txt
  set lines [split [string trim [read_text $rtl_file]] \n]
  if {[lindex $lines 0] ne "module $top"} { error "$rtl_file does not start with module $top" }
  set rtl_buses {}
  set rtl_ports {}
  foreach line [lrange $lines 1 end] {
    if {![regexp {^(input|output|inout) \[(\d+):(\d+)\] (\w+)$} [string trim $line] -> direction msb lsb name]} {
      error "cannot parse '$line' in $rtl_file"
    }
    lappend rtl_buses [list $name $direction $msb $lsb]
    if {$msb == 0 && $lsb == 0} {
      dict set rtl_ports $name $direction
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set rtl_ports "$name\[$bit\]" $direction
    }
  }
  if {![dict size $rtl_ports]} { error "$rtl_file lists no ports" }
}

# port budgets
# the constraints run in a safe interpreter in which only the clock, uncertainty, port delay and
# environment commands record anything, so the budgets are read from the file exactly as the flow sees it
step "constraints" 1 {
  set reader [interp create -safe]
  $reader eval {
    set ::clock_periods {}
    set ::setup_uncertainty {}
    set ::port_delays {}
    set ::environment {}
    proc unknown {args} {}
    proc source {args} {}
    proc get_ports {patterns} { return $patterns }
    proc get_clocks {patterns} { return $patterns }
    proc at_mean_arrival {clock} { list -clock $clock }

    proc options {words valued} {
      set found {}
      set rest {}
      for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$word in $valued} {
          dict set found $word [lindex $words [incr i]]
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
          dict set found $word 1
        } else {
          lappend rest $word
        }
      }
      list $found $rest
    }

    proc create_clock {args} {
      lassign [options $args {-name -period -waveform}] found
      dict set ::clock_periods [dict get $found -name] [dict get $found -period]
    }
    proc set_clock_uncertainty {args} {
      lassign [options $args {-from -to -rise_from -fall_from -rise_to -fall_to}] found rest
      if {[dict exists $found -hold]} return
      foreach clock [lindex $rest 1] { dict set ::setup_uncertainty $clock [lindex $rest 0] }
    }
    proc port_delay {kind words} {
      lassign [options $words {-clock -reference_pin}] found rest
      if {[dict exists $found -min] || ![dict exists $found -clock]} return
      lappend ::port_delays [list $kind [dict get $found -clock] [lindex $rest 0] [lindex $rest 1]]
    }
    proc set_input_delay {args} { port_delay input $args }
    proc set_output_delay {args} { port_delay output $args }
    proc set_driving_cell {args} {
      lassign [options $args {-lib_cell -pin -from_pin -input_transition_rise -input_transition_fall}] found
      dict set ::environment driver [dict get $found -lib_cell]
    }
    proc set_load {args} {
      lassign [options $args {-min -max}] found rest
      dict set ::environment load [lindex $rest 0]
    }
  }
  # the safe interpreter has no environment, so the period that the constraints read from it is handed over
  if {[info exists ::env(CLK_PERIOD_PS)]} {
    $reader eval [list set ::env(CLK_PERIOD_PS) $::env(CLK_PERIOD_PS)]
  }
  $reader eval [read_text $::env(VIEWS_SDC)]
  foreach name {clock_periods setup_uncertainty port_delays environment} {
    set $name [$reader eval [list set ::$name]]
  }
  interp delete $reader
  foreach clock {clk ring_clk} {
    if {![dict exists $clock_periods $clock] || ![dict exists $setup_uncertainty $clock]} {
      error "no period or setup uncertainty for $clock"
    }
  }
  if {![dict exists $environment driver] || ![dict exists $environment load]} { error "no driving cell or output load" }
}

# the last maximum delay that names a port wins, as in the timer
proc budget_of {port direction} {
  global port_delays
  set budget {}
  foreach delay $port_delays {
    lassign $delay kind clock value patterns
    if {$kind ne $direction} continue
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} { set budget [list $clock $value] }
    }
  }
  return $budget
}

# mean clock arrival at the registers, both corners
proc read_arrivals {file} {
  set arrivals {}
  foreach line [split [read_text $file] \n] {
    if {[string trim $line] eq ""} continue
    if {[scan $line " %s %f %s" clock time extra] != 2 || $clock ni {clk ring_clk}} {
      error "cannot parse '$line' in $file"
    }
    dict set arrivals $clock $time
  }
  foreach clock {clk ring_clk} {
    if {![dict exists $arrivals $clock]} { error "$file has no $clock line" }
  }
  return $arrivals
}
foreach corner $corners {
  step "clock arrival $corner" 1 { dict set arrivals $corner [read_arrivals $views_dir/clock_arrival_$corner.txt] }
}

# abstract
step "lef" 1 {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  # the cell LEF only quiets the missing-master warnings for the driving cell's library
  read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $views_dir/$top.lef
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} { error "$views_dir/$top.lef has no macro $top" }
}

# lef pins and the edges that their shapes touch
step "lef pins" 1 {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set edges {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] <= 0} { lappend edges west }
        if {[$box xMax] >= $width} { lappend edges east }
        if {[$box yMin] <= 0} { lappend edges south }
        if {[$box yMax] >= $height} { lappend edges north }
      }
    }
    dict set lef_pins [$mterm getName] [list [string tolower [$mterm getIoType]] [lsort -unique $edges]]
  }
}

# pins against the rtl ports
proc compare_pins {view pins} {
  global rtl_ports
  dict for {port direction} $rtl_ports {
    if {![dict exists $pins $port]} {
      fail "pins: $port is missing from the $view"
    } elseif {[dict get $pins $port] ne $direction} {
      fail "pins: $port is [dict get $pins $port] in the $view and $direction in the rtl"
    }
  }
  foreach pin [dict keys $pins] {
    if {![dict exists $rtl_ports $pin]} { fail "pins: $pin of the $view is no rtl port" }
  }
}
compare_pins lef [dict map {pin place} $lef_pins { lindex $place 0 }]

# pin sides
proc expected_side {port} {
  if {[regexp {^(pos|attr)_} $port]} { return west }
  if {[regexp {^(res|aout)_} $port]} { return east }
  return south
}
dict for {pin place} $lef_pins {
  set edges [lindex $place 1]
  set side [expected_side $pin]
  if {$edges ne $side} {
    fail "side: $pin touches [expr {[llength $edges] ? [join $edges { and }] : {no edge}}], expected $side"
  }
}

# macro size against the routed die
step "die" 0 {
  set channel [open $::env(VIEWS_DEF)]
  set def_units ""
  set die_points {}
  while {[gets $channel line] >= 0} {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_units
    if {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
      set die_points [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $points]
      break
    }
    if {[regexp {^\s*COMPONENTS\s} $line]} break
  }
  close $channel
  if {$def_units eq "" || [llength $die_points] != 6} { error "no UNITS or two-point DIEAREA in $::env(VIEWS_DEF)" }
  lassign $die_points -> x0 y0 -> x1 y1
  set die_width [expr {double(abs($x1 - $x0)) / $def_units}]
  set die_height [expr {double(abs($y1 - $y0)) / $def_units}]
  set macro_width [expr {double($width) / $dbu}]
  set macro_height [expr {double($height) / $dbu}]
  if {abs($die_width - $macro_width) > 0.0005 || abs($die_height - $macro_height) > 0.0005} {
    fail [format "size: the lef gives %.3f x %.3f um and the die is %.3f x %.3f um" \
      $macro_width $macro_height $die_width $die_height]
  }
  puts [format "size %.3f x %.3f um" $macro_width $macro_height]
}

# timing views, one scene a corner
# the driving cell's library is read at each corner for the port environment of the constraints
define_corners {*}$corners
foreach corner $corners {
  step "liberty $corner" 1 {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz
    set file $views_dir/${top}_$corner.lib
    read_liberty -corner $corner $file
    set found {}
    foreach library [get_libs *] {
      if {[get_property $library filename] eq $file} { set found [get_lib_cells -quiet [get_name $library]/$top] }
    }
    if {[llength $found] != 1} { error "$file has no cell $top" }
    dict set lib_cells $corner $found
  }
}

proc port_clock {port} {
  if {[regexp {^ring_(in|out)_} $port] || $port in {scan_in[15] scan_out[15]}} { return ring_clk }
  return clk
}
set clock_ports {clk ring_clk}
set static_ports {rst_n ring_rst_n scan_en}
proc synchronous {port} { expr {$port ni $::clock_ports && $port ni $::static_ports} }

proc arcs_to {corner port} {
  set arcs [dict get $::lib_arcs $corner]
  expr {[dict exists $arcs $port] ? [dict get $arcs $port] : {}}
}

# liberty pins and arcs
foreach corner $corners {
  step "liberty $corner arcs" 1 {
    set cell [dict get $lib_cells $corner]
    set pins {}
    foreach pin [get_lib_pins [get_full_name $cell]/*] {
      if {[$pin is_bus] || [$pin is_pwr_gnd]} continue
      dict set pins [get_name $pin] [get_property $pin direction]
    }
    compare_pins "$corner liberty" $pins

    set arcs {}
    foreach set [$cell timing_arc_sets] {
      if {[$set from] eq "NULL" || [$set to] eq "NULL"} continue
      set from_edges [lsort -unique [lmap arc [$set timing_arcs] { $arc from_edge }]]
      dict lappend arcs [[$set to] name] [list [[$set from] name] [$set role] $from_edges]
    }
    dict set lib_arcs $corner $arcs

    dict for {port direction} $rtl_ports {
      if {![synchronous $port]} continue
      set clock [port_clock $port]
      set needed [expr {$direction eq "input" ? {setup hold} : {{Reg Clk to Q}}}]
      set port_arcs [arcs_to $corner $port]
      foreach role $needed {
        if {[lsearch -exact $port_arcs [list $clock $role ^]] < 0} {
          fail "arcs: $port has no $role arc from the rising edge of $clock at $corner"
        }
      }
      foreach arc $port_arcs {
        lassign $arc from role edges
        if {$from ne $clock || $role ni $needed || $edges ne "^"} {
          fail "arcs: $port has a $role arc from $from ([join $edges {}]) at $corner,\
            expected only [join $needed { and }] from $clock"
        }
      }
    }
  }
}

# one-instance parent
step "parent" 1 {
  set declarations {}
  set connections {}
  foreach bus $rtl_buses {
    lassign $bus name direction msb lsb
    set range [expr {$msb == 0 && $lsb == 0 ? "" : "\[$msb:$lsb\] "}]
    lappend declarations "  $direction $range$name"
    lappend connections "    .$name\($name\)"
  }
  set parent $work_dir/views_parent.v
  set channel [open $parent w]
  puts $channel "module views_parent (\n[join $declarations ,\n]\n);"
  puts $channel "  $top u_macro (\n[join $connections ,\n]\n  );"
  puts $channel "endmodule"
  close $channel
  read_verilog $parent
  link_design views_parent
  set_driving_cell -lib_cell [dict get $environment driver] [all_inputs]
  set_load [dict get $environment load] [all_outputs]
}

# worst arc of one role from a clock to a port in ps, setup and clock-to-output late, hold early
proc arc_value {corner clock port role} {
  set scene [sta::find_scene $corner]
  set min_max [expr {$role eq "hold" ? "min" : "max"}]
  set worst {}
  foreach edge [get_timing_edges -from u_macro/$clock -to u_macro/$port] {
    if {[$edge role] ne $role} continue
    foreach arc [$edge timing_arcs] {
      set value [expr {[$edge arc_delay $arc $scene $min_max] * 1e12}]
      if {$worst eq "" || $value > $worst} { set worst $value }
    }
  }
  return $worst
}

# asynchronous and static inputs, reported only
step "static inputs" 1 {
  foreach port $static_ports {
    set text {}
    foreach corner $corners {
      set port_arcs [arcs_to $corner $port]
      if {![llength $port_arcs]} { lappend text "no arcs at $corner" }
      foreach arc $port_arcs {
        lassign $arc from role
        set value [arc_value $corner $from $port $role]
        lappend text "$role from $from [expr {$value eq "" ? "without a value" : [format %.1f $value]}] at $corner"
      }
    }
    puts "not synchronous: $port: [join $text {, }]"
  }
}

# port groups
set groups {
  {{position in} input {pos_*}}
  {{attribute in} input {attr_*}}
  {{west ready out} output {pos_* attr_*}}
  {{result out} output {res_*}}
  {{attribute out} output {aout_*}}
  {{east ready in} input {res_* aout_*}}
  {{ring in} input {ring_in_* ring_out_*}}
  {{ring out} output {ring_in_* ring_out_*}}
  {{scan in} input {scan_in*}}
  {{scan out} output {scan_out*}}
}
proc matches {port patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $port]} { return 1 }
  }
  return 0
}

# worst arc of each group and clock at SS against the budgets
# the row shows the port with the least margin to its allowed arc, and the largest hold of the group
step "budgets" 1 {
  set rows {}
  set grouped {}
  foreach group $groups {
    lassign $group name direction patterns
    foreach clock $clock_ports {
      set period [dict get $clock_periods $clock]
      set uncertainty [dict get $setup_uncertainty $clock]
      set arrival [dict get $arrivals SS $clock]
      set row {}
      set hold_worst ""
      set ports 0
      set complete 1
      dict for {port port_direction} $rtl_ports {
        if {$port_direction ne $direction || ![synchronous $port] || [port_clock $port] ne $clock} continue
        if {![matches $port $patterns]} continue
        dict set grouped $port $name
        incr ports
        set budget [budget_of $port $direction]
        if {![llength $budget]} {
          fail "budget: $port has no maximum $direction delay in the constraints"
          continue
        }
        lassign $budget budget_clock budget
        if {$budget_clock ne $clock} { fail "budget: $port is constrained on $budget_clock, expected $clock" }
        if {$direction eq "input"} {
          set allowed [expr {$period - $uncertainty - $budget - $arrival}]
          set value [arc_value SS $clock $port setup]
          set hold [arc_value SS $clock $port hold]
          if {$hold eq ""} { set complete 0 }
          if {$hold ne "" && ($hold_worst eq "" || $hold > $hold_worst)} { set hold_worst $hold }
        } else {
          set allowed [expr {$period - $uncertainty - $budget + $arrival}]
          set value [arc_value SS $clock $port "Reg Clk to Q"]
        }
        if {$value eq ""} {
          set complete 0
          continue
        }
        set margin [expr {$allowed - $value}]
        if {![llength $row] || $margin < [dict get $row margin]} {
          set row [dict create port $port budget $budget allowed $allowed value $value margin $margin]
        }
      }
      if {!$ports} continue
      if {![llength $row]} {
        fail "budget: $name on $clock has no arcs at SS"
        continue
      }
      # a port without its arcs has failed above, and its group is not met
      set met [expr {$complete && [dict get $row margin] >= 0}]
      lappend rows [dict merge $row [dict create name $name clock $clock direction $direction hold $hold_worst met $met]]
      if {[dict get $row margin] < 0} {
        fail [format "budget: %s on %s needs %.1f ps at %s, %.1f ps are allowed" $name $clock \
          [dict get $row value] [dict get $row port] [dict get $row allowed]]
      }
    }
  }
  dict for {port direction} $rtl_ports {
    if {[synchronous $port] && ![dict exists $grouped $port]} { fail "budget: $port is in no port group" }
  }
}

# table
step "table" 1 {
  set table [list {Group Clock Arc {Budget (ps)} {Allowed (ps)} {Worst arc (ps)} {Worst port} {Worst hold (ps)} Met}]
  foreach row $rows {
    set hold [dict get $row hold]
    lappend table [list [dict get $row name] [dict get $row clock] \
      [expr {[dict get $row direction] eq "input" ? "setup" : "clock to output"}] \
      [format %.1f [dict get $row budget]] [format %.1f [dict get $row allowed]] [format %.1f [dict get $row value]] \
      [dict get $row port] [expr {$hold eq "" ? "--" : [format %.1f $hold]}] \
      [expr {[dict get $row met] ? "yes" : "no"}]]
  }
  foreach cells [lrange $table 1 end] {
    puts [format "%-15s %-9s %-16s budget %7s allowed %7s worst %7s %-15s hold %6s met %s" {*}$cells]
  }

  set lines [list ".. generated by make views-check" ""]
  lappend lines [format "The arcs are those of the SS model with %s driving every input and %s fF on every\
    output. The mean clock arrival at the registers is %.1f ps on clk and %.1f ps on ring_clk. An input\
    meets its budget when its setup arc is at most the period less the setup uncertainty, the input\
    delay and the mean arrival. An output meets its budget when its clock-to-output arc is at most the\
    period less the setup uncertainty and the output delay, plus the mean arrival." \
    [dict get $environment driver] [dict get $environment load] [dict get $arrivals SS clk] [dict get $arrivals SS ring_clk]]
  lappend lines "" ".. list-table:: Worst port arcs at SS against the port budgets" "   :header-rows: 1" ""
  foreach cells $table {
    if {$cells ne [lindex $table 0]} { lset cells 1 ``[lindex $cells 1]``; lset cells 6 ``[lindex $cells 6]`` }
    lappend lines "   * - [lindex $cells 0]"
    foreach cell [lrange $cells 1 end] { lappend lines "     - $cell" }
  }
  set channel [open $arcs_file w]
  puts $channel [join $lines \n]
  close $channel
}

finish
