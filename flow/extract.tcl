# Parasitics of a routed stage

source flow/settings.tcl
source flow/finish_settings.tcl
set stage [expr {[info exists env(STAGE)] ? $env(STAGE) : "route"}]
set stage_input $checkpoint($stage)
source flow/open.tcl

# One file for each corner, from the kit's rules for its wires
foreach corner $corners {
  extract_parasitics -ext_model_file $kit/libs.tech/openlane/rules.openrcx.sky130A.$rc_rules($corner).calibre
  write_spef $run/${stage}_$corner.spef
  puts "extract: $run/${stage}_$corner.spef"
}
