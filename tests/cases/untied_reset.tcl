# Netlist with the reset of one control output's flip-flop tied off
#   tclsh tests/cases/untied_reset.tcl NETLIST CELL_MODELS TIED_NETLIST

source [file join [file dirname [info script]] .. netlist.tcl]

lassign $argv netlist_file models_file target
set output m_axi_awvalid

# Find the flip-flop behind the output's buffers
set netlist [read_netlist $netlist_file [read_outputs $models_file]]
lassign [source_of $netlist $output] flop
if {$flop in {"" port} || ![dict exists $netlist pins $flop RESET_B]} {
  error "$output is driven by no flip-flop with a reset in $netlist_file"
}

# Hold its reset inactive
set stream [open $netlist_file]
set text [read $stream]
close $stream
set text [reconnect $text $flop RESET_B "1'b1"]
set stream [open $target w]
puts -nonewline $stream $text
close $stream
puts "tied off the reset of $flop, which drives $output, in $target"
