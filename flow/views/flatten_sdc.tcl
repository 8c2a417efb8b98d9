# Constraints of one mode in one file
#   tclsh flow/views/flatten_sdc.tcl MODE.sdc OUTPUT.sdc

lassign $argv source_file output_file
if {$output_file eq ""} {
  puts stderr "usage: tclsh flow/views/flatten_sdc.tcl MODE.sdc OUTPUT.sdc"
  exit 2
}

# Put each file that an SDC sources beside itself in place of the source
# line. Other sources, such as the sign-off helper that the port budgets
# call, stay as they are.
proc flatten {file} {
  set stream [open $file]
  set lines [split [read -nonewline $stream] "\n"]
  close $stream
  set text {}
  foreach line $lines {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
      lappend text {*}[flatten [file join [file dirname $file] $name]]
      puts "flatten: $name into [file tail $file]"
    } else {
      lappend text $line
    }
  }
  return $text
}

set text [flatten $source_file]
if {[lsearch -regexp $text {info script}] >= 0} {
  error "$source_file: a source line is left that names its own folder"
}
set stream [open $output_file w]
puts $stream [join $text "\n"]
close $stream
puts "flatten: $output_file"
