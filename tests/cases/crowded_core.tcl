# Final layout with a fifth of its rows taken away, for the utilization check

source flow/settings.tcl
source flow/finish_settings.tcl
set stage_input $checkpoint(final)
source flow/open.tcl

# Lower the core's north edge by a fifth of its height
set core [$block getCoreArea]
set crowded [odb::Rect]
$crowded init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - [$core dy] / 5}]
$block setCoreArea $crowded
puts "crowded core: [ord::dbu_to_microns [$crowded dy]] um high"
write_db $run/crowded_core.odb
