# openroad: the netlist of a database for the scan flush, without the cells
# that have no logic (taps, fill and decaps); the database is not saved
read_db $::env(SCAN_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(SCAN_NETLIST)
