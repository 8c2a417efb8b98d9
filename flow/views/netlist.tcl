# Netlists of a final layout

source flow/settings.tcl
source flow/finish_settings.tcl
set views $run/views
file mkdir $views
read_db $checkpoint(final)

# Without and with the supply connections
write_verilog $views/amf_$variant.v
write_verilog -include_pwr_gnd $views/amf_${variant}_pg.v
puts "netlist: $views/amf_$variant.v, $views/amf_${variant}_pg.v"
