# Clock tree with a slow root, for the clock report

source flow/settings.tcl
source flow/finish_settings.tcl
set stage_input $checkpoint(cts)
source flow/open.tcl

# Put three slow delay cells between the clock pin and the root
set root [$block findInst clk_root]
set master [[ord::get_db] findMaster ${cell_lib}__clkdlybuf4s50_1]
$root setDoNotTouch 0
set input [$root findITerm A]
set feed [$input getNet]
$input disconnect
lassign [$root getLocation] x y
for {set index 0} {$index < 3} {incr index} {
  set cell [odb::dbInst_create $block $master late_root_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $feed
  set feed [odb::dbNet_create $block late_root_${index}_out]
  [$cell findITerm X] connect $feed
}
$input connect $feed
puts "late root: clk_root behind three delay cells"
write_db $run/late_root.odb
