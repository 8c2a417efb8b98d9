# Stage opening

# Libraries by corner
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $kit/libs.ref/$cell_lib/lib/${cell_lib}__$corner.lib
  read_liberty -corner $corner $build/views/${fifo_macro}_$corner.lib
}

# Design
if {[file extension $stage_input] eq ".v"} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $macro_lef
  read_verilog $stage_input
  link_design amf
} else {
  read_db $stage_input
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Bar the probe and power-domain cells
set_dont_use [get_lib_cells [lmap pattern $dont_use {string cat */ $pattern}]]

# Read the constraints, and stop at any query in them that matches nothing.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query ::unwatched_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::unwatched_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "QUERY $args" }
    return $found
  }]
}
read_sdc $sdc
foreach query $queries {
  rename $query {}
  rename ::unwatched_$query $query
}
if {[llength $unmatched]} {
  error "constraints that match nothing: [join $unmatched {; }]"
}

# Wire values: the platform's nominal figures, scaled for each corner by the
# kit's extraction rules (lone wire, least width and spacing)
proc rule_figures {file} {
  set figures {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {![regexp {^Metal (\d+) (RESOVER|OVER) 0$} $line -> level kind]} continue
    gets $stream
    set row [gets $stream]
    if {$kind eq "RESOVER"} {
      dict set figures $level resistance [lindex $row end]
    } else {
      dict set figures $level capacitance [expr {[lindex $row 1] + [lindex $row 2]}]
    }
  }
  close $stream
  return $figures
}
set rules_folder $kit/libs.tech/openlane
set nominal_rules [rule_figures $rules_folder/rules.openrcx.sky130A.nom.calibre]
set stream [open $rc_platform]
set platform_rc [read $stream]
close $stream
foreach corner $corners {
  set corner_rules [rule_figures $rules_folder/rules.openrcx.sky130A.$rc_rules($corner).calibre]
  foreach {-> layer capacitance resistance} [regexp -all -inline -line {^set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)} $platform_rc] {
    set level [[$tech findLayer $layer] getRoutingLevel]
    set scale_r [expr {[dict get $corner_rules $level resistance] / [dict get $nominal_rules $level resistance]}]
    set scale_c [expr {[dict get $corner_rules $level capacitance] / [dict get $nominal_rules $level capacitance]}]
    set_layer_rc -corner $corner -layer $layer \
      -resistance [expr {$resistance * $scale_r}] -capacitance [expr {$capacitance * $scale_c}]
  }
  foreach {-> via resistance} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $platform_rc] {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }
  set_wire_rc -corner $corner -signal -layer met2
  set_wire_rc -corner $corner -clock -layer met3
}

# Scan twin of a flip-flop master, the same drive where the kit has it
proc scan_twin {master} {
  if {![regexp {^(.*__)df(\w+)_(\d+)$} [$master getName] -> prefix kind drive]} {
    return ""
  }
  set twins {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^${prefix}sdf${kind}_(\\d+)\$" [$candidate getName] -> size]} {
        lappend twins [list $size $candidate]
      }
    }
  }
  set twins [lsort -integer -index 0 $twins]
  foreach twin $twins {
    if {[lindex $twin 0] >= $drive} { return [lindex $twin 1] }
  }
  return [lindex $twins end 1]
}
