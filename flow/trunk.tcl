# Clock trunk, branches and taps

source flow/settings.tcl
source flow/finish_settings.tcl
set stage_input $placed_input
source flow/open.tcl

set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set south_reserve [expr {int(ceil($south_share * [$die dy] / double($row_height))) * $row_height}]
set margin [expr {round($tree_margin * $dbu)}]
set buffer_master [[ord::get_db] findMaster $tree_buffer]
set trunk_master [[ord::get_db] findMaster $trunk_cell]

# Open the channels: their fences and blockages have served placement, and
# the tree's cells and the repairs' buffers now need room in them too. Left
# in place, they push the trees of the channels' registers round the strip.
set fences [$block getRegions]
foreach region $fences { odb::dbRegion_destroy $region }
set blockages [$block getBlockages]
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
puts "trunk: [llength $fences] channel fences and [llength $blockages] blockages dropped"

# Keep-outs for tree cells: the macros with their halo and a margin
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# Nearest point to x y that is inside the core, above the southern share and
# clear of the macros
proc legal_point {x y} {
  global core die south_reserve margin keepouts
  set low_x [expr {[$core xMin] + $margin}]
  set high_x [expr {[$core xMax] - $margin}]
  set low_y [expr {max([$core yMin], [$die yMin] + $south_reserve) + $margin}]
  set high_y [expr {[$core yMax] - $margin}]
  set x [expr {min(max($x, $low_x), $high_x)}]
  set y [expr {min(max($y, $low_y), $high_y)}]
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set best {}
    foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
      lassign $candidate cx cy
      if {$cx < $low_x || $cx > $high_x || $cy < $low_y || $cy > $high_y} continue
      set clear 1
      foreach other $keepouts {
        lassign $other ox0 oy0 ox1 oy1
        if {$cx > $ox0 && $cx < $ox1 && $cy > $oy0 && $cy < $oy1} { set clear 0 }
      }
      if {!$clear} continue
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cx $cy] }
    }
    if {$best ne ""} { lassign $best - x y }
  }
  list $x $y
}

