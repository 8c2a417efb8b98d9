# Pins of the LEF abstract against the final DEF
#   tclsh flow/views/check_abstract.tcl FINAL.def ABSTRACT.lef

source [file join [file dirname [info script]] pins.tcl]

lassign $argv def_file lef_file
if {$lef_file eq ""} {
  puts stderr "usage: tclsh flow/views/check_abstract.tcl FINAL.def ABSTRACT.lef"
  exit 2
}

lassign [def_pins $def_file] die def_pins
lassign [lef_pins $lef_file] size foreign lef_pins
lassign $die x0 y0 x1 y1
puts "abstract: [dict size $def_pins] pins in $def_file, [dict size $lef_pins] in $lef_file"

# Outline, and the GDS at the design's origin
set failures 0
if {$size ne [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]} {
  puts "abstract: FAIL the LEF's size $size is not the die's [expr {$x1 - $x0}] [expr {$y1 - $y0}]"
  incr failures
}
if {$foreign ne [list [expr {-$x0}] [expr {-$y0}]]} {
  puts "abstract: FAIL the LEF's FOREIGN offset $foreign does not reach the design's origin from the die's corner"
  incr failures
}

# Every pin on the same layers in the same boxes, counted from the die's
# lower left corner
set shapes 0
foreach name [lsort -dictionary [dict keys $def_pins]] {
  if {![dict exists $lef_pins $name]} {
    puts "abstract: FAIL $name is missing from the LEF"
    incr failures
    continue
  }
  set expected [lsort [lmap shape [dict get $def_pins $name] {
    lassign $shape layer a b c d
    list $layer [expr {$a - $x0}] [expr {$b - $y0}] [expr {$c - $x0}] [expr {$d - $y0}]
  }]]
  set found [dict get $lef_pins $name]
  if {$expected ne $found} {
    set missing [lmap shape $expected { if {$shape in $found} continue; set shape }]
    set extra [lmap shape $found { if {$shape in $expected} continue; set shape }]
    if {[incr failures] <= 20} {
      puts "abstract: FAIL $name differs: DEF only [lrange $missing 0 2], LEF only [lrange $extra 0 2]"
    }
  }
  incr shapes [llength $expected]
}
foreach name [dict keys $lef_pins] {
  if {![dict exists $def_pins $name]} {
    puts "abstract: FAIL $name is in the LEF but not in the DEF"
    incr failures
  }
}

puts "abstract: [dict size $def_pins] pins and $shapes shapes compared, $failures differences"
if {$failures} { exit 1 }
puts "abstract: $lef_file has the DEF's pins"
