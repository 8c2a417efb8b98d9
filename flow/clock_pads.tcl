# Delay stages ahead of the clock taps

# Arrival of clk at a pin, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Put one more delay cell at the head of a tap's delay stage
proc lengthen_pad {pad} {
  global pad_chain_cell
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $pad_chain_cell]
  set input [$pad findITerm A]
  set feed [$input getNet]
  set kept [$feed isDoNotTouch]
  $feed setDoNotTouch 0
  set name [$pad getName]_[incr ::pad_serial]
  set cell [odb::dbInst_create $block $master $name]
  lassign [$pad getLocation] x y
  $cell setLocation [expr {$x - [$master getWidth]}] $y
  $cell setPlacementStatus PLACED
  $pad setPlacementStatus PLACED
  $input disconnect
  [$cell findITerm A] connect $feed
  [$cell findITerm X] connect [odb::dbNet_create $block ${name}_out]
  $input connect [[$cell findITerm X] getNet]
  foreach object [list $cell [[$cell findITerm X] getNet]] { $object setDoNotTouch 1 }
  $feed setDoNotTouch $kept
  if {[$feed getNonDefaultRule] ne "NULL"} { [[$cell findITerm X] getNet] setNonDefaultRule [$feed getNonDefaultRule] }
  return $cell
}

# Size the delay stage ahead of every tap so that each tap's pin (its input
# before the leaf trees, its output after), plus the tap's own offset (the
# latency of its leaf tree, once built), arrives with the latest one at the
# slow corner. Each entry of the list is a tap, its delay stage, its offset
# and, on a routed layout, the pad cells that fit the stage's place. Without
# such a list every pad cell may serve, a stage that falls short even with a
# slow cell is lengthened first, and the latest tap is the one that is
# latest with its fastest cell, or the floor, the latest arrival of the taps
# that have no delay stage. Every stage keeps the cell nearest the target,
# chosen twice, because a stage loads its neighbours.
proc tune_pads {entries pin {floor 0.0}} {
  global pad_cells pad_reach_cell slow_corner pad_tolerance
  set all [lmap name $pad_cells {[ord::get_db] findMaster $name}]
  set ::pad_pin $pin
  proc time_at {tap offset} {
    expr {[clock_arrival [get_pins [$tap getName]/$::pad_pin] $::slow_corner] + $offset}
  }
  proc candidates {entry} {
    lassign $entry tap pad offset fitting
    set times {}
    set chosen [$pad getMaster]
    foreach master $fitting {
      $pad swapMaster $master
      dict set times [$master getName] [time_at $tap $offset]
    }
    $pad swapMaster $chosen
    return $times
  }
  set routed [expr {[llength [lindex $entries 0]] > 3}]
  set entries [lmap entry $entries {
    lassign $entry tap pad offset fitting
    $pad setDoNotTouch 0
    list $tap $pad $offset [expr {$routed ? $fitting : $all}]
  }]
  if {![info exists ::pad_serial]} {
    set ::pad_serial 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^clk_pad_\d+_(\d+)$} [$inst getName] -> serial]} { set ::pad_serial [expr {max($::pad_serial, $serial)}] }
    }
  }

  # Target
  set earliest {}
  foreach entry $entries {
    lassign $entry tap pad offset
    if {$routed} {
      lappend earliest [tcl::mathfunc::min {*}[dict values [candidates $entry]]]
    } else {
      $pad swapMaster [lindex $all 0]
      lappend earliest [time_at $tap $offset]
    }
  }
  set target [tcl::mathfunc::max $floor {*}$earliest]

  # Stages that fall short, so that the cell of each stage need not be a
  # slow one, whose steps are coarse
  set added 0
  if {!$routed} {
    set reach [[ord::get_db] findMaster $pad_reach_cell]
    foreach entry $entries {
      lassign $entry tap pad offset
      $pad swapMaster $reach
      while {[time_at $tap $offset] < $target - $pad_tolerance} {
        lengthen_pad $pad
        incr added
      }
    }
  }

  # Cell of each stage
  foreach pass {1 2} {
    set times {}
    foreach entry $entries {
      dict set times [[lindex $entry 0] getName] [candidates $entry]
    }
    foreach entry $entries {
      lassign $entry tap pad offset
      set tries [dict get $times [$tap getName]]
      set best [lindex [lsort -real -index 1 [lmap {name time} $tries {list $name [expr {abs($time - $target)}]}]] 0 0]
      $pad swapMaster [[ord::get_db] findMaster $best]
    }
  }
  foreach entry $entries {
    lassign $entry tap pad offset
    $pad setDoNotTouch 1
    if {!$routed} { $pad setPlacementStatus PLACED }
  }
  if {![llength $entries]} return
  set misses [lmap entry $entries {
    lassign $entry tap pad offset
    set miss [expr {[time_at $tap $offset] - $target}]
    puts [format "pads: %s %s %+.3f ns" [$tap getName] [[$pad getMaster] getName] $miss]
    set miss
  }]
  puts [format "pads: target %.3f ns at %s, %d cells added, taps from %+.3f to %+.3f ns of it" \
    $target $slow_corner $added [tcl::mathfunc::min {*}$misses] [tcl::mathfunc::max {*}$misses]]
}

