# Tap cells

source flow/settings.tcl
set stage_input $checkpoint(grid)
source flow/open.tcl

tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

write_db $checkpoint(taps)
