# The kit ships its models under RVT names only, and its sequential file
# defines each UDP twice, so UDPs are written once and every cell once a flavour.
lassign $argv out_file

set model_dir $env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set sources [lsort [glob $model_dir/asap7sc7p5t_*_RVT_TT_*.v]]
lappend sources $model_dir/empty.v

set primitives [dict create]
set modules {}
foreach path $sources {
  set file [open $path]
  set text [read $file]
  close $file
  set start 0
  while {[regexp -indices -start $start {(?n)^\s*(module|primitive)\s+(\w+)} $text whole kind name]} {
    set kind [string range $text {*}$kind]
    set name [string range $text {*}$name]
    if {![regexp -indices -start [lindex $whole 1] "(?n)^\\s*end$kind\\M" $text end]} {
      error "$path: $kind $name has no end$kind"
    }
    set body [string range $text [lindex $whole 0] [lindex $end 1]]
    if {$kind eq "primitive"} {
      if {![dict exists $primitives $name]} { dict set primitives $name $body }
    } else {
      lappend modules $name $body
    }
    set start [expr {[lindex $end 1] + 1}]
  }
}

if {[llength $modules] < 200} {
  error "only [expr {[llength $modules] / 2}] cell models found under $model_dir"
}

set out [open $out_file w]
dict for {name body} $primitives { puts $out "$body\n" }
foreach {name body} $modules {
  if {![string match *_ASAP7_75t_R $name]} { error "$name is not an RVT cell name" }
  foreach flavor {R L SL} {
    puts $out "[regsub -all {_ASAP7_75t_R\M} $body _ASAP7_75t_$flavor]\n"
  }
}
close $out
puts "[dict size $primitives] primitives, [expr {[llength $modules] / 2}] cells in three flavours"
