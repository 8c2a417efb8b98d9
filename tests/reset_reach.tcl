# Reset reach
#   tclsh tests/reset_reach.tcl NETLIST CELL_MODELS RESET_PORT OWN_CLOCK [OUTPUT_PORT...]

source [file join [file dirname [info script]] netlist.tcl]

set follow_ports [lassign $argv netlist_file models_file reset own_clock]
if {$own_clock eq ""} {
  puts stderr "usage: tclsh tests/reset_reach.tcl NETLIST CELL_MODELS RESET_PORT OWN_CLOCK \[OUTPUT_PORT...\]"
  exit 1
}
set clocks {clk ring_clk}

proc say {text} { puts "reset reach $::reset: $text" }

# Stop on whatever cannot be read or classified, which never passes
proc refuse {text} {
  say "cannot check: $text"
  say FAIL
  exit 1
}
if {$own_clock ni $clocks} { refuse "$own_clock is neither [join $clocks { nor }]" }

# Read the cell models and the netlist
say "reading $netlist_file"
if {[catch {
  set models [read_outputs $models_file]
  set netlist [read_netlist $netlist_file $models]
} message]} {
  refuse $message
}
if {![dict exists $netlist driver $reset] || [dict get $netlist driver $reset] ne [list port $reset]} {
  refuse "$reset is no input port"
}
set cells [dict get $netlist cell]

proc lookup {dictionary key fallback} {
  expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $fallback}
}

# Sort the cells: clock gates, flip-flops, latches, macros, logic, and cells
# without outputs
set kinds {}
set unknown {}
dict for {name master} $cells {
  if {[regexp {__s?dlclkp_\d+$} $master]} {
    set kind gate
  } elseif {[regexp {__s?e?df[a-z]+_\d+$} $master]} {
    set kind flop
  } elseif {[regexp {__dl[xr][a-z]+_\d+$} $master]} {
    set kind latch
  } elseif {[regexp {^sky130_sram_} $master]} {
    set kind macro
  } elseif {![dict exists $models $master]} {
    dict incr unknown $master
    continue
  } else {
    set kind [expr {[llength [dict get $models $master]] ? "logic" : "none"}]
  }
  dict set kinds $name $kind
}
if {[dict size $unknown]} { refuse "cells of unknown masters: [dict keys $unknown]" }
set counts {}
foreach kind [dict values $kinds] { dict incr counts $kind }
say [format "%d cells: %d flip-flops, %d latches, %d clock gates, %d macros" [dict size $cells] \
  [lookup $counts flop 0] [lookup $counts latch 0] [lookup $counts gate 0] [lookup $counts macro 0]]

proc kind {name} { dict get $::kinds $name }

proc pin_net {name pin} {
  expr {[dict exists $::netlist pins $name $pin] ? [dict get $::netlist pins $name $pin] : ""}
}

proc display {name} { regsub {^\\} $name {} }

proc short {master} { regsub {^sky130_fd_sc_hd__} $master {} }

