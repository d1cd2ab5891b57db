read_db $::env(NVC_ODB)
set out $::env(NVC_OUT)

write_def $out/nvc.def
write_verilog -remove_cells {TAPCELL*} $out/nvc.v

# the copy for the equivalence check, with the scan outputs taken off
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match {scan_out*} [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog -remove_cells {TAPCELL*} $out/nvc_no_scan_out.v
