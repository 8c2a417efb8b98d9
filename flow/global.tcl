# Global placement

source flow/settings.tcl
set stage_input $checkpoint(scan)
source flow/open.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer the ports. buffer_ports passes over test_mode, which the constraints
# hold constant, so it gets its buffer by hand.
buffer_ports
insert_buffer -net [[$block findBTerm test_mode] getNet] -buffer_cell ${cell_lib}__buf_4 \
  -buffer_name test_mode_buffer -net_name test_mode_buffered

# Place for timing at the slow corner
global_placement -timing_driven -density $place_density
report_wns
report_tns

write_db $checkpoint(global)
write_def $build/global.def
