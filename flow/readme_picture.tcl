# Small picture of the routed base revision for the README

source flow/settings.tcl
source flow/finish_settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $run/final.def

# Show macros, pins and the signal wires above met1
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/li1" visible false
gui::set_display_controls "Layers/met1" visible false

# Draw about 800 pixels wide
set die [[ord::get_db_block] getDieArea]
save_image -resolution 6.0 \
  -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  [file normalize doc/images/amf-$variant.png]
