# Floorplan and scan check

source flow/settings.tcl
set stage_input [expr {[info exists env(CHECKPOINT)] ? $env(CHECKPOINT) : $checkpoint(placed)}]
source flow/open.tcl
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "  FAIL $message"
}
proc um {value} { ord::dbu_to_microns $value }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set south_reserve [expr {ceil($south_share * $die_height / $row_height) * $row_height}]

# Outline
puts "check: outline [format %.1f $die_width] x [format %.1f $die_height] um"
if {abs($die_width / $die_height - $aspect) > 0.01 * $aspect} {
  fail "die aspect [format %.3f [expr {$die_width / $die_height}]] is not $aspect"
}

# Utilization: cells, taps and macros over the core, from the starting 40%
# up to the reduced revision's 48%
set area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
set used [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
puts "check: utilization [format %.1f [expr {100 * $used}]]%"
if {$used < $utilization - 0.005 || $used > $utilization_ceiling} {
  fail "utilization [format %.3f $used] outside $utilization to $utilization_ceiling"
}

# Macro strip: one row under the north band, write ports facing each other
# across the write channels, read ports across the read channels and at the ends
set macros [lmap pair [lsort -integer -index 0 [lmap macro $macros {list [[$macro getBBox] xMin] $macro}]] {lindex $pair 1}]
puts "check: [llength $macros] macros"
if {[llength $macros] != 8} { fail "[llength $macros] macros, not 8" }
set strip [[lindex $macros 0] getBBox]
set band [um [expr {[$core yMax] - [$strip yMax]}]]
if {abs($band - $north_band) > $row_height} { fail "north band of [format %.1f $band] um" }
proc side {macro pin} {
  set box [[$macro findITerm $pin] getBBox]
  set body [$macro getBBox]
  expr {([$box xMin] + [$box xMax]) / 2 > ([$body xMin] + [$body xMax]) / 2 ? "east" : "west"}
}
set index 0
foreach macro $macros {
  set write [expr {$index % 2 ? "west" : "east"}]
  set read [expr {$index % 2 ? "east" : "west"}]
  if {[side $macro {din0[0]}] ne $write || [side $macro {dout1[0]}] ne $read} {
    fail "[$macro getName] writes [side $macro {din0[0]}] and reads [side $macro {dout1[0]}]"
  }
  if {[[$macro getBBox] yMin] != [$strip yMin]} { fail "[$macro getName] leaves the row" }
  incr index
}

# Keep-outs: a fence or a soft blockage over every channel, each about a
# channel wide, and every fenced register facing a macro
set edges [list [$core xMin]]
foreach macro $macros {
  lappend edges [[$macro getBBox] xMin] [[$macro getBBox] xMax]
}
lappend edges [expr {[lindex $edges end] + round($channel * [$tech getDbUnitsPerMicron])}]
set keep_outs {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend keep_outs [$blockage getBBox] }
}
foreach region [$block getRegions] {
  if {[$region getRegionType] eq "EXCLUSIVE"} {
    lappend keep_outs {*}[$region getBoundaries]
    foreach member [$region getRegionInsts] {
      set facing 0
      foreach iterm [$member getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
          if {[[[$other getInst] getMaster] isBlock]} { set facing 1 }
        }
      }
      if {!$facing} { fail "[$member getName] is fenced in a channel but faces no macro" }
    }
  }
}
set channels 0
foreach {west east} $edges {
  set covered 0
  foreach box $keep_outs {
    if {[$box xMin] <= $west + 1 && [$box xMax] >= $east - 1 && [$box yMin] <= [$strip yMin] && [$box yMax] >= [$strip yMax]} {
      set covered 1
    }
  }
  if {!$covered} { fail "channel from [format %.1f [um $west]] um has no keep-out" }
  if {abs([um [expr {$east - $west}]] - $channel) > 0.1 * $channel} {
    fail "channel from [format %.1f [um $west]] um is [format %.1f [um [expr {$east - $west}]]] um wide"
  }
  incr channels
}
puts "check: $channels channels"

