# Timing of a stage at the slow and fast corners

source flow/settings.tcl
source flow/finish_settings.tcl
set stage [expr {[info exists env(STAGE)] ? $env(STAGE) : "final"}]
set stage_input $checkpoint($stage)
set mode [expr {[info exists env(MODE)] ? $env(MODE) : "func"}]
set sdc constraints/$mode.sdc
source flow/open.tcl
set ::clock_tree_built 1
read_sdc $sdc

# Wires: extracted for a routed stage, from the global routes after global
# routing, else from the placement
if {$stage in {route eco final}} {
  set extracted [expr {$stage eq "route" ? "route" : "eco"}]
  foreach corner $corners {
    read_spef -corner $corner $run/${extracted}_$corner.spef
  }
  set wires "extraction of $extracted"
} elseif {$stage eq "groute"} {
  estimate_parasitics -global_routing
  set wires "global routes"
} else {
  estimate_parasitics -placement
  set wires "placement"
}
puts "stage: $stage of $variant in $mode, wires from the $wires"

# Worst and total negative slack of each side at each corner, by path group
foreach corner [list $slow_corner $fast_corner] {
  foreach side {max min} {
    with_output_to_variable text {
      report_checks -scene $corner -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3
    }
    set worst {}
    set total {}
    set group ""
    foreach line [split $text "\n"] {
      if {[regexp {^(?:max|min)_delay/(?:setup|hold) group (.+)$} $line -> group]} continue
      if {$group ne "" && [regexp {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $line -> slack]} {
        if {![dict exists $worst $group] || $slack < [dict get $worst $group]} { dict set worst $group $slack }
        if {$slack < 0} { dict set total $group [expr {[expr {[dict exists $total $group] ? [dict get $total $group] : 0}] + $slack}] }
      }
    }
    dict for {group slack} $worst {
      puts [format "stage: %-14s %-5s %-14s worst %8.3f ns, total %10.3f ns" $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] $group $slack [expr {[dict exists $total $group] ? [dict get $total $group] : 0}]]
    }
  }
}
