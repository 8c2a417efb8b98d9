# Checks of global placement

source flow/settings.tcl
set stage_input $checkpoint(global)
source flow/open.tcl
set failures {}

# Every endpoint is constrained
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  lappend failures "unconstrained endpoints"
}
puts "check: endpoints"

# Macros lie in the core on the placement grid, in the strip's orientations,
# clear of each other
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend failures "$name is off the placement grid"
  }
  if {[$inst getOrient] ni {R90 MXR90}} { lappend failures "$name is turned [$inst getOrient]" }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
  lappend placed $inst
}
if {![llength $placed]} { lappend failures "no macros" }
puts "check: [llength $placed] macros"

# Every supply pin is on its supply net, and each net is one connected grid.
# The cells are not yet on their rows, so the grid is checked as planned.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr open_pins
    }
  }
}
if {$open_pins} { lappend failures "$open_pins supply pins off their nets" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend failures "$net: $message" }
}
puts "check: supplies"

if {[llength $failures]} {
  error "global placement fails: [join $failures {; }]"
}
puts "check: global placement passes"
