# Pins

source flow/settings.tcl
set stage_input $checkpoint(floorplan)
source flow/open.tcl

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set south_reserve [expr {ceil($south_share * $die_height / $row_height) * $row_height}]

# Track origin and step of a layer across the given axis, in microns
proc track_grid {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
  list [ord::dbu_to_microns $origin] [ord::dbu_to_microns $step]
}

# Ports by pattern, in the order of their names and bits
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

# Place pins one after another along an edge, from a start, a number of
# tracks apart, and return where the next would go.
proc place_row {names edge start tracks} {
  global pin_layer_vertical pin_layer_horizontal die_width die_height
  if {$edge in {north south}} {
    set layer $pin_layer_vertical
    lassign [track_grid $layer x] origin step
  } else {
    set layer $pin_layer_horizontal
    lassign [track_grid $layer y] origin step
  }
  set position [expr {$origin + ceil(($start - $origin) / $step) * $step}]
  foreach name $names {
    switch $edge {
      north { set location [list $position $die_height] }
      south { set location [list $position 0] }
      east  { set location [list $die_width $position] }
      west  { set location [list 0 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $tracks * $step}]
  }
  return $position
}

# North: each lane's word, valid and marks over the write channel of its macro
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $fifo_macro} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lmap pair [lsort -integer -index 0 $macros] {lindex $pair 1}]
set lane_pins {}
for {set lane 0} {$lane < [llength $macros]} {incr lane} {
  set names [list "acq_valid\[$lane\]" "acq_mark\[[expr {2 * $lane}]\]" "acq_mark\[[expr {2 * $lane + 1}]\]"]
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
    lappend names "acq_data\[$bit\]"
  }
  lappend lane_pins $names
}
set north_tracks 4
lassign [track_grid $pin_layer_vertical x] origin step
foreach {even odd} $lane_pins {west east} $macros {
  set center [ord::dbu_to_microns [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]]
  set span [expr {[llength $even] * $north_tracks * $step}]
  place_row [concat $even $odd] north [expr {$center - $span}] $north_tracks
}
puts "pins: north, [llength [concat {*}$lane_pins]] acquisition pins over the write channels"

# South: the AXI4 port about the plan's share of the width, write data to the
# west of read data, with the clock and reset among the address channels
set south_groups [list [ports m_axi_w*] [ports m_axi_aw*] [ports m_axi_b*] {clk rst_n} [ports m_axi_ar*] [ports m_axi_r*]]
set south_tracks 2
set group_gap 8
set count [llength [concat {*}$south_groups]]
set span [expr {($count * $south_tracks + ([llength $south_groups] - 1) * $group_gap) * $step}]
set position [expr {$axi_center_share * $die_width - $span / 2}]
foreach group $south_groups {
  set position [expr {[place_row $group south $position $south_tracks] + $group_gap * $step}]
}
puts "pins: south, $count pins from [format %.1f [expr {$axi_center_share * $die_width - $span / 2}]] um"

# East: the three output streams, above the southern share of the height
proc place_side {groups edge tracks gap} {
  global pin_layer_horizontal die_height south_reserve
  lassign [track_grid $pin_layer_horizontal y] origin step
  set count [llength [concat {*}$groups]]
  set span [expr {($count * $tracks + ([llength $groups] - 1) * $gap) * $step}]
  set position [expr {$south_reserve + ($die_height - $south_reserve - $span) / 2}]
  foreach group $groups {
    set position [expr {[place_row $group $edge $position $tracks] + $gap * $step}]
  }
  puts [format "pins: %s, %d pins from %.1f um up" $edge $count [expr {$south_reserve + ($die_height - $south_reserve - $span) / 2}]]
}
place_side [list [ports disp_t*] [ports host_t*] [ports meas_t*]] east 2 $group_gap

# West: the register ring, its clock and reset, and the test ports
place_side [list [ports ring_*] [concat [ports scan_*] {test_mode}]] west 4 $group_gap

write_db $checkpoint(pins)
