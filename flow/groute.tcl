# Global routing and antenna repair

source flow/settings.tcl
source flow/finish_settings.tcl
set stage_input $checkpoint(cts)
source flow/open.tcl
source flow/clock_pads.tcl
set ::clock_tree_built 1
read_sdc $sdc

# Capacity held back on the lower layers, which the cells' pins crowd
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set_placement_padding -masters $padded_cells -left 1 -right 1

# Route, and repair timing on the routes' parasitics
global_route -congestion_iterations 100 -congestion_report_file $run/congestion.rpt -verbose
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports

# Even out the taps again on the routes, whose clock wires come out longer
# in the east half than the placement foretold
lassign [tap_entries] entries floor
tune_pads $entries X $floor

# Leave room beside each delay stage, so that the repair of the routed
# layout can give it any delay cell without moving its neighbours
set_placement_padding -instances [lmap entry $entries {[lindex $entry 1] getName}] -right $pad_room
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
check_placement
global_route -congestion_iterations 100 -congestion_report_file $run/congestion.rpt -verbose

# Diodes where a long wire would charge a gate, with a margin below the
# rule, because later repairs reroute some nets again
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
check_placement
check_antennas -report_file $run/groute_antennas.rpt

# Report
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner [list $slow_corner $fast_corner] {
  puts "groute: worst paths at $corner"
  report_checks -path_delay min_max -scene $corner -format end -group_path_count 1
}
report_design_area

write_db $checkpoint(groute)
