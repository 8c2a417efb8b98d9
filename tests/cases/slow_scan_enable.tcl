# Final layout with a slow scan_en tree, for the scan enable report

source flow/settings.tcl
source flow/finish_settings.tcl
read_db $checkpoint(final)
set block [ord::get_db_block]

# Make every buffer below scan_en a delay cell
set master [[ord::get_db] findMaster ${cell_lib}__dlygate4sd3_1]
set nets [list [[$block findBTerm scan_en] getNet]]
set swapped 0
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match *__buf_* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 0
    $inst swapMaster $master
    incr swapped
    lappend nets [[$inst findITerm X] getNet]
  }
}
puts "slow scan enable: $swapped buffers below scan_en made delay cells"

file mkdir $run/bad_views
write_db $run/bad_views/slow_scan_enable.odb
