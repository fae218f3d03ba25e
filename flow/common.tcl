# reads the functional constraints and stops on any object that they name but the design lacks
proc read_constraints {sdc} {
  set ::scan_en_free 1
  tee -quiet -variable ::constraint_messages [list read_sdc $sdc]
  if {[regexp -line {^.*(WARNING|ERROR) (STA|ORD)-[0-9]+.*$} $::constraint_messages line]} {
    error "constraints: $line"
  }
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
