# Detailed routing

source flow/settings.tcl
source flow/finish_settings.tcl
set stage_input $checkpoint(groute)
source flow/open.tcl
set ::clock_tree_built 1
read_sdc $sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $run/route_drc.rpt -verbose 1

# Repair the antennas that the router left, and those within the margin of
# the rule, which the routed wires come nearer than the global routes
# foretold, and route the repaired nets
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
detailed_route -output_drc $run/route_drc.rpt -verbose 1
for {set round 1} {$round <= 3 && [check_antennas -report_file $run/route_antennas.rpt]} {incr round} {
  repair_antennas $diode_cell -iterations 5 -ratio_margin 30
  detailed_route -output_drc $run/route_drc.rpt -verbose 1
}
if {[check_antennas -report_file $run/route_antennas.rpt]} {
  error "route: antenna violations left, see $run/route_antennas.rpt"
}

# Stop on any marker that routing left
set stream [open $run/route_drc.rpt]
set markers [regexp -all {violation type} [read $stream]]
close $stream
if {$markers} {
  error "route: $markers routing violations left, see $run/route_drc.rpt"
}

write_db $checkpoint(route)
