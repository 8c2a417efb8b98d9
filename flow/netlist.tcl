# Netlist of global placement for the equivalence check

source flow/settings.tcl
read_db $checkpoint(global)
set block [ord::get_db_block]

# Take the scan outputs off, as the reference leaves them out
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [list $tap_master] $build/equivalence/in/netlist.v
