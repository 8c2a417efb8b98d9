# Evening out of the register groups of clk

# Slowest clock edge at a register that a smaller leaf buffer may leave,
# below sign-off's 150 ps at tt
set leaf_edge_limit 0.130
set leaf_edge_corner tt_025C_1v80

# Mean clock arrival at a list of register clock pins at the slow corner
proc mean_arrival {iterms} {
  global slow_corner
  set times [lmap iterm $iterms {
    clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $slow_corner
  }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Cells of the clock tree of clk, from the root down: each driver with the
# register clock pins that it drives itself, its depth below the clock pin,
# the cells above it, and whether a macro's clock pin lies below it
proc clock_nodes {} {
  set nodes {}
  set nets [list [list [[[ord::get_db_block] findBTerm clk] getNet] 0 {}]]
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net depth above
    set driver ""
    set registers {}
    set below {}
    set macro 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set macro 1
        continue
      }
      if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
        lappend registers $iterm
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend below [$output getNet] }
      }
    }
    set inner $above
    if {$driver ne ""} {
      lappend nodes [list $driver $registers $depth $above $macro]
      set inner [concat $above [expr {[llength $nodes] - 1}]]
    }
    foreach child $below { lappend nets [list $child [expr {$depth + 1}] $inner] }
  }
  return $nodes
}

# Arrival of each group of registers: its driver's output plus the group's
# offset behind it, or nothing for a cell that drives no registers itself
proc group_times {groups} {
  global slow_corner
  lmap group $groups {
    lassign $group driver pin offset
    if {$offset eq ""} { string cat } else { expr {[clock_arrival [get_pins $pin] $slow_corner] + $offset} }
  }
}

# Times of the groups alone
proc known {times} {
  lmap time $times {expr {$time eq "" ? [continue] : $time}}
}

