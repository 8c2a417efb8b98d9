# Routing of a few nets with every other wire held

# Route NETS on LAYERS while the wiring of every other net stays exactly as
# it is. The router moves neighbouring wires to make way, so every other
# net is made special for the route, its wiring is set aside and a fixed
# copy of it is put in as special wiring. Afterwards the copies go, and
# each net takes its own wiring and type back, since routing marks the
# nets of the clock tree as clock nets.
proc route_held {nets layers folder} {
  set block [ord::get_db_block]
  set names {}
  foreach net $nets { dict set names [$net getName] 1 }

  # Set every other wire aside behind a fixed copy
  set shapes 0
  set held {}
  set copies {}
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[dict exists $names [$net getName]] || [$net isSpecial]} continue
    $net setSpecial
    set wire [$net getWire]
    lappend held $net $wire [$net getSigType]
    if {$wire eq "NULL"} continue
    set copy [odb::dbSWire_create $net ROUTED]
    lappend copies $copy
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set origin [$via getBBox]
        odb::dbSBox_create $copy $via [expr {[$shape xMin] - [$origin xMin]}] \
          [expr {[$shape yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    $wire detach
  }
  puts "held route: $shapes shapes held, [dict size $names] nets to route on $layers"

  # Route the nets alone
  set_routing_layers -signal $layers
  global_route
  detailed_route -output_drc $folder/held_route_drc.rpt -verbose 1
  set stream [open $folder/held_route_drc.rpt]
  set markers [regexp -all {violation type} [read $stream]]
  close $stream
  if {$markers} { error "held route: $markers routing violations left, see $folder/held_route_drc.rpt" }

  # Give every other net its own wiring back
  foreach copy $copies { odb::dbSWire_destroy $copy }
  foreach {net wire type} $held {
    $net clearSpecial
    $net setSigType $type
    if {$wire ne "NULL"} { $wire attach $net }
  }
  foreach net $nets {
    if {[$net getWire] eq "NULL"} { error "held route: [$net getName] was not routed" }
  }
  puts "held route: [dict size $names] nets routed"
}
