# Timing model with one clock-to-output arc 10% slower, for the model check
#   tclsh tests/cases/slow_model_arc.tcl MODEL.lib SLOW.lib

lassign $argv source target
set stream [open $source]
set text [read $stream]
close $stream

# Find the late rising arc of m_axi_awvalid: the first timing group of the
# pin without an sdf_cond, which marks the early one
set pin [string first {pin("m_axi_awvalid")} $text]
if {$pin < 0} { error "no m_axi_awvalid in $source" }
set at $pin
while 1 {
  set at [string first "timing()" $text $at]
  set table [string first "cell_rise(" $text $at]
  set next [string first "timing()" $text [expr {$at + 1}]]
  if {$at < 0 || $table < 0} { error "no late cell_rise of m_axi_awvalid in $source" }
  if {[string first "sdf_cond" [string range $text $at $table]] < 0} break
  set at $next
}

# Scale its values
set open [string first "values(" $text $table]
set close [string first ")" $text $open]
set values [string range $text $open $close]
set scaled [regsub -all {[0-9]+\.[0-9]+} $values {[format %.5f [expr {\0 * 1.1}]]}]
set scaled [subst -nobackslashes -novariables $scaled]
set text [string replace $text $open $close $scaled]

set stream [open $target w]
puts -nonewline $stream $text
close $stream
puts "slowed the late cell_rise of m_axi_awvalid by 10% in $target"
