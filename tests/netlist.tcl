# Netlist reading and scan tracing

# Output pins of every cell, from a file of cell models. Cells without
# outputs (diodes, fill) get an empty list, so that they are known.
proc read_outputs {models_file} {
  set outputs {}
  set stream [open $models_file]
  set module ""
  set count 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*module\s+(\w+)} $line -> module]} {
      dict set outputs $module {}
      continue
    }
    if {$module ne "" && [regexp {^\s*output\s+(?:wire\s+|reg\s+)?(\w+)} $line -> pin]} {
      dict lappend outputs $module $pin
      incr count
    }
  }
  close $stream
  if {$count == 0} { error "$models_file: no cell outputs" }
  return $outputs
}

# Cells, pins, drivers and loads of a flat netlist, without fill, decap and
# tap cells, with its output ports and its assigns (net -> assigned nets).
# Only the macros connect to concatenations. Each bit of one is a load
# (PIN[BIT]), because the cell models do not give a macro's outputs.
proc read_netlist {netlist_file outputs} {
  set stream [open $netlist_file]
  set text [read $stream]
  close $stream
  set driver {}
  set loads {}
  set cell {}
  set pins {}
  set output_ports {}
  set assigns {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction high low name]} {
      set bits [list $name]
      if {$high ne ""} {
        set bits {}
        for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$name\[$bit\]" }
      }
      foreach bit $bits {
        if {$direction eq "input"} {
          dict set driver $bit [list port $bit]
        } else {
          dict set output_ports $bit 1
        }
      }
      continue
    }
    if {[regexp {^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$} $statement -> target source]} {
      dict lappend assigns $source $target
      continue
    }
    if {![regexp {^(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name connections]} continue
    if {[regexp {__(fill|decap|tapvpwrvgnd)_} $master]} continue
    set master_outputs [expr {[dict exists $outputs $master] ? [dict get $outputs $master] : {}}]
    dict set cell $name $master
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^(){}]*?)\s*\)} $connections] {
      if {$net eq ""} continue
      dict set pins $name $pin $net
      if {$pin in $master_outputs} {
        dict set driver $net [list $name $pin]
      } else {
        dict lappend loads $net [list $name $pin]
      }
    }
    if {[string first "\{" $connections] < 0} continue
    foreach {- pin members} [regexp -all -inline {\.(\w+)\(\s*\{([^{}]*)\}\s*\)} $connections] {
      set members [lmap member [split $members ","] { string trim $member }]
      set bit [llength $members]
      foreach net $members {
        incr bit -1
        dict set pins $name "$pin\[$bit\]" $net
        if {![regexp {^\d*'[bh]} $net]} { dict lappend loads $net [list $name "$pin\[$bit\]"] }
      }
    }
  }
  dict create driver $driver loads $loads cell $cell pins $pins outputs $output_ports assigns $assigns
}

# Cells that pass one input on, and those of them that invert it
set ::single_input {__(buf|clkbuf|dlygate|clkdlybuf|dlymetal|inv|clkinv|bufinv|bufbuf)\w*_\d+$}
set ::inverting {__(inv|clkinv|bufinv)\w*_\d+$}

# Nets that a port drives through buffers and inverters
proc port_tree {netlist port} {
  set tree [dict create $port 1]
  set pending [list $port]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {![dict exists $netlist loads $net]} continue
    foreach load [dict get $netlist loads $net] {
      set name [lindex $load 0]
      if {![regexp $::single_input [dict get $netlist cell $name]]} continue
      dict for {pin out_net} [dict get $netlist pins $name] {
        if {[dict exists $netlist driver $out_net] && [lindex [dict get $netlist driver $out_net] 0] eq $name
            && ![dict exists $tree $out_net]} {
          dict set tree $out_net 1
          lappend pending $out_net
        }
      }
    }
  }
  return $tree
}

# First driver of a net behind buffers and inverters: {NAME PIN INVERTED},
# {port PORT INVERTED}, or {} where the net has no driver
proc source_of {netlist net} {
  set inverted 0
  while {[dict exists $netlist driver $net]} {
    lassign [dict get $netlist driver $net] name pin
    if {$name eq "port"} { return [list port $pin $inverted] }
    set master [dict get $netlist cell $name]
    if {![regexp $::single_input $master] || ![dict exists $netlist pins $name A]} {
      return [list $name $pin $inverted]
    }
    if {[regexp $::inverting $master]} { set inverted [expr {!$inverted}] }
    set net [dict get $netlist pins $name A]
  }
  return {}
}

# Chain k traced back from scan_out[k]: its outcome ("ok" where it starts at
# scan_in[k]), its scan flip-flops from the output back, and whether it
# inverts its data
proc trace_chain {netlist enable_tree chain} {
  set net "scan_out\[$chain\]"
  set flops {}
  set inverted 0
  set visited {}
  while 1 {
    if {[dict exists $visited $net]} { return [list "loops at $net" $flops $inverted] }
    dict set visited $net 1
    set source [source_of $netlist $net]
    if {[regexp {^\d*'[bh]} $net]} { return [list "is tied to $net" $flops $inverted] }
    if {$source eq ""} { return [list "stops at $net, which has no driver" $flops $inverted] }
    lassign $source name pin through
    set inverted [expr {$inverted ^ $through}]
    if {$name eq "port"} {
      set outcome [expr {$pin eq "scan_in\[$chain\]" ? "ok" : "starts at $pin"}]
      return [list $outcome $flops $inverted]
    }
    set master [dict get $netlist cell $name]
    set inputs [dict get $netlist pins $name]
    if {[regexp {__sdf} $master] && [dict exists $inputs SCD]} {
      lappend flops $name
      if {$pin eq "Q_N"} { set inverted [expr {!$inverted}] }
      set net [dict get $inputs SCD]
    } elseif {[regexp {__n?and\d_} $master]} {
      # Follow the one input of the output gate that scan_en does not drive
      set others {}
      dict for {input input_net} $inputs {
        if {$input ne $pin && ![dict exists $enable_tree $input_net]} { lappend others $input_net }
      }
      if {[llength $others] != 1} { return [list "stops at $name ($master)" $flops $inverted] }
      if {[string match *__nand* $master]} { set inverted [expr {!$inverted}] }
      set net [lindex $others 0]
    } else {
      return [list "stops at $name ($master)" $flops $inverted]
    }
  }
}

# Netlist text with one pin of one instance connected to another net
proc reconnect {text instance pin net} {
  set quoted [regsub -all {[][\\$.^*+?(){}|]} $instance {\\&}]
  if {![regexp -indices "\\s$quoted\\s*\\(" $text place]} { error "no instance $instance" }
  set start [lindex $place 0]
  set end [string first ";" $text $start]
  set statement [string range $text $start $end]
  # End an escaped net name with a space, and keep regsub off its backslash
  if {[string index $net 0] eq "\\"} { append net " " }
  set connection [string map {\\ \\\\ & \\&} ".$pin\($net\)"]
  if {![regsub "\\.$pin\\(\[^()\]*\\)" $statement $connection statement]} {
    error "$instance has no pin $pin"
  }
  string replace $text $start $end $statement
}
