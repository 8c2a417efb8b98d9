# Final layout with scan_en cut from its tree, for the scan enable report

source flow/settings.tcl
source flow/finish_settings.tcl
read_db $checkpoint(final)
set block [ord::get_db_block]

# Take the port off its net
set port [$block findBTerm scan_en]
set net [$port getNet]
$net setDoNotTouch 0
$port disconnect
puts "cut scan enable: scan_en taken off [$net getName]"

file mkdir $run/bad_views
write_db $run/bad_views/cut_scan_enable.odb
