# Filler and the final layout

source flow/settings.tcl
source flow/finish_settings.tcl
set stage_input $checkpoint(eco)
source flow/open.tcl

# Decap where rows have room, plain fill in the gaps that remain
filler_placement -prefix FILLER_ [concat $decap_cells $fill_cells]
global_connect
check_placement

write_db $checkpoint(final)
write_def $run/final.def
write_verilog $run/final.v
