# Picture of the placed design

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $build/placed.def

# Show the cells, macros and pins, without the supply wiring
set die [[ord::get_db_block] getDieArea]
save_image -width 1600 \
  -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  [file normalize $build/placed.png]
