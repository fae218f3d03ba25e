# reads the functional constraints and stops on any object that they name but the design lacks
proc read_constraints {sdc} {
  set ::scan_en_free 1
  tee -quiet -variable ::constraint_messages [list read_sdc $sdc]
  if {[regexp -line {^.*(WARNING|ERROR) (STA|ORD)-[0-9]+.*$} $::constraint_messages line]} {
    error "constraints: $line"
  }
  # inputs may ask for more hold than their budget in the flow's sessions only (settings, input_hold_extra)
  foreach {clock ports} {
    clk {pos_valid pos_data* attr_valid attr_data* attr_last res_ready aout_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3]
         scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}
    ring_clk {ring_in_valid ring_in_resp ring_in_write ring_in_hop* ring_in_addr* ring_in_data* ring_out_ready scan_in[15]}
  } {
    set reference [at_mean_arrival $clock]
    if {[llength $reference] == 4} { set ::port_reference($clock) [get_full_name [lindex $reference end]] }
    set_input_delay {*}$reference -min [expr {-$::input_hold_extra}] [get_ports $ports]
  }

  # port delays as read
  set ::port_delays {}
  close [file tempfile written .sdc]
  write_sdc -no_timestamp $written
  set file [open $written]
  set lines [split [read $file] \n]
  close $file
  file delete $written
  set pattern {^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
  foreach line $lines {
    if {[regexp $pattern $line -> command value clock side reference port]} {
      lappend ::port_delays [list $command $side $clock $reference $port $value]
    } elseif {[string match *-reference_pin* $line]} {
      error "constraints: a port delay that align_port_delays can't read: $line"
    }
  }
}

# sign-off picks the register nearest the mean in a session of one corner, while the constraints pick one register for
# both corners here, and before any wire is estimated; so each port delay is moved by the two registers' difference in
# arrival at the corner that judges it (FF for -min, SS for -max), every time the parasitics change
proc align_port_delays {} {
  set shift {}
  foreach clock {clk ring_clk} {
    set latencies [sink_latencies $clock]
    set reference [get_pins $::port_reference($clock)]
    # the flow's timer launches an input from the early arrival for hold and the late one for setup, and captures an
    # output the other way round
    foreach {corner side input_edge output_edge} {ff min early late ss max late early} {
      # a session of one corner judges both sides at it
      if {[dict size $latencies] == 1} { set corner [lindex [dict keys $latencies] 0] }
      set nearest [get_pins [nearest_to_mean [dict get $latencies $corner]]]
      foreach {command edge sign} [list set_input_delay $input_edge 1 set_output_delay $output_edge -1] {
        set offset [expr {[clock_arrival_at $nearest $edge $corner] - [clock_arrival_at $reference $edge $corner]}]
        dict set shift $clock $command $side [expr {$sign * $offset}]
      }
    }
    puts [format "align_port_delays: %s inputs %+.1f ps (min) %+.1f ps (max), outputs %+.1f ps (min) %+.1f ps (max)" $clock \
      [dict get $shift $clock set_input_delay min] [dict get $shift $clock set_input_delay max] \
      [dict get $shift $clock set_output_delay min] [dict get $shift $clock set_output_delay max]]
  }

  foreach delay $::port_delays {
    lassign $delay command side clock pin port value
    $command [expr {$value + [dict get $shift $clock $command $side]}] -clock $clock -reference_pin [get_pins $pin] -$side [get_ports $port]
  }
}

# the register whose clock arrival lies nearest the mean of {pin latency}, the first by name of equals
proc nearest_to_mean {pins} {
  set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  lindex [lsort -real -index 0 [lsort -index 1 [lmap {pin time} $pins { list [expr {abs($time - $mean)}] $pin }]]] 0 1
}

# the register that the port delays count from against the register nearest each corner's mean arrival, which is the
# one that sign-off picks in its sessions of one corner each
proc report_port_reference {file} {
  set out [open $file w]
  puts $out "clock\tcorner\tmean_ps\treference\tearly_ps\tlate_ps\tnearest\tearly_ps\tlate_ps"
  foreach clock {clk ring_clk} {
    set reference $::port_reference($clock)
    dict for {corner pins} [sink_latencies $clock] {
      set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
      set nearest [nearest_to_mean $pins]
      set row [list $clock $corner [format %.1f $mean]]
      foreach pin [list $reference $nearest] {
        lappend row $pin
        foreach side {early late} { lappend row [format %.1f [clock_arrival_at [get_pins $pin] $side $corner]] }
      }
      puts $out [join $row \t]
    }
  }
  close $out
}

# stops on unconstrained endpoints, unclocked registers, loops and ports without a delay
proc check_constraints {} {
  foreach check {-unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_input_delay -no_output_delay} {
    tee -variable ::setup_messages [list check_setup -verbose $check]
    if {[string trim $::setup_messages] ne ""} { error "constraints: check_setup $check\n$::setup_messages" }
  }
}

proc read_timing_setup {} {
  global lib_files platform_dir dont_use_cells slvt_cells signal_layers clock_layers
  source $platform_dir/setRC.tcl
  set_dont_use [concat $dont_use_cells $slvt_cells]
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# every supply pin of every cell is on its own net, and each net passes the grid check once cells sit on rows
proc check_supplies {{on_rows 1}} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin {VDD VSS} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $pin)} {
        error "supplies: [$inst getName]/$pin is not on $pin"
      }
    }
  }
  if {$on_rows} {
    foreach net {VDD VSS} { check_power_grid -net $net }
  }
}

