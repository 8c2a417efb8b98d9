# One corner and mode of a final layout, for its timing views

source flow/settings.tcl
source flow/finish_settings.tcl
set corner $env(CORNER)
if {$corner ni $corners} { error "corner $corner is none of $corners" }
set mode $env(MODE)
if {$mode ni {func shift}} { error "mode $mode is neither func nor shift" }
set views $run/views
set name amf_$variant
set model_name ${name}_${mode}_$corner

# Libraries of this corner alone
define_corners $corner
read_liberty -corner $corner $kit/libs.ref/$cell_lib/lib/${cell_lib}__$corner.lib
read_liberty -corner $corner $build/views/${fifo_macro}_$corner.lib
read_db $checkpoint(final)

# Read the mode's constraints as signed off, but leave the clock ports
# undriven: a driving cell there would count into every arc of the model,
# and the parent drives the clock with its own tree.
set ::clock_tree_built 1
rename set_driving_cell ::constraint_driving_cell
proc set_driving_cell {args} {
  set clock_ports [get_ports -quiet [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
  set ports [lmap port [lindex $args end] {
    if {$port in $clock_ports} continue
    set port
  }]
  ::constraint_driving_cell {*}[lrange $args 0 end-1] $ports
}
read_sdc constraints/$mode.sdc
rename set_driving_cell {}
rename ::constraint_driving_cell set_driving_cell

# Extracted wires of this corner
read_spef -corner $corner $views/${name}_$corner.spef
