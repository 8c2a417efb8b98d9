# Repair of the routed layout

source flow/settings.tcl
source flow/finish_settings.tcl
set stage_input $checkpoint(route)
source flow/open.tcl
source flow/clock_pads.tcl
source flow/clock_leaves.tcl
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
set_case_analysis 0 [get_ports scan_en]
set setup [worst_slack max]
unset_case_analysis [get_ports scan_en]
set hold [worst_slack min]
puts [format "eco: routed worst setup slack %.3f ns, hold slack %.3f ns" $setup $hold]
report_checks -path_delay min_max -format end -group_path_count 5

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set_placement_padding -masters $padded_cells -left 1 -right 1
global_route -start_incremental

# Room beside each cell in its row segment, on the side to which a wider
# cell grows: the right, or the left for a cell mirrored about its y axis,
# whose right edge stays. A padded cell keeps its site of padding.
set rows {}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set keep [expr {[[$inst getMaster] getName] in $padded_cells ? $site_width : 0}]
  dict lappend rows [$box yMin] [list [expr {[$box xMin] - $keep}] [expr {[$box xMax] + $keep}]]
}
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
}
proc room {inst} {
  set box [$inst getBBox]
  foreach segment [dict get $::segments [$box yMin]] {
    lassign $segment low high
    if {$low <= [$box xMin] && [$box xMax] <= $high} break
  }
  if {[$inst getOrient] in {MY R180}} {
    foreach span [dict get $::rows [$box yMin]] {
      if {[lindex $span 1] <= [$box xMin]} { set low [expr {max($low, [lindex $span 1])}] }
    }
    return [expr {[$box xMax] - $low}]
  }
  foreach span [dict get $::rows [$box yMin]] {
    if {[lindex $span 0] >= [$box xMax]} { set high [expr {min($high, [lindex $span 0])}] }
  }
  expr {$high - [$box xMin]}
}

# Even out the taps on the extracted wires. Each delay stage takes only pad
# cells that fit its place, so that no other cell moves, and the stages whose
# cell changes are routed again.
lassign [tap_entries] plain floor
set entries {}
set before {}
foreach entry $plain {
  lassign $entry tap pad leaf
  set space [room $pad]
  set fitting {}
  foreach name $pad_cells {
    set master [[ord::get_db] findMaster $name]
    if {[$master getWidth] <= $space} { lappend fitting $master }
  }
  lappend entries [list $tap $pad $leaf $fitting]
  dict set before $pad [$pad getMaster]
}
tune_pads $entries X $floor
set changed 0
dict for {pad master} $before {
  if {[$pad getMaster] eq $master} continue
  foreach iterm [list [$pad findITerm A] [$pad findITerm X]] {
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  incr changed
}
puts "eco: $changed delay stages changed"

# Delay the register groups that come early on the extracted wires, and
# legalize the delay cells. The cells of this stage are numbered apart from
# those of the clock tree stage.
set ::pad_serial 100000
even_leaves
detailed_placement
check_placement

# Repair slew and load, which the delay cells and their legalization move,
# and the last timing misses, timed with the clock as now tuned
set_case_analysis 0 [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
set setup [worst_slack max]
unset_case_analysis [get_ports scan_en]
set hold [worst_slack min]
puts [format "eco: tuned worst setup slack %.3f ns, hold slack %.3f ns" $setup $hold]
if {$setup < 0 || $hold < 0} {
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 0
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 0
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
}
detailed_placement
check_placement

# Route what changed
global_route -end_incremental
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
detailed_route -output_drc $run/eco_drc.rpt -verbose 1
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
detailed_route -output_drc $run/eco_drc.rpt -verbose 1
for {set round 1} {$round <= 3 && [check_antennas -report_file $run/eco_antennas.rpt]} {incr round} {
  repair_antennas $diode_cell -iterations 5 -ratio_margin 30
  detailed_route -output_drc $run/eco_drc.rpt -verbose 1
}
if {[check_antennas -report_file $run/eco_antennas.rpt]} {
  error "eco: antenna violations left, see $run/eco_antennas.rpt"
}

# Stop on any marker that routing left
set stream [open $run/eco_drc.rpt]
set markers [regexp -all {violation type} [read $stream]]
close $stream
if {$markers} {
  error "eco: $markers routing violations left, see $run/eco_drc.rpt"
}

write_db $checkpoint(eco)
write_def $run/eco.def
