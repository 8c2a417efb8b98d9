# Layout pictures of one revision

source flow/settings.tcl
set variant $env(VARIANT)
set folder [file normalize $env(PICTURES)]
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $env(PICTURE_DEF)
set block [ord::get_db_block]

# Frame the die about 2,400 pixels wide
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 2400.0}]
proc draw {kind} {
  global area resolution folder variant
  set file $folder/amf-$variant-$kind.png
  save_image -resolution $resolution -area $area $file
  puts "pictures: $variant $kind drawn to $file"
}

# Group the signal pins by edge and interface into runs, split where a gap
# is wider than the gap limit
set gap_limit [expr {100 * [$block getDefUnits]}]
set groups {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
    east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  regexp {^(m_axi|[^_\[]+)} [$bterm getName] -> interface
  dict lappend groups [list $side $interface] [expr {$side in {north south} ? $x : $y}]
}
set runs {}
dict for {group places} $groups {
  set run {}
  foreach place [lsort -integer $places] {
    if {[llength $run] && $place - [lindex $run end] > $gap_limit} {
      lappend runs [list {*}$group $run]
      set run {}
    }
    lappend run $place
  }
  lappend runs [list {*}$group $run]
}

# Label each run of more than a few pins with its interface, just inside its
# edge. Single pins such as clk sit inside a larger run.
set anchors {north "top center" south "bottom center" east "right center" west "left center"}
set inset 12.0
foreach entry $runs {
  lassign $entry side interface run
  if {[llength $run] < 4} continue
  set middle [ord::dbu_to_microns [expr {([lindex $run 0] + [lindex $run end]) / 2}]]
  switch $side {
    north { set point [list $middle [expr {[lindex $area 3] - $inset}]] }
    south { set point [list $middle [expr {[lindex $area 1] + $inset}]] }
    east { set point [list [expr {[lindex $area 2] - $inset}] $middle] }
    west { set point [list [expr {[lindex $area 0] + $inset}] $middle] }
  }
  gui::add_label {*}$point $interface [dict get $anchors $side] white 18
  puts [format "pictures: %s %s, %d pins about %.0f um" $side $interface [llength $run] $middle]
}

# Name each macro by its lane, in place of its full instance name
gui::set_display_controls "Misc/Instances/Names" visible false
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  regexp {^[^.]+} [string map {\\ ""} [$inst getName]] name
  gui::add_label [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $name center white 18
}

# Draw the layout: macros, cells and signal routing, without the supply grid
# and fill
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Layers/li1" visible false
gui::set_display_controls "Layers/met1" visible false
gui::set_display_controls "Layers/met2" color "#40c04030"
gui::set_display_controls "Layers/met3" color "#4080ff30"
gui::set_display_controls "Layers/met4" color "#ff404060"
gui::set_display_controls "Layers/met5" color "#ffc04060"
draw layout
gui::clear_labels

# Draw the placement density heat map over the macro outlines, in bins of
# 20 um. It counts cells, taps and macros, as utilization does, and leaves
# out fill and decap cells.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX 20
gui::set_heatmap Placement GridY 20
gui::set_heatmap Placement Taps 1
gui::set_heatmap Placement Filler 0
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild
draw density
gui::set_display_controls "Heat Maps/Placement Density" visible false

# Walk the clk network from its pin, through the tree's buffers, inverters
# and clock gates, and sort its nets into trunk (up to the taps), taps (the
# taps' outputs) and leaf trees (everything below)
set tree_cell {__(clkbuf|clkinv|buf|inv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|sdlclkp|dlclkp)_}
set nets {trunk {} taps {} leaves {}}
set trunk_cells {}
set tap_cells {}
set queue [list [list [[$block findBTerm clk] getNet] trunk]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net part
  dict lappend nets $part [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp $tree_cell [[$inst getMaster] getName]]} continue
    if {[string match clk_tap_* [$inst getName]]} {
      lappend tap_cells [$inst getName]
      set next taps
    } elseif {$part eq "trunk"} {
      lappend trunk_cells [$inst getName]
      set next trunk
    } else {
      set next leaves
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $next]
      }
    }
  }
}
dict for {part names} $nets {
  puts "pictures: $variant clock $part, [llength $names] nets"
}
puts "pictures: $variant clock trunk, [llength $trunk_cells] cells"
puts "pictures: $variant clock taps, [llength $tap_cells] cells"
if {![llength $tap_cells] || ![llength [dict get $nets leaves]]} {
  error "pictures: no taps or leaf trees found below the clk pin"
}

# Draw the clock tree over the macros and cell outlines: the trunk in red,
# the taps in yellow and the leaf trees in blue, with a key in the
# south-west corner
gui::set_display_controls "Instances/StdCells/*" visible true
foreach name [dict get $nets leaves] { gui::highlight_net $name 7 }
foreach name [dict get $nets taps] { gui::highlight_net $name 1 }
foreach name [dict get $nets trunk] { gui::highlight_net $name 4 }
foreach {names color size} [list $trunk_cells red 9 $tap_cells yellow 14] {
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    gui::add_label [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] "\u25cf" center $color $size
  }
}
set key_x [expr {[lindex $area 0] + 40.0}]
set key_y [expr {[lindex $area 1] + 60.0}]
foreach {text color} {"leaf trees" "#6060ff" "taps" yellow "trunk and branches" red} {
  gui::add_label $key_x $key_y $text "left center" $color 18
  set key_y [expr {$key_y + 50.0}]
}
draw clock
