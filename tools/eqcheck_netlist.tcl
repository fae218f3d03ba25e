read_db $::env(STAGE_DIR)/placed.odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $::env(EQUIV_NETLIST)
