# Detailed placement and repair

source flow/settings.tcl
set stage_input $checkpoint(global)
source flow/open.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Repair slew, load and fanout, then legalize
repair_design
detailed_placement
estimate_parasitics -placement

# Repair setup
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

# Report
report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded

write_db $checkpoint(placed)
write_def $build/placed.def
