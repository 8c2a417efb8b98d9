# Liberty timing model of a final layout at one corner and mode

source flow/views/corner.tcl

write_timing_model -corner $corner -library_name $model_name -cell_name amf $views/$model_name.lib
puts "model: $views/$model_name.lib"
