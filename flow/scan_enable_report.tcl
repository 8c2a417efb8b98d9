# Scan enable timing in the shift mode

source flow/settings.tcl
source flow/finish_settings.tcl
set corner $env(CORNER)
if {$corner ni $corners} { error "corner $corner is none of $corners" }
set layout [expr {[info exists env(CHECKPOINT)] ? $env(CHECKPOINT) : $checkpoint(final)}]
set parasitics $run/views/amf_${variant}_$corner.spef

# Read this corner alone
define_corners $corner
read_liberty -corner $corner $kit/libs.ref/$cell_lib/lib/${cell_lib}__$corner.lib
read_liberty -corner $corner $build/views/${fifo_macro}_$corner.lib
read_db $layout
read_spef -corner $corner $parasitics

# Read the shift mode on the built tree, then free the enable
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_en]

# Time scan_en against ring_clk too, with the budget that it has against
# clk, and drop the one core period that bounds paths between the clocks.
# The tester sets scan_en for both shift clocks, and through that bound the
# ring's enable would be timed from the insertion delay of clk's tree.
set ring_reference [at_mean_arrival ring_clk]
set_input_delay {*}$ring_reference -max 4.8 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_reference -min 0.0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -to [get_clocks clk]
puts [format "scan enable: %s at %s, shift clock %.1f ns, scan_en free" $layout $corner [get_property [get_clocks clk] period]]

# Find the scan multiplexers and the clock gates' test enables
set kinds {}
set endpoints {}
set failures {}
foreach {kind pattern} [list "scan multiplexers" ${cell_lib}__sdf* "clock gates" ${cell_lib}__sdlclkp_*] {
  set pins [get_pins -of_objects [get_cells -filter "ref_name =~ $pattern" *] -filter "name == SCE"]
  puts "scan enable: [llength $pins] $kind"
  if {![llength $pins]} { lappend failures "no SCE pin of the $kind" }
  foreach pin $pins { dict set kinds [get_full_name $pin] $kind }
  lappend endpoints {*}$pins
}

# Time every path from scan_en to them
set groups {}
foreach {side check} {max setup min hold} {
  set reached {}
  foreach path_end [find_timing_paths -from [get_ports scan_en] -to $endpoints -path_delay $side \
    -group_path_count [llength $endpoints] -endpoint_path_count 1] {
    set points [get_property $path_end points]
    set pin [get_property [lindex $points end] pin]
    set name [get_full_name $pin]
    if {![dict exists $kinds $name]} continue
    dict set reached $name 1
    set clock [get_name [get_property $path_end endpoint_clock]]
    set from_pin [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    dict lappend groups [list $clock [dict get $kinds $name] $check] \
      [list [get_property $path_end slack] $from_pin $name $pin]
  }
  set missing [expr {[dict size $kinds] - [dict size $reached]}]
  puts "scan enable: [dict size $reached] SCE pins reached for $check"
  if {$missing} { lappend failures "$missing SCE pins have no $check path from scan_en" }
}

# Print the worst slack and arrival from the pin of each clock and kind
puts [format "scan enable: %-9s %-18s %6s %9s %9s %9s %9s" clock endpoints paths latest earliest setup hold]
set worst {}
foreach clock {clk ring_clk} {
  foreach kind {"scan multiplexers" "clock gates"} {
    if {![dict exists $groups [list $clock $kind setup]] || ![dict exists $groups [list $clock $kind hold]]} continue
    set setup [lsort -real -index 0 [dict get $groups [list $clock $kind setup]]]
    set hold [lsort -real -index 0 [dict get $groups [list $clock $kind hold]]]
    set latest [tcl::mathfunc::max {*}[lmap path $setup { lindex $path 1 }]]
    set earliest [tcl::mathfunc::min {*}[lmap path $hold { lindex $path 1 }]]
    puts [format "scan enable: %-9s %-18s %6d %9.3f %9.3f %9.3f %9.3f" $clock $kind [llength $setup] \
      $latest $earliest [lindex $setup 0 0] [lindex $hold 0 0]]
    foreach check {setup hold} {
      set path [lindex [set $check] 0]
      if {![dict exists $worst $clock $check] || [lindex $path 0] < [lindex [dict get $worst $clock $check] 0]} {
        dict set worst $clock $check $path
      }
      if {[lindex $path 0] < 0} {
        lappend failures [format "%s slack %.3f ns at %s (%s)" $check [lindex $path 0] [lindex $path 2] $clock]
      }
    }
  }
}
if {![dict size $worst]} { lappend failures "no path from scan_en to an SCE pin" }

# Work out the window around each clock edge in which scan_en must be
# stable. It counts from the edge at the registers' mean arrival, as the port
# budgets do, with the input delays that the worst paths were timed with.
dict for {clock checks} $worst {
  foreach check {setup hold} {
    lassign [dict get $checks $check] slack from_pin name pin
    set side [expr {$check eq "setup" ? "max" : "min"}]
    with_output_to_variable text {
      report_checks -from [get_ports scan_en] -to $pin -path_delay $side -format full -digits 3
    }
    puts $text
    if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+input external delay} $text -> delay($check)]} {
      error "no input delay in the $check path of scan_en to $name"
    }
  }
  set period [get_property [get_clocks $clock] period]
  set before [expr {$period - $delay(setup) - [lindex [dict get $checks setup] 0]}]
  set after [expr {$delay(hold) - [lindex [dict get $checks hold] 0]}]
  set until [format "%.3f ns %s it" [expr {abs($after)}] [expr {$after < 0 ? "before" : "after"}]]
  puts [format "scan enable: %-9s stable from %.3f ns before each edge until %s (input delay %.3f and %.3f ns)" \
    $clock $before $until $delay(setup) $delay(hold)]
}

# Time scan_en to the scan outputs, which it gates
set outputs [get_ports scan_out*]
set delays [lmap path_end [find_timing_paths -from [get_ports scan_en] -to $outputs -path_delay max \
  -group_path_count [llength $outputs] -endpoint_path_count 1] {
  set points [get_property $path_end points]
  expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}
}]
if {[llength $delays] != [llength $outputs]} {
  lappend failures "[expr {[llength $outputs] - [llength $delays]}] scan outputs have no path from scan_en"
} else {
  puts [format "scan enable: scan_out follows scan_en within %.3f ns at its %d pins" \
    [tcl::mathfunc::max {*}$delays] [llength $delays]]
}

if {[llength $failures]} {
  foreach failure $failures { puts "scan enable: FAIL $failure" }
  error "scan enable fails at $corner"
}
puts "scan enable: PASS at $corner"
