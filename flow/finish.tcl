# Filler and the final layout

source flow/settings.tcl
source flow/finish_settings.tcl
set stage_input $checkpoint(eco)
source flow/open.tcl

# Diodes on the gate pins that the antenna check of the routed layout names,
# beside their cells, and routes to them
set stream [open $run/antenna_pins.txt]
set pins [split [string trim [read $stream]] "\n"]
close $stream
if {[llength $pins]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_placement_padding -masters $padded_cells -left 1 -right 1
  global_route -start_incremental
  set diode [[ord::get_db] findMaster $diode_cell]
  set count 0
  foreach entry $pins {
    lassign $entry net_name pin
    set net [$block findNet $net_name]
    set name [file dirname $pin]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL" || $inst eq "NULL"} { error "finish: no net $net_name or cell of $pin" }
    set box [[$inst findITerm [file tail $pin]] getBBox]
    set cell [odb::dbInst_create $block $diode antenna_diode_[incr count]]
    $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $cell setPlacementStatus PLACED
    $net setDoNotTouch 0
    [$cell findITerm DIODE] connect $net
  }
  global_connect
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $run/finish_drc.rpt -verbose 1
  puts "finish: $count antenna diodes"
}

# Flank each padded cell with plain fill where its padding left the site
# free, because a decap's npc layer abutting it breaks npc.2 as well
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set fill [[ord::get_db] findMaster ${cell_lib}__fill_1]
set flanks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $padded_cells} continue
  set box [$inst getBBox]
  foreach x [list [expr {[$box xMin] - [$fill getWidth]}] [$box xMax]] {
    set free 0
    foreach span [dict get $rows [$box yMin]] {
      if {[lindex $span 0] <= $x && $x + [$fill getWidth] <= [lindex $span 1]} { set free 1 }
    }
    foreach span [dict get $occupied [$box yMin]] {
      if {[lindex $span 0] < $x + [$fill getWidth] && [lindex $span 1] > $x} { set free 0; break }
    }
    if {!$free} continue
    set cell [odb::dbInst_create $block $fill FLANK_[incr flanks]]
    $cell setOrient [$inst getOrient]
    $cell setLocation $x [$box yMin]
    $cell setPlacementStatus PLACED
    dict lappend occupied [$box yMin] [list $x [expr {$x + [$fill getWidth]}]]
  }
}
puts "finish: $flanks fill cells beside padded cells"

# Decap where rows have room, plain fill in the gaps that remain
filler_placement -prefix FILLER_ [concat $decap_cells $fill_cells]
global_connect
check_placement

write_db $checkpoint(final)
write_def $run/final.def
write_verilog $run/final.v
