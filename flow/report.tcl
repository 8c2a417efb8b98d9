# Timing and congestion of the placed design

source flow/settings.tcl
set stage_input $checkpoint(placed)
source flow/open.tcl
file mkdir $build/reports

# Timing at each corner
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_wns
report_tns
foreach corner $corners {
  puts "report: worst path of each group at $corner"
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
}
report_checks -path_delay max -corner $slow_corner -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock_expanded > $build/reports/placed_paths.txt
report_design_area

# Congestion by global routing
global_route -allow_congestion -verbose -congestion_report_file $build/reports/congestion.rpt
