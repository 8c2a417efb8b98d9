# Spare cells on a released layout

source flow/settings.tcl
source flow/finish_settings.tcl
source flow/spare_settings.tcl
source flow/held_route.tcl
set stage_input $env(START)
source flow/open.tcl
set db [ord::get_db]

# Index the rows and their cells: fill and decap cells of the finishing
# stage may give way, nothing else
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [[$block getCoreArea] yMin]
set occupants {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMax] - [$box yMin] != $row_height} continue
  set movable [expr {[string match FILLER_* [$inst getName]]}]
  dict lappend occupants [$box yMin] [list [$box xMin] [$box xMax] $movable $inst]
}

# Find where released wires run on li1 and met1 inside a row, clear of its
# rails. A spare under such a wire could not be reached without moving it.
set covered {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set inset 340
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni {li1 met1 mcon}} continue
    set first [expr {([$shape yMin] - $row_origin) / $row_height}]
    set last [expr {([$shape yMax] - $row_origin) / $row_height}]
    for {set row $first} {$row <= $last} {incr row} {
      set y [expr {$row_origin + $row * $row_height}]
      if {[$shape yMax] <= $y + $inset || [$shape yMin] >= $y + $row_height - $inset} continue
      dict lappend covered $y [list [$shape xMin] [$shape xMax]]
    }
  }
}

# Runs of fill and decap cells in a row, between fixed cells and clear of
# the wires found above
proc row_runs {y} {
  set runs {}
  set run {}
  set wires [expr {[dict exists $::covered $y] ? [lsort -integer -index 0 [dict get $::covered $y]] : {}}]
  set next 0
  foreach entry [lsort -integer -index 0 [dict get $::occupants $y]] {
    lassign $entry x0 x1 movable inst
    while {$next < [llength $wires] && [lindex $wires $next 1] <= $x0} { incr next }
    for {set index $next} {$index < [llength $wires] && [lindex $wires $index 0] < $x1} {incr index} {
      if {[lindex $wires $index 1] > $x0} { set movable 0; break }
    }
    if {$movable && [llength $run] && [lindex $run 1] == $x0} {
      lset run 1 $x1
      lset run 2 [concat [lindex $run 2] [list $inst]]
    } elseif {$movable} {
      if {[llength $run]} { lappend runs $run }
      set run [list $x0 $x1 [list $inst]]
    } else {
      if {[llength $run]} { lappend runs $run }
      set run {}
    }
  }
  if {[llength $run]} { lappend runs $run }
  return $runs
}
set runs {}
dict for {y entries} $occupants {
  if {[dict exists $rows $y]} { dict set runs $y [row_runs $y] }
}

# Read the cluster sites
set stream [open $run/spare_sites.txt]
set sites {}
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(\d+) (\S+) (\S+)$} $line -> number x y]} {
    lappend sites [list $number [expr {round($x * 1000)}] [expr {round($y * 1000)}]]
  }
}
close $stream
puts "spares: [llength $sites] cluster sites from $run/spare_sites.txt"