# both sign-off corners in one session, for repair after the clock tree
proc read_corner_libraries {} {
  global lib_files fast_lib_files
  define_corners ss ff
  foreach lib $lib_files { read_liberty -corner ss $lib }
  foreach lib $fast_lib_files { read_liberty -corner ff $lib }
}

# clocks are estimated on the layer they route on, since the platform's clock value is that of M2
proc set_clock_wires {} {
  set_wire_rc -clock -layer $::clock_wire_layer
}

# the centre of an instance in microns
proc centre_of {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# worst slack and total negative slack of each side at each corner, in ps
proc report_corner_slack {file} {
  set out [open $file w]
  foreach corner {ss ff} {
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 -slack_max 0]
      set worst [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
      set total 0.0
      foreach path $paths { set total [expr {$total + [sta::time_sta_ui [$path slack]]}] }
      puts $out [format "%s %s worst %.1f total %.1f failing %d" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        [sta::time_sta_ui [$worst slack]] $total [llength $paths]]
    }
  }
  close $out
}

# {corner {pin latency}} of a clock's register clock pins, in ps, from the sign-off helper that the constraints source
proc sink_latencies {clock} {
  set found {}
  if {[info commands ::clock_arrival::sinks] ne ""} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      dict for {pin time} $pins { dict set found $corner [get_full_name $pin] $time }
    }
  } else {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      dict for {corner time} $corners { dict set found $corner [sta::get_full_name $pin] [sta::time_sta_ui $time] }
    }
  }
  return $found
}

# spread of the clock arrival at the registers on port paths around each clock's mean, at each corner
proc report_port_window {file} {
  set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] { get_full_name $port }] {^(scan_en|rst_n|ring_rst_n)$}]
  set port_pins {}
  foreach pin [get_pins -of_objects [get_cells -of_objects [get_fanout -from [get_ports $data_inputs] -endpoints_only -flat]] -filter "is_clock"] { lappend port_pins [get_full_name $pin] }
  foreach pin [get_pins -of_objects [get_cells -of_objects [get_fanin -to [all_outputs] -startpoints_only -flat]] -filter "is_clock"] { lappend port_pins [get_full_name $pin] }
  set port_pins [lsort -unique $port_pins]
  set out [open $file w]
  foreach clock {clk ring_clk} {
    dict for {corner pins} [sink_latencies $clock] {
      set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
      set worst 0.0
      set worst_pin ""
      set count 0
      dict for {pin time} $pins {
        if {$pin ni $port_pins} continue
        incr count
        if {abs($time - $mean) > $worst} { set worst [expr {abs($time - $mean)}]; set worst_pin $pin }
      }
      set times [dict values $pins]
      puts $out [format "%s %s latency %.1f to %.1f ps, mean %.1f ps, %d port registers, farthest %.1f ps off at %s" $clock $corner \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean $count $worst $worst_pin]
    }
  }
  close $out
}

# placed cells by threshold voltage, without taps, fill and macros, and their area
proc report_cell_mix {file} {
  set flavors [dict create L 0 SL 0 R 0]
  set cells 0
  set area 0.0
  set fractional 0
  set fractional_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} { dict incr flavors $flavor }
    incr cells
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set area [expr {$area + $cell_area}]
    # fractional-drive logic, the delay cells of hold repair aside
    if {[regexp {^(INV|NAND|NOR|AOI|OAI|XNOR|XOR)\w*xp(33|5|67)_} [$master getName]]} {
      incr fractional
      set fractional_area [expr {$fractional_area + $cell_area}]
    }
  }
  set out [open $file w]
  puts $out [format "cells %d area %.1f um2" $cells $area]
  dict for {flavor count} $flavors { puts $out [format "%s %d %.1f%%" $flavor $count [expr {100.0 * $count / $cells}]] }
  puts $out [format "fractional %d %.1f um2" $fractional $fractional_area]
  close $out
}

# gating check slack of every clock gate at SS, with its registers and the farthest of them
proc report_gating {file} {
  set block [ord::get_db_block]
  set report [open $file w]
  puts $report "gate\tslack_ps\tregisters\tfarthest_um"
  foreach name [lsort [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst getName] : [continue]} }]] {
    set gate [$block findInst $name]
    set path [lindex [find_timing_paths -to [get_pins $name/ENA] -path_delay max -corner ss] 0]
    set slack [expr {$path eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
    lassign [centre_of $gate] gate_x gate_y
    set farthest 0.0
    set registers 0
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        if {[regexp {^(BUF|CKINV|INV)} [[$sink getMaster] getName]]} { lappend pending [[$sink getFirstOutput] getNet]; continue }
        incr registers
        lassign [centre_of $sink] sink_x sink_y
        set farthest [expr {max($farthest, hypot($sink_x - $gate_x, $sink_y - $gate_y))}]
      }
    }
    puts $report [format "%s\t%s\t%d\t%.1f" $name $slack $registers $farthest]
  }
  close $report
}

# rising arrival of the clock at a pin, in ps, early or late
proc clock_arrival_at {pin {side early} {corner ff}} {
  tee -quiet -variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock_arrival_at: no rising clock arrival at [get_full_name $pin]: $text"
  }
  return [set $side]
}

# hold repair at a margin in ps, with or without the router's own padding of ends that meet it narrowly
# the delay cells are weak, so the nets that they leave over the slew limit are repaired and mended again with buffers alone
proc repair_hold {margin} {
  global hold_cells hold_padding
  set options [list -hold_margin $margin]
  if {!$hold_padding} { lappend options -hold_missed_only }
  unset_dont_use $hold_cells
  repair_timing -hold {*}$options
  set_dont_use $hold_cells
  repair_design
  repair_timing -hold {*}$options
}
