# Picture of the spare clusters

source flow/settings.tcl
source flow/finish_settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $run/final.def

# Show the cells and macros without wires, and the spare cells highlighted
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
select -type Inst -name "spare_*" -highlight 3
set die [[ord::get_db_block] getDieArea]
save_image -resolution 2.0 \
  -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  [file normalize $run/spares.png]