# Buffer of the tree at a point, driving a new net named after it
proc output_pin {inst} {
  lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0
}
proc tree_buffer {name master x y} {
  set block [ord::get_db_block]
  lassign [legal_point $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [output_pin $inst] connect [odb::dbNet_create $block ${name}_out]
  return $inst
}
proc center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc drive {from to} {
  global tree_span buffer_master
  set net [[output_pin $from] getNet]
  lassign [center [output_pin $from]] x0 y0
  lassign [center [$to findITerm A]] x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) > round($tree_span * 1000)} {
    set repeater [tree_buffer [$to getName]_feed $buffer_master [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    [$repeater findITerm A] connect $net
    [$to findITerm A] connect [[$repeater findITerm X] getNet]
    lappend ::tree_cells $repeater
    return
  }
  [$to findITerm A] connect $net
}

# Groups of sinks no wider than the clone extent: halve each group across
# its wider side at the median until it fits, or until a half would hold
# fewer than the least count
proc sink_groups {iterms} {
  global clone_extent clone_least
  set limit [expr {round($clone_extent * 1000)}]
  set points [lmap iterm $iterms {concat $iterm [center $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $limit || [llength $iterms] < 2 * $clone_least} {
    return [list $iterms]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set middle [expr {[llength $sorted] / 2}]
  concat [sink_groups [lmap point [lrange $sorted 0 $middle-1] {lindex $point 0}]] \
    [sink_groups [lmap point [lrange $sorted $middle end] {lindex $point 0}]]
}

# Clone each clock gate whose registers spread wider than the clone extent,
# one gate for each group of them, and move each gate to the middle of its
# group. The placer leaves some gates across the macro strip from their
# registers, and one gate's registers span 1.4 mm; their trees then need
# up to twelve buffer levels.
set gates {}
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend gates $inst }
}
set clones 0
foreach gate $gates {
  set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  if {![llength $loads]} continue
  set serial 0
  foreach group [sink_groups $loads] {
    incr serial
    if {$serial == 1} {
      set inst $gate
    } else {
      set inst [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_[expr {$serial - 1}]]
      foreach pin {CLK GATE SCE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_clone_[expr {$serial - 1}]]
      [$inst findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    set xs [lsort -integer [lmap iterm $group {lindex [center $iterm] 0}]]
    set ys [lsort -integer [lmap iterm $group {lindex [center $iterm] 1}]]
    set middle [expr {[llength $xs] / 2}]
    lassign [legal_point [lindex $xs $middle] [lindex $ys $middle]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}
puts "trunk: [llength $gates] clock gates moved to their registers, $clones clones added"

# Take the sinks off the clock port's net
set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
foreach iterm $sinks { $iterm disconnect }
puts "trunk: [llength $sinks] sinks on clk"

# Root buffer above the southern share, next to the clock pin
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root [tree_buffer clk_root $trunk_master $pin_x [expr {[$die yMin] + $south_reserve + $row_height}]]
[$root findITerm A] connect $clock_net
set tree_cells [list $root]

# Trunk north from the root and then along the core's middle row to the
# core's centre, with a repeater every trunk step
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
lassign [center [output_pin $root]] x y
set step [expr {round($trunk_step * $dbu)}]
set path [expr {abs($center_y - $y) + abs($center_x - $x)}]
set previous $root
for {set index 1} {$index * $step < $path - $step / 2} {incr index} {
  set along [expr {$index * $step}]
  if {$along <= abs($center_y - $y)} {
    set point [list $x [expr {$y + ($center_y > $y ? $along : -$along)}]]
  } else {
    set rest [expr {$along - abs($center_y - $y)}]
    set point [list [expr {$x + ($center_x > $x ? $rest : -$rest)}] $center_y]
  }
  set repeater [tree_buffer clk_trunk_$index $buffer_master {*}$point]
  drive $previous $repeater
  lappend tree_cells $repeater
  set previous $repeater
}
puts "trunk: [expr {$index - 1}] repeaters over [format %.0f [expr {$path / double($dbu)}]] um"

# Branch points of a balanced tree: each region splits in two across its
# longer side, and each half gets its branch at its own centre, so that the
# two branches of a point have the same length
proc halves {box} {
  lassign $box x0 y0 x1 y1
  if {$x1 - $x0 >= $y1 - $y0} {
    set middle [expr {($x0 + $x1) / 2}]
    list [list $x0 $y0 $middle $y1] [list $middle $y0 $x1 $y1]
  } else {
    set middle [expr {($y0 + $y1) / 2}]
    list [list $x0 $y0 $x1 $middle] [list $x0 $middle $x1 $y1]
  }
}
set regions [dict create {} [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
for {set level 1} {$level <= $tree_levels} {incr level} {
  dict for {path box} $regions {
    if {[string length $path] != $level - 1} continue
    lassign [halves $box] low high
    dict set regions ${path}0 $low
    dict set regions ${path}1 $high
  }
}

# Sort each sink into its region
set members {}
foreach iterm $sinks {
  lassign [center $iterm] x y
  set path ""
  while {[string length $path] < $tree_levels} {
    lassign [halves [dict get $regions $path]] low
    lassign $low x0 y0 x1 y1
    append path [expr {$x < $x1 && $y < $y1 ? 0 : 1}]
  }
  dict lappend members $path $iterm
}

# A tap for each region that holds sinks, at their centre
set taps {}
dict for {path group} $members {
  set sum_x 0
  set sum_y 0
  foreach iterm $group {
    lassign [center $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set tap [tree_buffer clk_tap_$path $buffer_master [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  foreach iterm $group { $iterm connect [[$tap findITerm X] getNet] }
  dict set taps $path $tap
  lappend tree_cells $tap
}
puts "trunk: [dict size $taps] taps for [expr {1 << $tree_levels}] regions"

# Branch buffers from the centre down, for each region with a tap below it
set branches {}
for {set level 0} {$level < $tree_levels} {incr level} {
  dict for {path box} $regions {
    if {[string length $path] != $level} continue
    if {![llength [lsearch -all -glob [dict keys $taps] $path*]]} continue
    lassign $box x0 y0 x1 y1
    set name [expr {$level ? "clk_branch_$path" : "clk_center"}]
    set branch [tree_buffer $name $trunk_master [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    dict set branches $path $branch
    lappend tree_cells $branch
  }
}
drive $previous [dict get $branches {}]
foreach path [concat [dict keys $branches] [dict keys $taps]] {
  if {$path eq ""} continue
  set cell [expr {[dict exists $taps $path] ? [dict get $taps $path] : [dict get $branches $path]}]
  drive [dict get $branches [string range $path 0 end-1]] $cell
}
puts "trunk: [dict size $branches] branch buffers"

# Give each branch buffer of the listed levels a twin beside it for its
# second child, the same at every branch of a level so that the tree stays
# matched
set twins 0
foreach path [dict keys $branches] {
  if {[string length $path] ni $tree_split_levels} continue
  set branch [dict get $branches $path]
  set loads [lmap iterm [[[output_pin $branch] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] < 2} continue
  lassign [center [output_pin $branch]] x y
  set twin [tree_buffer [$branch getName]_twin $trunk_master $x $y]
  [$twin findITerm A] connect [[$branch findITerm A] getNet]
  set moved [lindex $loads 1]
  $moved disconnect
  $moved connect [[output_pin $twin] getNet]
  lappend tree_cells $twin
  incr twins
}
puts "trunk: $twins branch buffers twinned"

# Legalize the new cells where they stand
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
foreach cell $tree_cells { $cell setPlacementStatus FIRM }

# Delay stage ahead of each tap, with the fastest cell until the leaf trees
# show which taps are early
set pads {}
dict for {path tap} $taps {
  set input [$tap findITerm A]
  set feed [$input getNet]
  $input disconnect
  set master [[ord::get_db] findMaster [lindex $pad_cells 0]]
  lassign [$tap getLocation] x y
  set pad [odb::dbInst_create $block $master clk_pad_$path]
  $pad setLocation [expr {$x - [$master getWidth]}] $y
  $pad setPlacementStatus PLACED
  [$pad findITerm A] connect $feed
  [$pad findITerm X] connect [odb::dbNet_create $block clk_pad_${path}_out]
  $input connect [[$pad findITerm X] getNet]
  dict set pads $tap $pad
  lappend tree_cells $pad
}
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
check_placement

# Route the trunk and branches with double width and spacing, and keep their
# cells as they are through repair
create_ndr -name $tree_rule -width "$tree_layers *2" -spacing "$tree_layers *2"
foreach cell $tree_cells {
  $cell setPlacementStatus FIRM
  $cell setDoNotTouch 1
  if {![string match clk_tap_* [$cell getName]]} {
    assign_ndr -ndr $tree_rule -net [[[output_pin $cell] getNet] getName]
    [[output_pin $cell] getNet] setDoNotTouch 1
  }
}

write_db $checkpoint(trunk)
