# Detailed routing

source flow/settings.tcl
source flow/finish_settings.tcl
set stage_input $checkpoint(groute)
source flow/open.tcl
set ::clock_tree_built 1
read_sdc $sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $run/route_drc.rpt -verbose 1

# Repair the antennas that the router left, and route the repaired nets
for {set round 1} {$round <= 3 && [check_antennas -report_file $run/route_antennas.rpt]} {incr round} {
  repair_antennas $diode_cell -iterations 5 -ratio_margin 30
  detailed_route -output_drc $run/route_drc.rpt -verbose 1
}
if {[check_antennas -report_file $run/route_antennas.rpt]} {
  error "route: antenna violations left, see $run/route_antennas.rpt"
}

write_db $checkpoint(route)
