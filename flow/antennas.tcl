# Antenna check of the routed layout

source flow/settings.tcl
source flow/finish_settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $run/eco.def

# Check the routed layout again from its DEF, as sign-off reads it, and give
# each gate pin that it names a diode in the finishing stage
check_antennas -report_file $run/eco_antennas_check.rpt
set stream [open $run/eco_antennas_check.rpt]
set pins {}
set net ""
while {[gets $stream line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> net]} continue
  if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} { lappend pins [list $net $pin] }
}
close $stream
set stream [open $run/antenna_pins.txt w]
foreach entry [lsort -unique $pins] { puts $stream $entry }
close $stream
puts "antennas: [llength [lsort -unique $pins]] gate pins on [llength [lsort -unique [lmap entry $pins {lindex $entry 0}]]] nets get a diode"
