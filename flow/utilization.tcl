# Utilization of a revision

source flow/settings.tcl
source flow/finish_settings.tcl
set stage_input [expr {[info exists env(CHECKPOINT)] ? $env(CHECKPOINT) : $checkpoint(final)}]
source flow/open.tcl

# Cells, taps and macros over the core; fill and decap are left out
proc um2 {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
set area(cells) 0.0
set area(taps) 0.0
set area(macros) 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getName] eq $tap_master} {
    set kind taps
  } else {
    set kind cells
  }
  set area($kind) [expr {$area($kind) + [um2 $master]}]
}
set core [$block getCoreArea]
set outline [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used [expr {($area(cells) + $area(taps) + $area(macros)) / $outline}]
puts [format "utilization: %s, core %.0f um2, cells %.0f, taps %.0f, macros %.0f um2" \
  $stage_input $outline $area(cells) $area(taps) $area(macros)]
puts [format "utilization: %.1f%%, against %.0f%% at the start and at most %.0f%%" \
  [expr {100 * $used}] [expr {100 * $utilization}] [expr {100 * $utilization_ceiling}]]
if {$used > $utilization_ceiling} {
  error [format "utilization %.1f%% is over %.0f%%" [expr {100 * $used}] [expr {100 * $utilization_ceiling}]]
}
