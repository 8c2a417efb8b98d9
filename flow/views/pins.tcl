# Pin shapes of a DEF and of a LEF abstract

# Die and pins of a DEF: {x0 y0 x1 y1} and a dict of each pin's shapes, each
# {layer x0 y0 x1 y1} in database units, turned and moved by its placement.
# Only the header and the PINS section are read.
proc def_pins {file} {
  set stream [open $file]
  set die {}
  set pins {}
  set name ""
  set in_pins 0
  set layers {}
  while {[gets $stream line] >= 0} {
    if {!$in_pins} {
      if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
      }
      if {[regexp {^PINS \d+ ;} $line]} { set in_pins 1 }
      continue
    }
    if {[regexp {^END PINS} $line]} break
    if {[regexp {^\s*- (\S+) } $line -> name]} {
      dict set pins $name {}
      set layers {}
      continue
    }
    if {[regexp {\+ PORT} $line]} { set layers {} }
    if {[regexp {\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer ax ay bx by]} {
      lappend layers [list $layer $ax $ay $bx $by]
    }
    if {[regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> px py orient]} {
      foreach shape $layers {
        dict lappend pins $name [place_shape $shape $px $py $orient]
      }
      set layers {}
    }
  }
  close $stream
  if {![llength $die]} { error "$file: no DIEAREA" }
  if {!$in_pins} { error "$file: no PINS section" }
  dict for {pin shapes} $pins { dict set pins $pin [lsort $shapes] }
  list $die $pins
}

# A shape of a pin, turned by its orientation and moved to its place
proc place_shape {shape px py orient} {
  lassign $shape layer ax ay bx by
  set corners {}
  foreach {dx dy} [list $ax $ay $bx $by] {
    switch $orient {
      N  { lappend corners [expr {$px + $dx}] [expr {$py + $dy}] }
      S  { lappend corners [expr {$px - $dx}] [expr {$py - $dy}] }
      W  { lappend corners [expr {$px - $dy}] [expr {$py + $dx}] }
      E  { lappend corners [expr {$px + $dy}] [expr {$py - $dx}] }
      FN { lappend corners [expr {$px - $dx}] [expr {$py + $dy}] }
      FS { lappend corners [expr {$px + $dx}] [expr {$py - $dy}] }
      FW { lappend corners [expr {$px + $dy}] [expr {$py + $dx}] }
      FE { lappend corners [expr {$px - $dy}] [expr {$py - $dx}] }
      default { error "pin shape turned $orient" }
    }
  }
  lassign $corners x0 y0 x1 y1
  list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]
}

# Size, GDS offset and pins of the one macro of a LEF: {width height},
# {x y} of its FOREIGN statement and a dict of each pin's shapes, each
# {layer x0 y0 x1 y1}, all in database units of the LEF
proc lef_pins {file} {
  set stream [open $file]
  set units ""
  set size {}
  set foreign {0 0}
  set pins {}
  set name ""
  set layer ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*DATABASE MICRONS (\d+)} $line -> units]} continue
    if {[regexp {^\s*FOREIGN\s+\S+\s+(\S+)\s+(\S+)} $line -> x y]} {
      set foreign [list [to_units $x $units] [to_units $y $units]]
      continue
    }
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      set size [list [to_units $width $units] [to_units $height $units]]
      continue
    }
    if {$name eq ""} {
      if {[regexp {^\s*PIN (\S+)\s*$} $line -> name]} { dict set pins $name {} }
      continue
    }
    if {[regexp {^\s*END (\S+)\s*$} $line -> ended] && $ended eq $name} {
      dict set pins $name [lsort [dict get $pins $name]]
      set name ""
      continue
    }
    if {[regexp {^\s*LAYER (\S+)} $line -> layer]} continue
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      dict lappend pins $name [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { to_units $value $units }]]
    }
  }
  close $stream
  if {$units eq ""} { error "$file: no DATABASE MICRONS" }
  if {![llength $size]} { error "$file: no SIZE" }
  list $size $foreign $pins
}
proc to_units {microns units} {
  expr {int(round($microns * $units))}
}