# Value of a literal or of a tie cell behind buffers and inverters, or ""
# where the net is no constant
proc constant {net} {
  if {[regexp {^\d*'[bh]([01])$} $net -> value]} { return $value }
  set source [source_of $::netlist $net]
  if {$source eq "" || [lindex $source 0] eq "port"} { return "" }
  lassign $source name pin inverted
  if {![regexp {__conb_} [dict get $::cells $name]]} { return "" }
  expr {($pin eq "HI") ^ $inverted}
}

# Clock port of a cell, from its clock pin back through buffers, inverters
# and clock gates, or "" where there is none
set clock_pins {flop {CLK CLK_N} latch {GATE GATE_N} gate CLK macro {clk0 clk1}}
set domains {}
proc domain {name} {
  if {[dict exists $::domains $name]} { return [dict get $::domains $name] }
  set domain ""
  set net ""
  foreach pin [lookup $::clock_pins [kind $name] {}] {
    set net [pin_net $name $pin]
    if {$net ne ""} break
  }
  set seen {}
  while {$net ne "" && ![dict exists $seen $net]} {
    dict set seen $net 1
    set source [source_of $::netlist $net]
    if {$source eq ""} break
    lassign $source driver pin
    if {$driver eq "port"} {
      if {$pin in $::clocks} { set domain $pin }
      break
    }
    if {[kind $driver] ne "gate" || $pin ne "GCLK"} break
    set net [pin_net $driver CLK]
  }
  dict set ::domains $name $domain
  return $domain
}

# Mark a net reached from the input PIN of cell NAME on net FROM
proc reach {net name pin from} {
  if {[dict exists $::reached $net] || [constant $net] ne ""} return
  dict set ::reached $net [list $name $pin $from]
  lappend ::pending $net
}

# Trace forward from the port through logic, and through the flip-flops of
# reset synchronizer chains once the logic is done
say "tracing forward from $reset"
set reached [dict create $reset {}]
set pending [list $reset]
set hits {}
set through {}
set end_ports {}
while 1 {
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $netlist outputs $net]} { dict set end_ports $net 1 }
    foreach target [lookup [dict get $netlist assigns] $net {}] { reach $target assign = $net }
    foreach load [lookup [dict get $netlist loads] $net {}] {
      lassign $load name pin
      dict lappend hits $name $pin
      if {[kind $name] ne "logic"} continue
      foreach output [dict get $models [dict get $cells $name]] {
        set target [pin_net $name $output]
        if {$target ne ""} { reach $target $name $pin $net }
      }
    }
  }

  # Take a flip-flop as a synchronizer stage when its reset or set pin is
  # reached and its D is a constant or the Q of another stage. One that loads
  # its own reset value holds a constant, so it is no stage.
  set added {}
  dict for {name pins} $hits {
    if {[kind $name] ne "flop" || [dict exists $through $name]} continue
    set reset_pin [lsearch -inline -regexp $pins {^(RESET_B|SET_B)$}]
    set data [pin_net $name D]
    if {$reset_pin eq "" || $data eq ""} continue
    set source [source_of $netlist $data]
    set value [constant $data]
    if {$value eq [expr {$reset_pin eq "RESET_B"}] || ($source ne "" && [dict exists $through [lindex $source 0]])} {
      dict set through $name $reset_pin
      lappend added $name
    }
  }
  if {![llength $added]} break
  foreach name $added {
    set reset_pin [dict get $through $name]
    foreach output {Q Q_N} {
      set target [pin_net $name $output]
      if {$target ne ""} { reach $target $name $reset_pin [pin_net $name $reset_pin] }
    }
  }
}
say "[dict size $reached] nets reached, [dict size $through] reset synchronizer flip-flops passed through"

proc reset_reached {name} {
  expr {[lsearch -regexp [lookup $::hits $name {}] {^(RESET_B|SET_B)$}] >= 0}
}

# Second stage behind the first stage NAME of a two-flop synchronizer, or ""
# where NAME is none. The Q of NAME may also drive scan data pins, and
# buffers and inverters may lie between the two.
proc second_stage {name} {
  if {[reset_reached $name]} { return "" }
  set nets [lmap output {Q Q_N} { pin_net $name $output }]
  set seconds {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq ""} continue
    if {[dict exists $::netlist outputs $net] || [dict exists $::netlist assigns $net]} { return "" }
    foreach load [lookup [dict get $::netlist loads] $net {}] {
      lassign $load load_name pin
      set master [dict get $::cells $load_name]
      if {[kind $load_name] eq "logic" && [regexp $::single_input $master]} {
        lappend nets [pin_net $load_name [lindex [dict get $::models $master] 0]]
      } elseif {$pin eq "SCD" || [kind $load_name] eq "none"} {
        continue
      } elseif {[kind $load_name] eq "flop" && $pin eq "D"} {
        lappend seconds $load_name
      } else {
        return ""
      }
    }
  }
  if {[llength $seconds] != 1} { return "" }
  set second [lindex $seconds 0]
  if {$second eq $name || [reset_reached $second] || [domain $second] ne [domain $name]} { return "" }
  return $second
}

# Classify every endpoint pin: {domain class name pin verdict}
set endpoints {}
set synchronizers {}
dict for {name pins} $hits {
  set kind [kind $name]
  if {$kind in {logic none}} continue
  foreach pin $pins {
    if {[dict exists $through $name] && $pin in {RESET_B SET_B D}} continue
    set domain [domain $name]
    if {$domain eq ""} {
      refuse "[display $name] ([short [dict get $cells $name]]) reached at $pin has no clock from [join $clocks { or }]"
    }
    set verdict FAIL
    if {$kind eq "macro"} {
      set class other
    } elseif {$pin in {RESET_B SET_B}} {
      set class "reset or set"
      if {$kind eq "flop" && $domain eq $own_clock} { set verdict pass }
    } elseif {$pin eq "D"} {
      set class D
      if {$kind eq "flop"} {
        set second [second_stage $name]
        if {$second ne ""} {
          set class "D, synchronizer"
          set verdict pass
          lappend synchronizers [list $domain $name $second]
        } elseif {[reset_reached $name] && $domain eq $own_clock} {
          # The same reset holds this register while its data changes
          set class "D, held in reset"
          set verdict pass
        }
      }
    } elseif {$pin eq "SCD"} {
      set class "scan data"
      set verdict "left out"
    } elseif {$pin eq "SCE"} {
      set class "scan enable"
      set verdict "left out"
    } elseif {$kind eq "gate" && $pin eq "GATE"} {
      set class "clock-gate enable"
    } else {
      set class other
    }
    lappend endpoints [list $domain $class $name $pin $verdict]
  }
}
dict for {port -} $end_ports {
  if {$port in $follow_ports} {
    lappend endpoints [list - "output port" $port "" pass]
  } else {
    lappend endpoints [list - "output port" $port "" FAIL]
  }
}
foreach port $follow_ports {
  if {![dict exists $end_ports $port]} { refuse "$port is named as following the reset, but the reset does not reach it" }
}
set endpoints [lsort -index 2 [lsort -index 3 $endpoints]]
say "[llength $endpoints] endpoint pins"

