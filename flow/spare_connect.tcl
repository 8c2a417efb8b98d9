# Metal-only change through the spare cells

source flow/settings.tcl
source flow/finish_settings.tcl
source flow/spare_settings.tcl
source flow/held_route.tcl
set stage_input $env(START)
source flow/open.tcl

# Find an instance by its name as the database or the netlist writes it
proc find_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "spare connect: no instance $name" }
  return $inst
}

# Make each connection of the list: the pin leaves its net for the named
# one, which is made if it is new
set stream [open $env(CONNECTIONS)]
set lines [split [read $stream] "\n"]
close $stream
set lost {}
set touched {}
set count 0
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line name pin net_name
  set inst [find_instance $name]
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} { error "spare connect: no pin $pin on $name" }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    puts "spare connect: new net $net_name"
  }
  set old [$term getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} continue
    $term disconnect
    dict set lost [$old getName] $old
    dict set touched [$old getName] $old
  }
  $term connect $net
  dict set touched [$net getName] $net
  incr count
}
puts "spare connect: $count pins moved, [dict size $touched] nets touched"

# Route anew the nets that lost a pin, so that no stub of wire is left, and
# add branches to the nets that only gained pins
dict for {name net} $lost {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
route_held [dict values $touched] $spare_change_layers $run

drt::check_drc -output_file $run/spare_connect_drc.rpt
set stream [open $run/spare_connect_drc.rpt]
set violations [regexp -all {violation type} [read $stream]]
close $stream
puts "spare connect: $violations routing violations in the whole layout"
if {$violations} { error "spare connect: routing violations, see $run/spare_connect_drc.rpt" }
if {[check_antennas -report_file $run/spare_connect_antennas.rpt]} {
  error "spare connect: antenna violations, see $run/spare_connect_antennas.rpt"
}

write_db $checkpoint(final)
write_def $run/final.def
write_verilog $run/final.v
