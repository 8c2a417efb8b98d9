# Clock trunk with one tap delayed, for the tap check

source flow/settings.tcl
source flow/finish_settings.tcl
set stage_input $checkpoint(trunk)
source flow/open.tcl

# Put three slow delay cells ahead of the first tap
set tap [lindex [lsort [lmap inst [$block getInsts] {
  expr {[string match clk_tap_* [$inst getName]] ? [$inst getName] : [continue]}
}]] 0]
set master [[ord::get_db] findMaster ${cell_lib}__clkdlybuf4s50_1]
[$block findInst $tap] setDoNotTouch 0
set input [[$block findInst $tap] findITerm A]
set feed [$input getNet]
$feed setDoNotTouch 0
$input disconnect
lassign [[$block findInst $tap] getLocation] x y
for {set index 0} {$index < 3} {incr index} {
  set cell [odb::dbInst_create $block $master late_tap_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $feed
  set feed [odb::dbNet_create $block late_tap_${index}_out]
  [$cell findITerm X] connect $feed
}
$input connect $feed
puts "late tap: $tap behind three delay cells"
write_db $run/late_tap.odb
