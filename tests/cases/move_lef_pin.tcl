# LEF abstract with one pin moved by a track, for the abstract check
#   tclsh tests/cases/move_lef_pin.tcl ABSTRACT.lef MOVED.lef

lassign $argv source target
set stream [open $source]
set text [read $stream]
close $stream

# Move the first rectangle of m_axi_awvalid 0.46 um east
set pin [string first "PIN m_axi_awvalid\n" $text]
if {$pin < 0} { error "no pin m_axi_awvalid in $source" }
if {![regexp -start $pin -indices {RECT\s+(\S+)\s+\S+\s+(\S+)\s} $text -> left right]} {
  error "no rectangle of m_axi_awvalid in $source"
}
foreach range [list $right $left] {
  lassign $range first last
  set moved [format %.3f [expr {[string range $text $first $last] + 0.46}]]
  set text [string replace $text $first $last $moved]
}

set stream [open $target w]
puts -nonewline $stream $text
close $stream
puts "moved m_axi_awvalid 0.46 um east in $target"
