# Detailed placement and repair

source flow/settings.tcl
set stage_input $checkpoint(global)
source flow/open.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Let the cells that repair puts inside a channel fence join it, so that
# legalization does not push the buffers of the macro pins out of reach
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $region addInst $inst
          incr joined
        }
      }
    }
  }
  puts "placed: $joined repair cells joined the channel fences"
}

# Repair slew, load and fanout, then legalize
set_placement_padding -masters $padded_cells -left 1 -right 1
repair_design
join_fences
detailed_placement
estimate_parasitics -placement

# Repair setup, then the limits again
repair_timing -setup
repair_design
join_fences
detailed_placement
check_placement
estimate_parasitics -placement

# Report
report_design_area
report_wns
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

write_db $checkpoint(placed)
write_def $build/placed.def
