# Tap arrivals of the clock trunk

source flow/settings.tcl
source flow/finish_settings.tcl
set stage_input [expr {[info exists env(CHECKPOINT)] ? $env(CHECKPOINT) : $checkpoint(trunk)}]
source flow/open.tcl

set_propagated_clock [get_clocks clk]
estimate_parasitics -placement

# Arrival at each tap's input, midway between early and late
set taps [lsort [lmap inst [$block getInsts] {
  expr {[string match clk_tap_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {![llength $taps]} { error "taps: no clock taps in $stage_input" }
set arrivals {}
foreach tap $taps {
  foreach corner $corners {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 [get_pins $tap/A] }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "taps: no clock arrival at $tap at $corner"
    }
    dict set arrivals $corner $tap [expr {($early + $late) / 2}]
  }
}

# Table of the taps, with their place and sinks
puts [format "%-16s %10s %10s %6s %12s %12s %12s" tap x y sinks {*}$corners]
foreach tap $taps {
  set inst [$block findInst $tap]
  lassign [$inst getLocation] x y
  set sinks [expr {[llength [[[$inst findITerm X] getNet] getITerms]] - 1}]
  puts [format "%-16s %10.1f %10.1f %6d %12.3f %12.3f %12.3f" $tap \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $sinks \
    {*}[lmap corner $corners {dict get $arrivals $corner $tap}]]
}

# Spread at each corner against the limit
set failures {}
foreach corner $corners {
  set times [dict values [dict get $arrivals $corner]]
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  puts [format "taps: %-14s earliest %.3f, latest %.3f, spread %.3f ns" $corner \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $spread]
  if {$spread > $tap_spread_limit} {
    lappend failures [format "%s spread %.3f ns over %.3f" $corner $spread $tap_spread_limit]
  }
}
if {[llength $failures]} {
  error "taps fail: [join $failures {; }]"
}
puts "taps: [llength $taps] taps within $tap_spread_limit ns at every corner"