# Put a delay cell ahead of a cell's clock input
proc delay_ahead {driver master} {
  set block [ord::get_db_block]
  set input [expr {[$driver findITerm GCLK] ne "NULL" ? [$driver findITerm CLK] : [$driver findITerm A]}]
  set feed [$input getNet]
  set kept [list [$driver isDoNotTouch] [$feed isDoNotTouch]]
  $driver setDoNotTouch 0
  $feed setDoNotTouch 0
  set cell [odb::dbInst_create $block $master [$driver getName]_delay_[incr ::pad_serial]]
  lassign [$driver getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  $input disconnect
  [$cell findITerm A] connect $feed
  [$cell findITerm X] connect [odb::dbNet_create $block [$cell getName]_out]
  $input connect [[$cell findITerm X] getNet]
  $driver setDoNotTouch [lindex $kept 0]
  $feed setDoNotTouch [lindex $kept 1]
  return $cell
}

# Take a delay cell out from ahead of a cell's clock input
proc take_out {cell driver} {
  set input [expr {[$driver findITerm GCLK] ne "NULL" ? [$driver findITerm CLK] : [$driver findITerm A]}]
  set feed [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  set kept [list [$driver isDoNotTouch] [$feed isDoNotTouch]]
  $driver setDoNotTouch 0
  $feed setDoNotTouch 0
  $input disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  $input connect $feed
  $driver setDoNotTouch [lindex $kept 0]
  $feed setDoNotTouch [lindex $kept 1]
}

# Master whose delay is nearest a wanted delay
proc nearest_master {delays wanted} {
  set best {}
  dict for {master delay} $delays {
    if {$best eq "" || abs($delay - $wanted) < [lindex $best 0]} { set best [list [expr {abs($delay - $wanted)}] $master] }
  }
  lindex $best 1
}

# Delay each group of registers that comes early against the latest group,
# with a delay cell ahead of the highest cell of the tree below which every
# group is early: ahead of a clock gate or a buffer of the tree builder, or
# ahead of the buffer that drives the group. The tree builder balances
# gated trees of different depth only coarsely, and the routed wires move
# the groups by up to 0.15 ns against the placement's estimate. A cell
# delays the groups below it too, so it takes the least that any of them
# misses. Cells with a macro's clock pin below them, and the trunk, the taps
# and their delay stages, get none. Each timing query after an edit times
# the clock network again, so the cells of one depth are chosen together
# from a table of their delays, the depths from the root down, and three
# more passes correct them by their own delay. The delay cells are the clock
# delay buffers and the clock buffers up to clkbuf_4, which take at most a
# quarter of the energy of clkbuf_16 at an edge: a delay cell ahead of each
# early leaf buffer, mostly clkbuf_16, took 5.1 of the 25.3 mW of the clock
# network in the reduced revision.
proc even_leaves {} {
  global slow_corner leaf_tolerance leaf_delay_cells pad_chain_cell leaf_buffers leaf_loads
  global leaf_edge_limit leaf_edge_corner
  set nodes [clock_nodes]
  set groups {}
  set depths {}
  set below {}
  set blocked {}
  set index 0
  foreach node $nodes {
    lassign $node driver registers depth above macro
    set output [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getMTerm] : [continue]}}] 0]
    set pin [$driver getName]/[$output getName]
    if {[llength $registers]} {
      dict lappend below $index $index
      foreach upper $above { dict lappend below $upper $index }
      set offset [expr {[mean_arrival $registers] - [clock_arrival [get_pins $pin] $slow_corner]}]
    } else {
      set offset ""
    }
    if {$macro} {
      foreach upper [concat $above $index] { dict set blocked $upper 1 }
    }
    lappend groups [list $driver $pin $offset]
    incr index
  }
  set index 0
  foreach node $nodes {
    lassign $node driver registers depth
    if {![string match clk_* [$driver getName]] && [dict exists $below $index] && ![dict exists $blocked $index]} {
      dict lappend depths $depth $index
    }
    incr index
  }
  set times [group_times $groups]
  set target [tcl::mathfunc::max {*}[known $times]]
  set first [lsearch -exact [lmap time $times {expr {$time ne "" && $time < $target - $leaf_tolerance}}] 1]
  set count [llength [known $times]]
  if {$first < 0} {
    puts [format "leaves: 0 of %d register groups delayed, all within %.3f ns of %.3f ns" $count $leaf_tolerance $target]
    return 0
  }

  # Delay of each cell, measured ahead of the first early group
  set masters [lmap name $leaf_delay_cells {[ord::get_db] findMaster $name}]
  set probe [delay_ahead [lindex $groups $first 0] [lindex $masters 0]]
  set delays {}
  foreach master $masters {
    $probe swapMaster $master
    dict set delays $master [expr {[clock_arrival [get_pins [$probe getName]/X] $slow_corner] - \
      [clock_arrival [get_pins [$probe getName]/A] $slow_corner]}]
  }
  set chain [[ord::get_db] findMaster $pad_chain_cell]
  set longest [tcl::mathfunc::max {*}[dict values $delays]]
  set shortest [tcl::mathfunc::min {*}[dict values $delays]]
  puts [format "leaves: delay cells from %.3f to %.3f ns at %s" $shortest $longest $slow_corner]

  take_out $probe [lindex $groups $first 0]
  set cells {}

  # Cells of each depth, sized from the table and then corrected; a cell
  # that its groups no longer need is taken out
  foreach pass {0 1 2 3} {
    foreach depth [lsort -integer [dict keys $depths]] {
      set times [group_times $groups]
      foreach index [dict get $depths $depth] {
        set miss [tcl::mathfunc::min {*}[lmap other [dict get $below $index] {expr {$target - [lindex $times $other]}}]]
        if {[dict exists $cells $index]} {
          if {abs($miss) <= $leaf_tolerance / 2} continue
          set cell [dict get $cells $index]
          set delay [expr {[clock_arrival [get_pins [$cell getName]/X] $slow_corner] - \
            [clock_arrival [get_pins [$cell getName]/A] $slow_corner]}]
          if {$delay + $miss < $shortest / 2} {
            take_out $cell [lindex $groups $index 0]
            dict unset cells $index
            continue
          }
          $cell swapMaster [nearest_master $delays [expr {$delay + $miss}]]
          continue
        }
        if {$miss <= max($leaf_tolerance, $shortest / 2)} continue
        set cell [delay_ahead [lindex $groups $index 0] [lindex $masters 0]]
        while {$miss > $longest} {
          lengthen_pad $cell
          set miss [expr {$miss - [dict get $delays $chain]}]
        }
        $cell swapMaster [nearest_master $delays $miss]
        dict set cells $index $cell
      }
    }
  }
  set upper 0
  dict for {index cell} $cells {
    if {[llength [dict get $below $index]] > 1 || [lindex $groups $index 2] eq ""} { incr upper }
  }
  puts [format "leaves: %d delay cells, %d of them ahead of a gate or a buffer above the leaf buffers" [dict size $cells] $upper]

  # Resize the buffer of the tree builder that drives each group still more
  # than the tolerance off, since a delay cell adds no less than its
  # shortest delay:
  # larger where the group is late, smaller where it is early, but never
  # smaller than the tree builder's for more loads than the smaller size
  # may drive: leaf buffers of 24 registers cut to clkbuf_8 gave clock pins
  # edges of 0.26 ns at tt, where sign-off allows 0.15 ns. A
  # group that its delay cell made late may do better without it and with
  # a smaller buffer. The taps stay as they are.
  set times [group_times $groups]
  set sizes [lmap name $leaf_buffers {[ord::get_db] findMaster $name}]
  set resized 0
  set removed 0
  set smaller {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] driver pin offset
    if {$offset eq ""} continue
    set time [lindex $times $index]
    set size [lsearch -exact $sizes [$driver getMaster]]
    if {abs($time - $target) <= $leaf_tolerance || $size < 0 || [$driver isDoNotTouch]} continue
    if {[llength [dict get $below $index]] > 1} continue
    set loads [expr {[llength [[[$driver findITerm X] getNet] getITerms]] - 1}]
    set original [$driver getMaster]
    if {$time > $target && [dict exists $cells $index]} {
      set cell [dict get $cells $index]
      set feed [[$cell findITerm A] getNet]
      set single [expr {[lsearch -glob [lmap iterm [$feed getITerms] {[$iterm getInst] getName}] [$cell getName]_*] < 0}]
      if {$single} {
        set master [$cell getMaster]
        take_out $cell $driver
        set without [expr {[clock_arrival [get_pins $pin] $slow_corner] + $offset}]
        set better 0
        foreach candidate $sizes {
          if {[lsearch -exact $sizes $candidate] < $size && $loads > [lindex $leaf_loads [lsearch -exact $sizes $candidate]]} continue
          $driver swapMaster $candidate
          if {abs([clock_arrival [get_pins $pin] $slow_corner] + $offset - $target) < abs($time - $target)} {
            set better 1
            break
          }
        }
        $driver swapMaster $original
        if {$better || abs($without - $target) < abs($time - $target)} {
          dict unset cells $index
          set time $without
          incr removed
        } else {
          dict set cells $index [delay_ahead $driver $master]
        }
      }
    }
    set best [list [expr {abs($time - $target)}] $original]
    foreach master $sizes {
      if {$master eq $original || [lsearch -exact $sizes $master] < $size && $loads > [lindex $leaf_loads [lsearch -exact $sizes $master]]} continue
      $driver swapMaster $master
      set miss [expr {abs([clock_arrival [get_pins $pin] $slow_corner] + $offset - $target)}]
      if {$miss < [lindex $best 0]} { set best [list $miss $master] }
    }
    if {[lindex $best 1] ne $original} { incr resized }
    $driver swapMaster [lindex $best 1]
    if {[lsearch -exact $sizes [lindex $best 1]] < $size} { dict set smaller $driver $original }
  }

  # Give back its size to each smaller buffer whose registers' clock edges
  # now come out slower than the limit at tt, which the load count alone
  # missed where the wires are long
  set_max_transition $leaf_edge_limit -clock_path [all_clocks]
  with_output_to_variable text { report_check_types -max_slew -violators -scene $leaf_edge_corner }
  set_max_transition 0.5 -clock_path [all_clocks]
  set restored 0
  foreach {-> name} [regexp -all -inline -line {^(\S+)/CLK\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $text] {
    set register [[ord::get_db_block] findInst [string map {\\ {}} $name]]
    if {$register eq "NULL"} { set register [[ord::get_db_block] findInst $name] }
    if {$register eq "NULL"} continue
    foreach iterm [[[$register findITerm CLK] getNet] getITerms] {
      if {![$iterm isOutputSignal] || ![dict exists $smaller [$iterm getInst]]} continue
      [$iterm getInst] swapMaster [dict get $smaller [$iterm getInst]]
      dict unset smaller [$iterm getInst]
      incr restored
    }
  }
  set times [group_times $groups]
  set delayed {}
  dict for {index cell} $cells {
    foreach group [dict get $below $index] { dict set delayed $group 1 }
  }
  puts [format "leaves: %d delay cells taken out again, %d buffers resized, %d of them given back their size" \
    $removed $resized $restored]
  puts [format "leaves: %d of %d register groups delayed to %.3f ns, all groups from %.3f to %.3f ns" \
    [dict size $delayed] $count $target \
    [tcl::mathfunc::min {*}[known $times]] [tcl::mathfunc::max {*}[known $times]]]
  return [dict size $cells]
}
