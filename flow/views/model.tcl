# Liberty timing model of a final layout at one corner

source flow/views/corner.tcl

write_timing_model -corner $corner -library_name ${name}_$corner -cell_name amf $views/${name}_$corner.lib
puts "model: $views/${name}_$corner.lib"