# Print the endpoints by domain and class
set classes {"reset or set" "D, synchronizer" "D, held in reset" D "clock-gate enable" "scan data" "scan enable" "output port" other}
set table_domains $clocks
if {[dict size $end_ports]} { lappend table_domains - }
say [format "%-9s %-18s %6s  %s" domain "endpoint class" pins verdict]
foreach domain $table_domains {
  foreach class $classes {
    set rows [lsearch -all -inline -index 1 -exact [lsearch -all -inline -index 0 -exact $endpoints $domain] $class]
    set failed [llength [lsearch -all -index 4 -exact $rows FAIL]]
    set verdict ""
    if {$failed} {
      set verdict "FAIL $failed"
    } elseif {[llength $rows]} {
      set verdict [lindex $rows 0 4]
    }
    if {![llength $rows]} continue
    say [format "%-9s %-18s %6d  %s" $domain $class [llength $rows] $verdict]
  }
}
set left_out [llength [lsearch -all -index 4 -exact $endpoints "left out"]]
if {$left_out} {
  say "$left_out scan data and scan enable pins left out, because scan_en is held at 0 in the functional mode"
}

# List the synchronizers, each reset synchronizer from its stage with a
# constant D
set next {}
dict for {name -} $through {
  set source [source_of $netlist [pin_net $name D]]
  if {$source ne "" && [dict exists $through [lindex $source 0]]} { dict lappend next [lindex $source 0] $name }
}
foreach name [lsort [dict keys $through]] {
  if {[constant [pin_net $name D]] eq ""} continue
  set stages [list $name]
  for {set index 0} {$index < [llength $stages]} {incr index} {
    lappend stages {*}[lookup $next [lindex $stages $index] {}]
  }
  say "reset synchronizer in [domain $name]: [join [lmap stage $stages { display $stage }] { > }]"
}
foreach synchronizer [lsort -index 1 $synchronizers] {
  lassign $synchronizer domain first second
  say "two-flop synchronizer in $domain: [display $first] > [display $second]"
}

# Path from the port to a net, with runs of buffers and inverters counted,
# not named
proc path {net} {
  set cells {}
  while {[dict get $::reached $net] ne ""} {
    lassign [dict get $::reached $net] name pin from
    if {$name ne "assign"} { set cells [linsert $cells 0 [list $name $pin]] }
    set net $from
  }
  set steps [list $net]
  set buffers 0
  set inverters 0
  foreach step [concat $cells {{}}] {
    lassign $step name pin
    set master [expr {$name eq "" ? "" : [dict get $::cells $name]}]
    if {[regexp $::inverting $master]} {
      incr inverters
      continue
    }
    if {[regexp $::single_input $master]} {
      incr buffers
      continue
    }
    set run {}
    if {$buffers} { lappend run "$buffers [expr {$buffers == 1 ? "buffer" : "buffers"}]" }
    if {$inverters} { lappend run "$inverters [expr {$inverters == 1 ? "inverter" : "inverters"}]" }
    if {[llength $run]} { lappend steps [join $run " and "] }
    set buffers 0
    set inverters 0
    if {$name ne ""} { lappend steps "[display $name]/$pin ([short $master])" }
  }
  join $steps " > "
}
# Print each failing endpoint with its path
set failures [lsearch -all -inline -index 4 -exact $endpoints FAIL]
foreach endpoint $failures {
  lassign $endpoint domain class name pin
  if {$pin eq ""} {
    say "FAIL $domain $class: output port $name"
    say "  [path $name] > $name"
  } else {
    set note [expr {[reset_reached $name] ? ", itself reset by $reset" : ""}]
    say "FAIL $domain $class: [display $name]/$pin ([short [dict get $cells $name]]$note)"
    say "  [path [pin_net $name $pin]] > [display $name]/$pin"
  }
}

if {[llength $failures]} {
  say [expr {[llength $failures] == 1 ? "1 endpoint pin fails" : "[llength $failures] endpoint pins fail"}]
  say FAIL
  exit 1
}
say PASS
