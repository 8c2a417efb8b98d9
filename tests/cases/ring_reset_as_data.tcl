# Netlist with the ring reset on the commit clock gate's enable
#   tclsh tests/cases/ring_reset_as_data.tcl NETLIST CELL_MODELS DAMAGED_NETLIST

source [file join [file dirname [info script]] .. netlist.tcl]

lassign $argv netlist_file models_file target
set netlist [read_netlist $netlist_file [read_outputs $models_file]]

# Find the commit clock gate of the register block, before any of its clones
set gates {}
dict for {name master} [dict get $netlist cell] {
  if {[string match *u_regs.u_commit_gate* $name] && [string match *__sdlclkp_* $master]} { lappend gates $name }
}
if {![llength $gates]} { error "no commit clock gate in $netlist_file" }
set gate [lindex [lsort $gates] 0]

# Find the ring node's reset behind its buffers: the output of the test mux
# of u_ring_reset
set reset_net ""
dict for {name pins} [dict get $netlist pins] {
  if {![regexp {^\\?u_ring_node\.} $name] || ![dict exists $pins RESET_B]} continue
  lassign [source_of $netlist [dict get $pins RESET_B]] mux output inverted
  if {$mux in {"" port} || $inverted || ![string match *__mux2_* [dict get $netlist cell $mux]]} continue
  foreach input {A0 A1} {
    lassign [source_of $netlist [dict get $netlist pins $mux $input]] stage
    if {[regexp {^\\?u_ring_reset\.stage2} $stage]} { set reset_net [dict get $netlist pins $mux $output] }
  }
  if {$reset_net ne ""} break
}
if {$reset_net eq ""} { error "no ring node reset from the test mux of u_ring_reset in $netlist_file" }

# Put it on the gate's enable
set stream [open $netlist_file]
set text [read $stream]
close $stream
set text [reconnect $text $gate GATE $reset_net]
set stream [open $target w]
puts -nonewline $stream $text
close $stream
puts "connected the enable of $gate to $reset_net, the ring node's reset, in $target"
