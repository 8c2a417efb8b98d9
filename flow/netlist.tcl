# Netlist for the equivalence check: of global placement, or of the
# checkpoint in CHECKPOINT, written to NETLIST

source flow/settings.tcl
set source_db [expr {[info exists env(CHECKPOINT)] ? $env(CHECKPOINT) : $checkpoint(global)}]
set target [expr {[info exists env(NETLIST)] ? $env(NETLIST) : "$build/equivalence/in/netlist.v"}]
read_db $source_db
set block [ord::get_db_block]

# Take the scan outputs off, as the reference leaves them out
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [list $tap_master] $target
