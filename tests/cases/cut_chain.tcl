# Netlist with one scan chain cut, for the shift simulation
#   tclsh tests/cases/cut_chain.tcl NETLIST CELL_MODELS CUT_NETLIST

source [file join [file dirname [info script]] .. netlist.tcl]

lassign $argv netlist_file models_file target
set chain 7

# Find the middle flip-flop of the chain
set netlist [read_netlist $netlist_file [read_outputs $models_file]]
lassign [trace_chain $netlist [port_tree $netlist scan_en] $chain] outcome members
if {$outcome ne "ok"} { error "chain $chain $outcome in $netlist_file" }
set middle [lindex $members [expr {[llength $members] / 2}]]

# Tie its scan input low
set stream [open $netlist_file]
set text [read $stream]
close $stream
set text [reconnect $text $middle SCD "1'b0"]
set stream [open $target w]
puts -nonewline $stream $text
close $stream
puts "cut chain $chain of [llength $members] flip-flops at $middle in $target"
