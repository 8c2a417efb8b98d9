# Timing model against the layout

source flow/views/corner.tcl
# Model of this corner and mode, or the one that MODEL names
set model_file [expr {[info exists env(MODEL)] ? $env(MODEL) : "$views/$model_name.lib"}]
puts "models: $model_file against $checkpoint(final) at $corner in $mode mode"

# Ports on every edge, with their clock
set probes(func) {
  acq_data[0]       clk      input
  acq_mark[13]      clk      input
  m_axi_rdata[17]   clk      input
  m_axi_wready      clk      input
  m_axi_awvalid     clk      output
  m_axi_wdata[200]  clk      output
  host_tready       clk      input
  host_tdata[0]     clk      output
  meas_tvalid       clk      output
  ring_in_data[3]   ring_clk input
  ring_out_data[3]  ring_clk output
}

# Ends of the first chain and of the ring's chain
set probes(shift) {
  scan_in[0]        clk      input
  scan_in[15]       ring_clk input
  scan_out[0]       clk      output
  scan_out[15]      ring_clk output
}

# The model's delay arcs carry no derate, and a parent's timing gives them
# its own, as it does every cell. Apply the constraints' 5% here as well.
set derate {late 1.05 early 0.95}

# Figures of model and layout may differ by this much (ns), for the model's
# interpolation between its table points
set tolerance 0.015

# Read the model
set stream [open $model_file]
set liberty [read $stream]
close $stream
set templates {}
foreach {- template body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $liberty] {
  set axes {}
  foreach axis {1 2} {
    if {[regexp "variable_$axis\\s*:\\s*(\\w+)" $body -> variable] &&
        [regexp "index_$axis\\(\"(\[^\"\]*)\"\\)" $body -> values]} {
      lappend axes $variable [split $values ","]
    }
  }
  dict set templates $template $axes
}

# Text of the group that opens at an index, up to its closing brace
proc group_at {text start} {
  set depth 0
  set open [string first "\{" $text $start]
  for {set at $open} {$at < [string length $text]} {incr at} {
    switch -- [string index $text $at] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return [string range $text $open $at] } }
    }
  }
  error "unclosed group at $start"
}

# Timing groups of a pin: {related type early tables}, tables by name
proc timing_groups {liberty pin} {
  set at [string first "pin(\"$pin\")" $liberty]
  if {$at < 0} { return {} }
  set body [group_at $liberty $at]
  set groups {}
  set at 0
  while {[set at [string first "timing()" $body $at]] >= 0} {
    set group [group_at $body $at]
    incr at [string length $group]
    regexp {related_pin\s*:\s*"([^"]+)"} $group -> related
    regexp {timing_type\s*:\s*(\w+)} $group -> type
    set early [regexp {sdf_cond} $group]
    set tables {}
    foreach {- table template values} [regexp -all -inline {(\w+)\((\w+)\)\s*\{\s*values\(([^)]*)\)} $group] {
      set rows [lmap row [regexp -all -inline {"[^"]*"} $values] { split [string trim $row {"}] "," }]
      dict set tables $table [list $template $rows]
    }
    lappend groups [list $related $type $early $tables]
  }
  return $groups
}

