# Final layout with one cloned clock gate on another gate's enable, for the
# equivalence check of the final netlist

source flow/settings.tcl
read_db $env(CHECKPOINT)
set block [ord::get_db_block]

# The first clone, and the first gate of another enable
set clone ""
set other_net ""
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GATE] getNet]
  if {$clone eq "" && [string match *_clone_1 [$inst getName]]} {
    set clone $inst
  }
}
if {$clone eq ""} { error "swap gate enable: no cloned clock gate" }
set clone_net [[$clone findITerm GATE] getNet]
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GATE] getNet]
  if {$net ne "NULL" && [$net getName] ne [$clone_net getName]} {
    set other_net $net
    break
  }
}
if {$other_net eq ""} { error "swap gate enable: no second enable" }
set gate [$clone findITerm GATE]
$gate disconnect
$gate connect $other_net
puts "swap gate enable: [$clone getName] from [$clone_net getName] to [$other_net getName]"
write_db $env(DAMAGED)
