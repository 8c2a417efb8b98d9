# Clock latency and skew

source flow/settings.tcl
source flow/finish_settings.tcl
set stage_input [expr {[info exists env(CHECKPOINT)] ? $env(CHECKPOINT) : $checkpoint(final)}]
source flow/open.tcl
source flow/clock_pads.tcl
set ::clock_tree_built 1
read_sdc $sdc

# Wires: extracted once routed, else estimated from the placement
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  foreach corner $corners {
    extract_parasitics -ext_model_file $kit/libs.tech/openlane/rules.openrcx.sky130A.$rc_rules($corner).calibre
    write_spef $run/clock_report_$corner.spef
    read_spef -corner $corner $run/clock_report_$corner.spef
  }
} else {
  estimate_parasitics -placement
}
puts "clocks: [expr {$routed ? "extracted" : "estimated"}] wires of $stage_input"

# Latency of a clock at a pin, midway between early and late
proc latency {clock pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
  expr {($early + $late) / 2}
}

# Registers on port paths: those that an input reaches through logic alone,
# and those that reach an output, with scan_en held low as in the functional
# mode. The resets and the test controls are static.
set_case_analysis 0 [get_ports scan_en]
set inputs [lmap port [all_inputs -no_clocks] {
  expr {[get_full_name $port] in {rst_n ring_rst_n scan_en test_mode} ? [continue] : $port}
}]
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  dict set port_registers [get_full_name $pin] 1
}
unset_case_analysis [get_ports scan_en]
set port_skew_limit 0.300

# Register clock pins and macro clock pins of each clock
set failures {}
foreach clock {clk ring_clk} {
  set registers [registers_below [[$block findBTerm $clock] getNet]]
  set macro_pins {}
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend macro_pins $iterm
        continue
      }
      if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  if {![llength $registers]} {
    lappend failures "$clock reaches no register"
    continue
  }

  # Insertion delay and skew at each corner
  foreach corner $corners {
    set times {}
    foreach iterm $registers {
      set time [latency $clock [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner]
      if {$time eq ""} {
        lappend failures "$clock has no arrival at [[$iterm getInst] getName] at $corner"
        continue
      }
      lappend times $time
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set spread [expr {$high - $low}]
    puts [format "clocks: %-8s %-14s %5d registers, latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
      $clock $corner [llength $times] $low $high $mean $spread]
    if {[info exists mean_limit($clock,$corner)] && $mean > $mean_limit($clock,$corner)} {
      lappend failures [format "%s mean latency %.3f ns over %.3f at %s" $clock $mean $mean_limit($clock,$corner) $corner]
    }
    if {[info exists spread_limit($clock,$corner)] && $spread > $spread_limit($clock,$corner)} {
      lappend failures [format "%s skew %.3f ns over %.3f at %s" $clock $spread $spread_limit($clock,$corner) $corner]
    }

    # Port registers against the mean arrival
    set worst 0.0
    set worst_name ""
    set count 0
    foreach iterm $registers {
      set name [[$iterm getInst] getName]
      if {![dict exists $port_registers [string map {\\ {}} $name]]} continue
      set offset [expr {[latency $clock [get_pins $name/[[$iterm getMTerm] getName]] $corner] - $mean}]
      incr count
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
      }
    }
    puts [format "clocks: %-8s %-14s %5d port registers, furthest %+.3f ns from the mean (%s)" \
      $clock $corner $count $worst $worst_name]
    if {!$count} { lappend failures "$clock has no port register at $corner" }
    if {abs($worst) > $port_skew_limit} {
      lappend failures [format "%s port register %s %+.3f ns from the mean at %s" $clock $worst_name $worst $corner]
    }
    if {[llength $macro_pins]} {
      set times [lmap iterm $macro_pins {
        latency $clock [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner
      }]
      puts [format "clocks: %-8s %-14s %5d macro pins, latency %.3f to %.3f ns" \
        $clock $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
}

if {[llength $failures]} {
  error "clocks fail: [join [lrange $failures 0 9] {; }]"
}
puts "clocks: report done"