# Pin sides: acquisition north, AXI with clock and reset south, streams east,
# ring and test west, east and west pins above the southern share
proc edge_of {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box xMin] == [$die xMin]} { return west }
  return inside
}
set sides {
  north {acq_*}
  south {m_axi_* clk rst_n}
  east {meas_* host_* disp_*}
  west {ring_* scan_* test_mode}
}
set counts {}
set axi_write {}
set axi_read {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set edge [edge_of $bterm]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
      set pin_edge [expr {[$box yMax] == [$die yMax] ? "north" : [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "other"}]
      if {!($pin_edge eq "north" && [$layer getName] eq "met4") && !($pin_edge in {east west} && [$layer getName] eq "met5")} {
        fail "$name pin on [$layer getName] at the $pin_edge edge"
      }
      if {$pin_edge in {east west} && [um [$box yMin]] < $south_reserve} { fail "$name pin in the southern share" }
    }
    continue
  }
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted $side }
    }
  }
  if {$edge ne $wanted} { fail "$name on the $edge edge, not $wanted" }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {$edge in {east west} && [um [$box yMin]] < $south_reserve} {
    fail "$name in the southern share"
  }
  dict incr counts $edge
  set x [um [$box xMin]]
  if {[string match {m_axi_w*} $name]} { lappend axi_write $x }
  if {[string match {m_axi_r*} $name]} { lappend axi_read $x }
}
puts "check: pins by edge $counts"
if {[tcl::mathfunc::max {*}$axi_write] >= [tcl::mathfunc::min {*}$axi_read]} { fail "AXI write data is not west of read data" }
set axi_center [expr {([tcl::mathfunc::min {*}$axi_write] + [tcl::mathfunc::max {*}$axi_read]) / 2 / $die_width}]
puts "check: AXI port centred at [format %.1f [expr {100 * $axi_center}]]% of the width"
if {abs($axi_center - $axi_center_share) > 0.05} { fail "AXI port centred at [format %.2f $axi_center] of the width" }

# Scan chains: each scan input leads through scan flip-flops, joined at their
# scan inputs, to the gate of its scan output, past repair's buffers and
# inverter pairs.
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend found $iterm }
  }
  return $found
}
proc through_buffers {net} {
  set nets [list $net]
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set outputs [lmap pin [$inst getITerms] {expr {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL" ? $pin : [continue]}}]
    if {[regexp {__(buf\w*|clkbuf\w*|inv|clkinv\w*|dly\w*|clkdly\w*)_\d+$} [[$inst getMaster] getName]] && [llength $outputs] == 1} {
      lappend nets {*}[through_buffers [[lindex $outputs 0] getNet]]
    }
  }
  return $nets
}
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  return ""
}
proc clock_port {register} {
  set pin [$register findITerm CLK]
  while {1} {
    set net [$pin getNet]
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set inst [driver_inst $net]
    if {$inst eq ""} { return "" }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} { set pin [$inst findITerm A] }
    if {$pin eq "NULL"} { return "" }
  }
}
set chained {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set ending ""
  while {$net ne "NULL"} {
    set next ""
    foreach reached [through_buffers $net] {
      foreach iterm [loads $reached] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          if {$next ne ""} { fail "chain $chain forks at [$inst getName]" }
          set next $inst
        } elseif {[$inst getName] eq "scan_out_gate_$chain"} {
          set ending $inst
        }
      }
    }
    if {$next eq ""} break
    if {[dict exists $chained $next]} { fail "[$next getName] is in two chains"; break }
    dict set chained $next $chain
    lappend members $next
    set net [[$next findITerm Q] getNet]
  }
  set outputs {}
  if {$ending ne ""} {
    foreach reached [through_buffers [[$ending findITerm X] getNet]] {
      lappend outputs {*}[lmap bterm [$reached getBTerms] {$bterm getName}]
    }
  }
  if {"scan_out\[$chain\]" ni $outputs} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  set clocks [lsort -unique [lmap member $members {clock_port $member}]]
  set wanted [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
  if {$clocks ne $wanted} { fail "chain $chain runs on $clocks, not $wanted" }
  if {[llength $members]} {
    set last [lindex $members end]
    set source [driver_inst [[$last findITerm D] getNet]]
    if {$source ne "" && [$source findITerm SCD] ne "NULL" && [clock_port $source] ne [clock_port $last]} {
      fail "chain $chain ends on the first stage [$last getName]"
    }
  }
  puts "check: chain $chain, [llength $members] flip-flops on $clocks"
}
set loose 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {__s?e?df\w+_\d+$} $name] && ![dict exists $chained $inst]} { incr loose }
}
if {$loose} { fail "$loose flip-flops in no chain" }

# Routing layers: signals up to the specification's top layer, supply straps
# on met4 and met5 over met1 rails
set stream [open signoff/amf.limits.toml]
regexp {top_layer = "(\w+)"} [read $stream] -> top_layer
close $stream
foreach range [list $signal_layers $clock_layers] {
  set top [[$tech findLayer [lindex [split $range -] end]] getRoutingLevel]
  if {$top > [[$tech findLayer $top_layer] getRoutingLevel]} { fail "routing range $range passes $top_layer" }
}
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] in {STRIPE FOLLOWPIN}} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
if {[lsort [dict keys $supply_layers]] ne {met1 met4 met5}} { fail "supply wires on [dict keys $supply_layers]" }
puts "check: signals up to $top_layer, supply on [lsort [dict keys $supply_layers]]"

if {[llength $failures]} {
  error "floorplan check fails: [llength $failures] faults"
}
puts "check: floorplan and scan pass"