# Lay one cluster into the nearest runs: units of one or more cells, each
# unit whole within one run
set removed 0
set added {}
set spares_list [open $run/spares.csv w]
puts $spares_list "name,cell,cluster,x_um,y_um"
foreach site $sites {
  lassign $site number site_x site_y
  set reach [expr {round($spare_search * 1000)}]
  set choices {}
  dict for {y row_list} $runs {
    set center [expr {$y + $row_height / 2}]
    if {abs($center - $site_y) > $reach} continue
    set index 0
    foreach candidate $row_list {
      lassign $candidate x0 x1
      set dx [expr {$site_x < $x0 ? $x0 - $site_x : ($site_x > $x1 ? $site_x - $x1 : 0)}]
      lappend choices [list [expr {hypot($dx, $center - $site_y)}] $y $index]
      incr index
    }
  }
  set units {}
  set counts {}
  foreach unit $spare_cells {
    set names {}
    foreach cell $unit {
      set master [$db findMaster ${cell_lib}__$cell]
      if {$cell eq "fill_1"} {
        lappend names [list $master spare_fill_${number}_tie_[llength $names]]
      } elseif {$cell eq "conb_1"} {
        lappend names [list $master spare_${number}_tie]
      } else {
        set kind [lindex [split $cell _] 0]
        set serial [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        dict set counts $kind [expr {$serial + 1}]
        lappend names [list $master spare_${number}_${kind}_$serial]
      }
    }
    lappend units $names
  }
  foreach choice [lsort -real -index 0 $choices] {
    if {![llength $units]} break
    lassign $choice distance y index
    lassign [lindex [dict get $runs $y] $index] x0 x1 fillers
    if {$x1 <= $x0} continue
    lassign [dict get $rows $y] row_x0 row_x1 orient site_width

    # Take the units that fit, and centre them on the site within the run
    set width 0
    set taken 0
    foreach unit $units {
      set unit_width 0
      foreach cell $unit { incr unit_width [[lindex $cell 0] getWidth] }
      if {$width + $unit_width > $x1 - $x0} break
      incr width $unit_width
      incr taken
    }
    if {!$taken} continue
    set start [expr {$site_x - $width / 2}]
    set start [expr {$row_x0 + (($start - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
    set start [expr {max($x0, min($start, $x1 - $width))}]

    # Clear the fill and decap cells under them
    foreach filler $fillers {
      set box [$filler getBBox]
      if {[$box xMax] > $start && [$box xMin] < $start + $width} {
        odb::dbInst_destroy $filler
        incr removed
      }
    }
    dict set runs $y [lreplace [dict get $runs $y] $index $index {0 0 {}}]

    # Place the cells
    set x $start
    foreach unit [lrange $units 0 [expr {$taken - 1}]] {
      foreach cell $unit {
        lassign $cell master name
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {![string match spare_fill_* $name]} {
          lappend added $inst $number
          puts $spares_list [format "%s,%s,%s,%.3f,%.3f" $name [$master getName] $number \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        }
        incr x [$master getWidth]
      }
    }
    set units [lrange $units $taken end]
  }
  if {[llength $units]} { error "spares: no room for cluster $number within $spare_search um of its site" }
}
close $spares_list
puts "spares: [expr {[llength $added] / 2}] cells placed, $removed fill and decap cells removed"

# Tie each input of a cluster, alternately to the low and the high output of
# its tie cell
set ties {}
foreach {inst number} $added {
  if {[string match *_tie [$inst getName]]} { dict set ties $number $inst }
}
set pins {}
foreach {inst number} $added {
  if {[string match *_tie [$inst getName]]} continue
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    dict lappend pins $number $term
  }
}
dict for {number terms} $pins {
  set tie [dict get $ties $number]
  set low [odb::dbNet_create $block spare_${number}_low]
  set high [odb::dbNet_create $block spare_${number}_high]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  set side 0
  foreach term [lsort -command {apply {{a b} {
    string compare [[$a getInst] getName]/[[$a getMTerm] getName] [[$b getInst] getName]/[[$b getMTerm] getName]
  }}} $terms] {
    $term connect [expr {$side ? $high : $low}]
    set side [expr {!$side}]
  }
}
puts "spares: [expr {[dict size $pins] * 2}] tie nets"

# Fill the sites that the clusters left free
filler_placement -prefix spare_fill_ [concat $decap_cells $fill_cells]
global_connect
check_placement

# Route the tie nets with every released wire held
set tie_nets {}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { lappend tie_nets $net }
}
route_held $tie_nets $spare_layers $run
drt::check_drc -output_file $run/spares_drc.rpt
set stream [open $run/spares_drc.rpt]
set violations [regexp -all {violation type} [read $stream]]
close $stream
puts "spares: $violations routing violations in the whole layout"
if {$violations} { error "spares: routing violations, see $run/spares_drc.rpt" }
if {[check_antennas -report_file $run/spares_antennas.rpt]} {
  error "spares: antenna violations, see $run/spares_antennas.rpt"
}

write_db $checkpoint(final)
write_def $run/final.def
write_verilog $run/final.v
