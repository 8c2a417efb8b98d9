# Scan chains

source flow/settings.tcl
set stage_input $checkpoint(taps)
source flow/open.tcl
set core [$block getCoreArea]

# Net of a port, made if the netlist left the port open
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Swap every flip-flop for its scan twin under the same name and region, with
# the scan enable on scan_en and the scan input left for stitching
set scan_enable [port_net scan_en]
set flops {}
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin ne ""} { lappend flops [list $inst $twin] }
}
set registers {}
foreach pair $flops {
  lassign $pair inst twin
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set register [odb::dbInst_create $block $twin $name]
  if {$region ne "NULL"} { $region addInst $register }
  foreach {pin net} $connections {
    [$register findITerm $pin] connect $net
  }
  [$register findITerm SCE] connect $scan_enable
  lappend registers $register
}
puts "scan: [llength $registers] flip-flops swapped for scan flip-flops"

# Fix each capture flip-flop of a macro's read data beside its pin, at the
# first free sites of the pin's row, because the macro's load limit on the
# read data allows only a short wire
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fixed 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $fifo_macro} continue
  set body [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match {dout1*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {![[$flop getMaster] isSequential] || [[$flop getMaster] isBlock]} continue
      set pin [$iterm getBBox]
      set west [expr {[$pin xMin] <= [$body xMin]}]
      set width [[$flop getMaster] getWidth]
      set y [expr {[$body yMin] + (([$pin yMin] - [$body yMin]) / $row_height) * $row_height}]
      set step [expr {$west ? -$site_width : $site_width}]
      set x [expr {$west ? [$body xMin] - round($macro_halo * [$tech getDbUnitsPerMicron]) - $width : [$body xMax] + round($macro_halo * [$tech getDbUnitsPerMicron])}]
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
      for {set tries 0} {$tries < 100} {incr tries; incr x $step} {
        set clear 0
        foreach span [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}] {
          if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} {
            set clear 1
            set orient [lindex $span 2]
          }
        }
        foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
          if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} { set clear 0 }
        }
        if {$clear} break
      }
      if {!$clear} { error "scan: no room beside [$macro getName]/[[$iterm getMTerm] getName]" }
      $flop setOrient $orient
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      dict lappend taken $y [list $x [expr {$x + $width}]]
      incr fixed
    }
  }
}
puts "scan: $fixed capture flip-flops fixed beside the macros' read data pins"

# Place roughly, to order the chains by location
global_placement -density $place_density

# Driver of a net, as {iterm PIN} or {bterm PORT}
proc driver {net} {
  if {$net eq "NULL"} { return {} }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [list iterm $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list bterm $bterm] }
  }
  return {}
}

# Clock port that reaches a clock pin, through buffers and clock gates
proc clock_root {iterm} {
  lassign [driver [$iterm getNet]] kind source
  while {$kind eq "iterm"} {
    set inst [$source getInst]
    set through [$inst findITerm CLK]
    if {$through eq "NULL"} { set through [$inst findITerm A] }
    if {$through eq "NULL"} { return "" }
    lassign [driver [$through getNet]] kind source
  }
  expr {$kind eq "bterm" ? [$source getName] : ""}
}

# Sort the registers by clock
set domain {}
foreach register $registers {
  set clock_pin [$register findITerm CLK]
  if {$clock_pin eq "NULL"} { set clock_pin [$register findITerm CLK_N] }
  dict set domain $register [clock_root $clock_pin]
}
set ring_registers {}
set core_registers {}
foreach register $registers {
  switch [dict get $domain $register] {
    ring_clk { lappend ring_registers $register }
    clk { lappend core_registers $register }
    default { error "scan: no clock port reaches [$register getName]" }
  }
}
puts "scan: [llength $core_registers] registers on clk, [llength $ring_registers] on ring_clk"

# First stage of a synchronizer: its data comes from the other clock, or it
# holds a constant under a reset straight from a port
proc first_stage {register} {
  lassign [driver [[$register findITerm D] getNet]] kind source
  if {$kind ne "iterm"} { return 0 }
  set from [$source getInst]
  if {[dict exists $::domain $from] && [dict get $::domain $from] ne [dict get $::domain $register]} {
    return 1
  }
  if {[[$from getMaster] getName] eq "${::cell_lib}__conb_1"} {
    foreach pin {RESET_B SET_B} {
      set reset [$register findITerm $pin]
      if {$reset ne "NULL" && [lindex [driver [$reset getNet]] 0] eq "bterm"} { return 1 }
    }
  }
  return 0
}

# Order a set of registers as a loop that starts and ends at the west edge:
# east along the lower half of the set, and back west along the upper half
proc loop_order {set} {
  set places [lmap register $set {
    set box [$register getBBox]
    list $register [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]
  set places [lsort -integer -index 2 $places]
  set half [expr {[llength $places] / 2}]
  set outward [lsort -integer -index 1 [lrange $places 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 1 [lrange $places $half end]]
  lmap place [concat $outward $back] {lindex $place 0}
}

# Cut the core registers into bands from south to north, one chain each, and
# give the ring registers a chain of their own
set core_chains [expr {$scan_chains - 1}]
set core_registers [lmap place [lsort -integer -index 1 [lmap register $core_registers {
  list $register [[$register getBBox] yMin]
}]] {lindex $place 0}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain == $ring_chain} {
    set members $ring_registers
  } else {
    set band [expr {$chain < $ring_chain ? $chain : $chain - 1}]
    set first [expr {$band * [llength $core_registers] / $core_chains}]
    set last [expr {($band + 1) * [llength $core_registers] / $core_chains - 1}]
    set members [lrange $core_registers $first $last]
  }
  set order [loop_order $members]

  # End the chain on the last register that is no synchronizer's first stage
  for {set index [expr {[llength $order] - 1}]} {$index >= 0 && [first_stage [lindex $order $index]]} {incr index -1} {}
  if {$index < 0} { error "scan: chain $chain holds only first stages" }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  lappend chains $order
}

# Stitch each chain from scan_in through the registers' outputs, and gate
# its end with scan_en, so that scan_out stays low in functional mode
set gate_master [[ord::get_db] findMaster ${cell_lib}__and2_1]
set index 0
foreach order $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach register $order {
    [$register findITerm SCD] connect $previous
    set output [$register findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$register getName]_scan"]
    }
    set previous [$output getNet]
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable

  # Take the output port off its tie cell
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    lassign [driver $old] kind source
    if {$kind eq "iterm" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set tie [$source getInst]
      odb::dbNet_destroy $old
      if {[llength [lmap iterm [$tie getITerms] {expr {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] ? [continue] : 1}}]] == 0} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set net [odb::dbNet_create $block "scan_out_net_$index"]
  $port connect $net
  [$gate findITerm X] connect $net
  puts "scan: chain $index of [llength $order] registers, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  incr index
}
global_connect

write_db $checkpoint(scan)
