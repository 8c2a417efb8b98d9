# Repair of the routed layout

source flow/settings.tcl
source flow/finish_settings.tcl
set stage_input $checkpoint(route)
source flow/open.tcl
set ::clock_tree_built 1
read_sdc $sdc

# Time the extracted wires
foreach corner $corners {
  read_spef -corner $corner $run/route_$corner.spef
}
proc worst_slack {side} {
  with_output_to_variable text { report_worst_slack -$side -digits 4 }
  if {![regexp {(-?[0-9.]+)\s*$} $text -> slack]} { error "eco: no $side slack in: $text" }
  return $slack
}
set setup [worst_slack max]
set hold [worst_slack min]
puts [format "eco: routed worst setup slack %.3f ns, hold slack %.3f ns" $setup $hold]
report_checks -path_delay min_max -format end -group_path_count 5

# Keep the routed layout where nothing misses
if {$setup >= 0 && $hold >= 0} {
  puts "eco: nothing to repair"
  file copy -force $checkpoint(route) $checkpoint(eco)
  exit
}

# Repair the last misses, and route the nets that changed
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set_placement_padding -masters ${cell_lib}__conb_1 -left 1 -right 1
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0
detailed_placement
check_placement
global_route -end_incremental
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
detailed_route -output_drc $run/eco_drc.rpt -verbose 1
for {set round 1} {$round <= 3 && [check_antennas -report_file $run/eco_antennas.rpt]} {incr round} {
  repair_antennas $diode_cell -iterations 5 -ratio_margin 30
  detailed_route -output_drc $run/eco_drc.rpt -verbose 1
}
if {[check_antennas -report_file $run/eco_antennas.rpt]} {
  error "eco: antenna violations left, see $run/eco_antennas.rpt"
}

write_db $checkpoint(eco)