# Clock pins of the registers below a net, through buffers, inverters and
# clock gates; macros and the gates themselves are left out
proc registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set gate [$inst findITerm GCLK]
      if {$gate ne "NULL"} {
        lappend nets [$gate getNet]
      } elseif {[$inst findITerm CLK] ne "NULL"} {
        lappend found $iterm
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}

# Mean arrival of a tap's registers behind the tap's output at the slow
# corner, or nothing for a tap without registers
proc leaf_latency {tap} {
  global slow_corner
  set pins [registers_below [[$tap findITerm X] getNet]]
  if {![llength $pins]} { return "" }
  set times [lmap iterm $pins {
    clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $slow_corner
  }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times] - [clock_arrival [get_pins [$tap getName]/X] $slow_corner]}
}
proc tap_pad {tap} {
  [ord::get_db_block] findInst [string map {clk_tap_ clk_pad_} [$tap getName]]
}

# Taps with a delay stage, each with its stage and leaf latency, and the
# latest arrival of the taps fed without one
proc tap_entries {} {
  global slow_corner
  set entries {}
  set floor 0.0
  foreach tap [[ord::get_db_block] getInsts] {
    if {![string match clk_tap_* [$tap getName]]} continue
    set leaf [leaf_latency $tap]
    if {$leaf eq ""} continue
    set pad [tap_pad $tap]
    set output [clock_arrival [get_pins [$tap getName]/X] $slow_corner]
    puts [format "taps: %s %s, output %.3f ns, leaf latency %.3f ns" [$tap getName] \
      [expr {$pad eq "NULL" ? "fed from its branch" : [[$pad getMaster] getName]}] $output $leaf]
    if {$pad eq "NULL"} {
      set floor [expr {max($floor, $output + $leaf)}]
    } else {
      lappend entries [list $tap $pad $leaf]
    }
  }
  list $entries $floor
}

# Feed a tap straight from its branch: remove its delay stage
proc bypass_pad {tap} {
  set pad [tap_pad $tap]
  set cells {}
  set cell $pad
  while 1 {
    lappend cells $cell
    set feed [[$cell findITerm A] getNet]
    set driver [lindex [lmap iterm [$feed getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {$driver eq "" || ![string match [$pad getName]_* [$driver getName]]} break
    set cell $driver
  }
  set input [$tap findITerm A]
  set kept [list [$tap isDoNotTouch] [$feed isDoNotTouch]]
  foreach object [concat $tap $feed $cells [lmap cell $cells {[$cell findITerm X] getNet}]] {
    $object setDoNotTouch 0
  }
  $input disconnect
  foreach cell $cells {
    set output [[$cell findITerm X] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
  $input connect $feed
  $tap setDoNotTouch [lindex $kept 0]
  $feed setDoNotTouch [lindex $kept 1]
}

# Feed the latest tap from its branch, until the latest tap, counted with
# the fastest cell in each delay stage, is one without a stage
proc bypass_latest {} {
  global pad_cells slow_corner
  set fastest [[ord::get_db] findMaster [lindex $pad_cells 0]]
  while 1 {
    estimate_parasitics -placement
    lassign [tap_entries] entries floor
    set latest ""
    set worst $floor
    foreach entry $entries {
      lassign $entry tap pad leaf
      set master [$pad getMaster]
      set kept [$pad isDoNotTouch]
      $pad setDoNotTouch 0
      $pad swapMaster $fastest
      set time [expr {[clock_arrival [get_pins [$tap getName]/X] $slow_corner] + $leaf}]
      $pad swapMaster $master
      $pad setDoNotTouch $kept
      if {$time > $worst} {
        set worst $time
        set latest $tap
      }
    }
    if {$latest eq ""} return
    puts [format "pads: %s fed from its branch, %.3f ns with its fastest stage" [$latest getName] $worst]
    bypass_pad $latest
  }
}