# Linear interpolation in a table, and beyond its ends along the last step
proc interpolate {points values x} {
  set last [expr {[llength $points] - 1}]
  if {$last == 0} { return [lindex $values 0] }
  set i 0
  while {$i < $last - 1 && $x > [lindex $points $i+1]} { incr i }
  set x0 [lindex $points $i]
  set x1 [lindex $points $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}
proc lookup {table conditions} {
  lassign $table template rows
  if {$template eq "scalar"} { return [lindex $rows 0 0] }
  set axes [dict get $::templates $template]
  lassign $axes variable_1 index_1 variable_2 index_2
  set x1 [dict get $conditions $variable_1]
  if {$variable_2 eq ""} { return [interpolate $index_1 [lindex $rows 0] $x1] }
  set x2 [dict get $conditions $variable_2]
  set column [lmap row $rows { interpolate $index_2 $row $x2 }]
  interpolate $index_1 $column $x1
}

# Columns of a path report, each as its last character's place
proc columns {header} {
  set ends {}
  foreach word {Cap Slew Delay Time} {
    set at [string first " $word " " $header "]
    if {$at >= 0} { dict set ends $word [expr {$at + [string length $word] - 1}] }
  }
  return $ends
}
proc field {line ends word} {
  set end [dict get $ends $word]
  set start [expr {$end - 8}]
  string trim [string range $line $start $end]
}

# Figures of the worst path through a port, from a path report: the port's
# slew, the load at its driver, the clock's slew at its pin, the time at
# the port, the data arrival, the capture edge, clock uncertainty and
# pessimism removal, the required time and the slack
proc layout_path {from_or_to transition port side clock} {
  set command [list report_checks -${transition}_$from_or_to [get_ports $port] -path_delay $side \
    -format full_clock_expanded -fields {slew cap} -digits 4]
  with_output_to_variable text { {*}$command }
  set lines [split $text "\n"]
  set header [lsearch -inline -regexp $lines {^\s+Cap\s+Slew\s+Delay\s+Time}]
  if {$header eq ""} { return {} }
  set ends [columns $header]
  set figures {}
  set part launch
  set load ""
  foreach line $lines {
    if {[regexp {data arrival time} $line]} {
      if {![dict exists $figures arrival]} { dict set figures arrival [field $line $ends Time] }
      set part capture
      continue
    }
    set cap [field $line $ends Cap]
    if {$part eq "launch" && [regexp {^-?[0-9.]+$} $cap]} { set load $cap }
    if {[regexp "\[v^\] [regsub -all {[][]} $clock {\\&}] \\(in\\)\$" $line]} {
      dict set figures ${part}_clock_slew [field $line $ends Slew]
    }
    if {[regexp "\[v^\] [regsub -all {[][]} $port {\\&}] \\((in|out)\\)\$" $line]} {
      dict set figures port_slew [field $line $ends Slew]
      dict set figures port_time [field $line $ends Time]
      dict set figures load $load
    }
    if {$part eq "capture"} {
      if {[regexp "clock $clock \\((rise|fall) edge\\)" $line]} { dict set figures edge [field $line $ends Time] }
      if {[regexp {clock uncertainty} $line]} { dict set figures uncertainty [field $line $ends Delay] }
      if {[regexp {clock reconvergence pessimism} $line]} { dict set figures pessimism [field $line $ends Delay] }
      if {[regexp {data required time} $line] && ![dict exists $figures required]} {
        dict set figures required [field $line $ends Time]
      }
      if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} { dict set figures slack $slack }
    } elseif {[regexp "clock $clock \\((rise|fall) edge\\)" $line] && ![dict exists $figures launch]} {
      dict set figures launch [field $line $ends Time]
    }
  }
  foreach key {arrival required edge slack port_time} {
    if {![dict exists $figures $key]} { error "no $key in the path report of $port:\n$text" }
  }
  foreach key {uncertainty pessimism} {
    if {![dict exists $figures $key]} { dict set figures $key 0 }
  }
  return $figures
}

# Compare each port's figures
set failures 0
set compared 0
puts [format "models: %-18s %-6s %-4s %9s %9s %8s %9s" port check edge model layout diff slack]
foreach {port clock direction} $probes($mode) {
  set groups [timing_groups $liberty $port]
  if {![llength $groups]} {
    puts "models: FAIL $port is not in the model"
    incr failures
    continue
  }
  foreach transition {rise fall} {
    if {$direction eq "input"} {
      set checks {setup max setup_rising hold min hold_rising}
    } else {
      set checks {late max rising_edge early min rising_edge}
    }
    foreach {check side type} $checks {
      set path [layout_path [expr {$direction eq "input" ? "from" : "to"}] $transition $port $side $clock]
      if {![llength $path]} {
        puts "models: FAIL $port has no $check path in the layout"
        incr failures
        continue
      }

      # Figure of the layout, from the port's pin
      dict with path {
        if {$check eq "setup"} {
          set layout [expr {($arrival - $port_time) - ($required - $edge) + $uncertainty + $pessimism}]
        } elseif {$check eq "hold"} {
          set layout [expr {($required - $edge) - $uncertainty - $pessimism - ($arrival - $port_time)}]
        } else {
          set layout [expr {$arrival - $launch}]
        }
      }

      # The same figure of the model
      set wanted_early [expr {$check eq "early"}]
      set found {}
      foreach group $groups {
        lassign $group related group_type early tables
        if {$related ne $clock || $group_type ne $type} continue
        if {$direction eq "output" && $early != $wanted_early} continue
        set found $tables
      }
      set table_name [expr {$direction eq "input" ? "${transition}_constraint" : "cell_$transition"}]
      if {![dict exists $found $table_name]} {
        puts "models: FAIL $port has no $type $table_name arc to $clock in the model"
        incr failures
        continue
      }
      if {$direction eq "input"} {
        set conditions [dict create related_pin_transition [dict get $path capture_clock_slew] \
          constrained_pin_transition [dict get $path port_slew]]
        set model [lookup [dict get $found $table_name] $conditions]
      } else {
        set conditions [dict create input_net_transition [dict get $path launch_clock_slew] \
          total_output_net_capacitance [dict get $path load]]
        set model [expr {[lookup [dict get $found $table_name] $conditions] * [dict get $derate $check]}]
      }

      set difference [expr {$model - $layout}]
      set verdict [expr {abs($difference) <= $tolerance ? "" : "FAIL"}]
      if {$verdict ne ""} { incr failures }
      incr compared
      puts [format "models: %-18s %-6s %-4s %9.4f %9.4f %8.4f %9.4f %s" $port $check $transition \
        $model $layout $difference [dict get $path slack] $verdict]
    }
  }
}

puts "models: $compared figures compared at $corner in $mode mode, $failures beyond [format %.3f $tolerance] ns"
if {$failures || !$compared} { exit 1 }
puts "models: $model_file agrees with the layout"
