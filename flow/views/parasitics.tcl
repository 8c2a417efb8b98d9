# Parasitics of a final layout at every corner

source flow/settings.tcl
source flow/finish_settings.tcl
set views $run/views
file mkdir $views
read_db $checkpoint(final)

# Extract with the kit's rules for each corner's wires
foreach corner $corners {
  extract_parasitics -ext_model_file $kit/libs.tech/openlane/rules.openrcx.sky130A.$rc_rules($corner).calibre
  write_spef $views/amf_${variant}_$corner.spef
  puts "parasitics: $views/amf_${variant}_$corner.spef"
}
