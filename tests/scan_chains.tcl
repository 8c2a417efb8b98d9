# Scan chain lengths
#   tclsh tests/scan_chains.tcl NETLIST CELL_MODELS LENGTHS

source [file join [file dirname [info script]] netlist.tcl]

lassign $argv netlist_file models_file lengths_file
if {$lengths_file eq ""} {
  puts stderr "usage: tclsh tests/scan_chains.tcl NETLIST CELL_MODELS LENGTHS"
  exit 2
}

# Read the netlist
set netlist [read_netlist $netlist_file [read_outputs $models_file]]
set flops [llength [lsearch -all -regexp [dict values [dict get $netlist cell]] {__sdf}]]
puts "scan chains: [dict size [dict get $netlist cell]] cells and $flops scan flip-flops in $netlist_file"

# Trace every chain from scan_out back to scan_in
set enable_tree [port_tree $netlist scan_en]
set chains 0
while {[dict exists $netlist driver "scan_in\[$chains\]"]} { incr chains }
if {$chains == 0} { error "$netlist_file: no scan_in ports" }
set lines {}
set traced 0
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [trace_chain $netlist $enable_tree $chain] outcome members inverted

  # Give a chain that misses its own scan_in the length -1, which the shift
  # simulation fails
  set length [expr {$outcome eq "ok" ? [llength $members] : -1}]
  if {$length > 0} { incr traced $length }
  lappend lines [list $chain $length $inverted]
  puts [format "scan chains: chain %2d  %5d flip-flops  %s" $chain [llength $members] \
    [expr {$outcome eq "ok" ? "from scan_in\[$chain\]" : $outcome}]]
}
puts "scan chains: $traced of $flops scan flip-flops on complete chains"

# Write the lengths for the shift simulation
file mkdir [file dirname $lengths_file]
set stream [open $lengths_file w]
puts $stream [join $lines "\n"]
close $stream
puts "scan chains: $chains chains written to $lengths_file"
