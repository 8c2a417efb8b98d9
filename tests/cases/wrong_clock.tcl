# Netlist with one scan flip-flop on the other chain's clock
#   tclsh tests/cases/wrong_clock.tcl NETLIST CELL_MODELS WRONG_NETLIST [CHAIN] [first|middle|last]

source [file join [file dirname [info script]] .. netlist.tcl]

lassign $argv netlist_file models_file target chain place
if {$chain eq ""} { set chain 15 }
if {$place eq ""} { set place middle }

# Chain 15 is the ring_clk chain, and the others are clk chains
set ring_chain 15
set other_clock [expr {$chain == $ring_chain ? "clk" : "ring_clk"}]

# Find the flip-flop, counting from scan_out back
set netlist [read_netlist $netlist_file [read_outputs $models_file]]
lassign [trace_chain $netlist [port_tree $netlist scan_en] $chain] outcome members
if {$outcome ne "ok"} { error "chain $chain $outcome in $netlist_file" }
switch -- $place {
  first { set index end }
  middle { set index [expr {[llength $members] / 2}] }
  last { set index 0 }
  default { error "place $place is not first, middle or last" }
}
set flop [lindex $members $index]

# Clock it from the other clock's port
set stream [open $netlist_file]
set text [read $stream]
close $stream
set text [reconnect $text $flop CLK $other_clock]
set stream [open $target w]
puts -nonewline $stream $text
close $stream
puts "moved $flop, $place of chain $chain of [llength $members] flip-flops, to $other_clock in $target"
