# Leaf clock trees and repair

source flow/settings.tcl
source flow/finish_settings.tcl
set stage_input $checkpoint(trunk)
source flow/open.tcl
source flow/clock_pads.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Taps, and the clock gates behind them and behind the ring clock
set taps {}
foreach inst [$block getInsts] {
  if {[string match clk_tap_* [$inst getName]]} { lappend taps $inst }
}
set roots [concat [lmap tap $taps {[$tap findITerm X] getNet}] [list [[$block findBTerm ring_clk] getNet]]]
set gates {}
set queue $roots
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set output [[$iterm getInst] findITerm GCLK]
    if {$output eq "NULL" || [$iterm isOutputSignal]} continue
    lappend gates [$iterm getInst]
    lappend queue [$output getNet]
  }
}
puts "cts: [llength $taps] taps, [llength $gates] clock gates"

# Give every clock gate the strongest drive, because each one heads a tree
# of up to a few hundred registers across a region
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach gate $gates { $gate swapMaster $gate_master }

# Build the trees behind the gates first, so that the trees of the taps and
# of the ring clock see their latency and balance against it
set_propagated_clock [all_clocks]
clock_tree_synthesis -clk_nets [lmap gate $gates {[[$gate findITerm GCLK] getNet] getName}] \
  -buf_list $leaf_buffers -max_skew $leaf_max_skew -max_slew $leaf_max_slew -apply_ndr none \
  -distance_between_buffers [lindex $gated_tree_spans 0]
clock_tree_synthesis -clk_nets [lmap net $roots {$net getName}] \
  -buf_list $leaf_buffers -max_skew $leaf_max_skew -max_slew $leaf_max_slew -apply_ndr none
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement

# Build again, with shorter wires, each gated tree with an edge slower than
# the aim at ss once placed. The tree builder aims only at the register
# pins, and the routed trees came out up to 0.07 ns slower than estimated
# here.
set gated_nets [dict create]
foreach gate $gates {
  dict set gated_nets [[[$gate findITerm GCLK] getNet] getName] 1
}
foreach span [lrange $gated_tree_spans 1 end] {
  estimate_parasitics -placement
  set_max_transition $gated_tree_slew [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators -scene $slow_corner }
  set_max_transition 0.5 [current_design]
  set slow {}
  foreach {-> pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    if {[regexp {^clkbuf_\S*?__?(_\d+_)/} $pin -> net] && [dict exists $gated_nets $net]} {
      dict set slow $net 1
    } elseif {[regexp {^(.*)/GCLK$} $pin -> gate]} {
      dict set slow [[[$block findInst [string map {[ \\[ ] \\]} $gate]] findITerm GCLK] getNet] getName] 1
    }
  }
  if {![dict size $slow]} break
  puts "cts: [dict size $slow] gated trees over $gated_tree_slew ns, built again with $span um wires"
  clock_tree_synthesis -clk_nets [dict keys $slow] \
    -buf_list $leaf_buffers -max_skew $leaf_max_skew -max_slew $leaf_max_slew -apply_ndr none \
    -distance_between_buffers $span
  detailed_placement
}
estimate_parasitics -placement

# Feed the taps with the slowest leaf trees from their branches, and delay
# the others to their arrival. Each round counts the leaf latency again.
bypass_latest
foreach round {1 2} {
  lassign [tap_entries] entries floor
  tune_pads $entries X $floor
}

# Buffer trees for scan_en and for every reset that reaches many registers.
# Repair of slew and load had strung their buffers in chains up to 35 deep,
# which took 11 ns from the reset pin to the far registers.
source flow/buffer_trees.tcl
set roots {}
foreach inst [$block getInsts] {
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while 1 {
      set driver [lindex [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
      if {$driver eq "" || ![regexp {__(buf|clkbuf|bufbuf|inv|clkinv)_\d+$} [[[$driver getInst] getMaster] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
    dict incr roots [$net getName]
  }
}
rebuild_fanout [[$block findBTerm scan_en] getNet] scan_enable_tree

# test_mode is held by case analysis in every mode, so repair sees no slew on
# its net, which reached 0.92 ns at ss across the die
rebuild_fanout [[$block findBTerm test_mode] getNet] test_mode_tree
set index 0
dict for {name count} $roots {
  if {$count < $fanout_tree_least} continue
  rebuild_fanout [$block findNet $name] reset_tree_$index
  incr index
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# Time the built tree: port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Repair slew and load, then setup and hold at the slow and fast corners
# Repair setup with scan_en held low, as in functional operation and in
# sign-off's functional mode: the enable is static in both modes, and its
# own paths at the core period only hide the real misses from the repair.
# Hold is repaired with it free, so that the shift paths are seen too.
set_case_analysis 0 [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
detailed_placement
check_placement
estimate_parasitics -placement

# Report
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner [list $slow_corner $fast_corner] {
  puts "cts: worst paths at $corner"
  report_checks -path_delay min_max -scene $corner -format end -group_path_count 1
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew}
report_design_area

write_db $checkpoint(cts)
