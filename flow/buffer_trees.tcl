# Buffer trees of high-fanout nets

# Sinks below a net through buffers and inverters, each with the number of
# inversions on its way, and the buffers and inverters passed
proc fanout_cone {net} {
  set sinks {}
  set cells {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net parity
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(buf|clkbuf|bufbuf|dlygate\w*|inv|clkinv)_\d+$} $master -> kind]} {
        lappend cells $inst
        set output [lindex [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$kind in {inv clkinv} ? 1 - $parity : $parity}]]
        }
      } else {
        lappend sinks [list $iterm $parity]
      }
    }
  }
  list $sinks $cells
}

# Spread of a set of pins: the half perimeter of their box
proc spread {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Groups of at most a fanout of sinks, none spread wider than the longest
# span, split at the median across the longer side of their spread
proc sink_groups {iterms fanout {span ""}} {
  global fanout_tree_span
  if {$span eq ""} { set span [expr {round($fanout_tree_span * 1000)}] }
  if {[llength $iterms] == 1 || ([llength $iterms] <= $fanout && [spread $iterms] <= $span)} {
    return [list $iterms]
  }
  set places [lmap iterm $iterms {
    set box [$iterm getBBox]
    list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap place [lsort -integer -index $axis $places] {lindex $place 0}]
  set half [expr {[llength $sorted] / 2}]
  concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
    [sink_groups [lrange $sorted $half end] $fanout $span]
}

# Tree of buffers from a net to its sinks, built from the sinks up: local
# groups of sinks first, then few branches a level, until one group is left
# within the longest span of the net's driver, each buffer at the centre of
# what it drives. Repair must leave the tree as it is, because
# paths that no repair can mend run through it and would string it out again.
proc build_tree {net iterms name} {
  global fanout_tree_buffers fanout_tree_limit fanout_tree_branches fanout_tree_span
  set block [ord::get_db_block]
  set level 0
  set fanout $fanout_tree_limit
  while {[llength $iterms] > $fanout || ([llength $iterms] > 1 && [spread $iterms] > round($fanout_tree_span * 1000))} {
    set master [[ord::get_db] findMaster [lindex $fanout_tree_buffers [expr {min($level, 1)}]]]
    set groups [sink_groups $iterms $fanout]

    # Branches too far apart to share a span are grouped by count alone,
    # and their buffers reach them through repeaters
    if {$level && [llength $groups] == [llength $iterms]} {
      set groups [sink_groups $iterms $fanout inf]
    }
    set inputs {}
    set index 0
    foreach group $groups {
      lassign [group_center $group] x y
      set buffer [odb::dbInst_create $block $master ${name}_${level}_$index]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_${level}_${index}_out]
      [$buffer findITerm X] connect $output
      lappend ::tree_objects $buffer $output
      set first [first_hop $group]
      foreach iterm $group { reach $iterm $output $x $y ${name}_${level}_${index} $first }
      lappend inputs [$buffer findITerm A]
      incr index
    }
    set iterms $inputs
    set fanout $fanout_tree_branches
    incr level
  }
  lassign [group_center $iterms] x y
  set first [first_hop $iterms]
  foreach iterm $iterms { reach $iterm $net $x $y ${name}_top $first }
  set ::tree_top [list $x $y]
  return $level
}

# First hop of a group's connections: the whole span for a group within one
# span, else an even share of it for each branch
proc first_hop {iterms} {
  global fanout_tree_span
  set span [expr {round($fanout_tree_span * 1000)}]
  if {[spread $iterms] <= $span} { return $span }
  expr {$span / [llength $iterms]}
}
# Connect a sink to a net driven from x y, through repeaters no further
# apart than the longest span. The first repeater stands within the first
# hop, so that a buffer that reaches several far branches drives no more wire
# than one span in all.
proc reach {iterm net x y name {first ""}} {
  global fanout_tree_span fanout_tree_buffers
  set span [expr {round($fanout_tree_span * 1000)}]
  if {$first eq ""} { set first $span }
  set box [$iterm getBBox]
  set sink_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set sink_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
  if {$distance <= $first} {
    $iterm connect $net
    return
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $fanout_tree_buffers 1]]
  set hops [expr {1 + int(ceil(double($distance - $first) / $span))}]
  set travelled $first
  for {set hop 1} {$hop < $hops} {incr hop} {
    set share [expr {double($travelled) / $distance}]
    set repeater [odb::dbInst_create $block $master ${name}_[incr ::repeater_count]]
    set repeater_x [expr {round($x + ($sink_x - $x) * $share)}]
    set repeater_y [expr {round($y + ($sink_y - $y) * $share)}]
    $repeater setLocation [expr {$repeater_x - [$master getWidth] / 2}] [expr {$repeater_y - [$master getHeight] / 2}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block [$repeater getName]_out]
    [$repeater findITerm X] connect $net
    lappend ::tree_objects $repeater $net
    set travelled [expr {$travelled + ($distance - $first) / double($hops - 1)}]
  }
  $iterm connect $net
}
# Whether a gate's output reaches a port through buffers and inverters alone
proc drives_port {inst} {
  if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"} { return 0 }
  set cells [list $inst]
  while {[llength $cells]} {
    set cells [lassign $cells cell]
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      if {[llength [[$output getNet] getBTerms]]} { return 1 }
      foreach iterm [[$output getNet] getITerms] {
        if {$iterm ne $output && [regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[[$iterm getInst] getMaster] getName]]} {
          lappend cells [$iterm getInst]
        }
      }
    }
  }
  return 0
}
proc group_center {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# Replace the buffering below a net by a tree: one stage at the centre of the
# sinks, then the tree, and an inverter as that stage for the sinks that
# were reached inverted
proc rebuild_fanout {net name} {
  global fanout_tree_root
  set block [ord::get_db_block]
  lassign [fanout_cone $net] sinks cells
  foreach entry $sinks { [lindex $entry 0] disconnect }

  # Gates whose output is a port stay on the net itself, because their path
  # from an input port to an output port has no time for the tree
  set direct {}
  set sinks [lmap entry $sinks {
    if {[lindex $entry 1] == 0 && [drives_port [[lindex $entry 0] getInst]]} {
      lappend direct [lindex $entry 0]
      continue
    }
    set entry
  }]
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      set other [$iterm getNet]
      if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net} { odb::dbNet_destroy $other }
    }
    odb::dbInst_destroy $cell
  }
  set depths {}
  set ::tree_objects {}

  # A port drives one buffer beside its pin, and the rest from there
  if {[llength [$net getBTerms]]} {
    set master [[ord::get_db] findMaster [lindex $fanout_tree_root 0]]
    set pin [lindex [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBoxes] 0]
    set buffer [odb::dbInst_create $block $master ${name}_port]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_port_out]
    [$buffer findITerm X] connect $net
  }

  # Feed the roots from the driver through repeaters
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$driver eq ""} { error "trees: $name has no driver on [$net getName]" }
  set source [group_center [list $driver]]
  foreach parity {0 1} {
    set group [lmap entry $sinks {expr {[lindex $entry 1] == $parity ? [lindex $entry 0] : [continue]}}]
    if {![llength $group]} continue
    set master [[ord::get_db] findMaster [lindex $fanout_tree_root $parity]]
    set root [odb::dbInst_create $block $master ${name}_root_$parity]
    set output [odb::dbNet_create $block ${name}_root_${parity}_out]
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $output }
    }
    lappend depths [expr {[build_tree $output $group ${name}_$parity] + 1}]

    # Place the root where the tree's top branches meet, and feed it
    lassign $::tree_top x y
    $root setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $root setPlacementStatus PLACED
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} { reach $iterm $net {*}$source ${name}_feed_$parity }
    }
    lappend ::tree_objects $root $output
  }
  foreach iterm $direct { $iterm connect $net }
  foreach object $::tree_objects { $object setDoNotTouch 1 }
  puts "trees: $name, [llength $sinks] sinks, [llength $direct] on the net itself, [llength $cells] old buffers replaced, depth [join $depths { and }]"
}
