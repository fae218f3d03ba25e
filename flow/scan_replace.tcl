source flow/settings.tcl
set out_dir $::env(STAGE_DIR)

foreach lib $lib_files { read_liberty $lib }
read_db $out_dir/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan_replace: no scan_en net" }

# replace every flop by its scan twin under the same name, and hang its SE on scan_en
# swapMaster refuses a master with more pins, so the twin is a new instance that takes over the nets
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_(ASAP7_75t_[A-Z]+)$} $name -> plain flavor]} continue
  if {![dict exists $scan_twins $plain]} { error "scan_replace: no scan twin for $name" }
  set twin [$db findMaster [dict get $scan_twins $plain]_$flavor]
  set inst_name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin "${inst_name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $inst_name
  incr swapped
}

# any flop left is one that the chains cannot reach
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [regexp {^(DFF|DHL|DLL)} [$master getName]]} {
    error "scan_replace: [$inst getName] is a [$master getName] without a scan twin"
  }
}
global_connect
puts "scan_replace: $swapped flops swapped to their scan twins"

write_db $out_dir/scan.odb
write_def $out_dir/scan.def
