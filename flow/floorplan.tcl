# Floorplan

source flow/settings.tcl
set stage_input $netlist
source flow/open.tcl

# Measure the cells, each flip-flop at the size of its scan twin
proc area_of {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $fifo_macro} {
    lappend macros $inst
    continue
  }
  set twin [scan_twin $master]
  set cell_area [expr {$cell_area + [area_of [expr {$twin eq "" ? $master : $twin}]]}]
}
set macros [lmap pair [lsort -dictionary -index 0 [lmap macro $macros {list [$macro getName] $macro}]] {lindex $pair 1}]
set macro_master [[lindex $macros 0] getMaster]
set macro_area [expr {[llength $macros] * [area_of $macro_master]}]
puts "floorplan: [llength $macros] macros of [format %.0f $macro_area] um2, cells of [format %.0f $cell_area] um2"

# Size the die for the starting utilization, with taps, as a 3:1 outline.
# A tap of one site stands every two tap distances along each row.
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set tap_share [expr {[ord::dbu_to_microns [[[ord::get_db] findMaster $tap_master] getWidth]] / (2 * $tap_distance)}]
set core_area [expr {($cell_area + $macro_area * (1 - $tap_share)) / ($utilization - $tap_share)}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set linear [expr {2 * $aspect * $margin_y + 2 * $margin_x}]
set die_height [expr {($linear + sqrt($linear ** 2 - 4 * $aspect * (4 * $margin_x * $margin_y - $core_area))) / (2 * $aspect)}]
set rows [expr {int(ceil(($die_height - 2 * $margin_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil(($core_area / $core_height) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Routing tracks from the kit's table
set stream [open $tracks_file]
foreach {layer axis offset pitch} [read $stream] {
  dict set tracks $layer [string tolower $axis] [list $offset $pitch]
}
close $stream
dict for {layer axes} $tracks {
  lassign [dict get $axes x] x_offset x_pitch
  lassign [dict get $axes y] y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um (%d rows)" $die_width $die_height $core_width $core_height $rows]

# Macro strip: one row of macros along the north side below the north band,
# turned so that their long side runs north-south. Even macros face their
# write port east, odd ones are mirrored to face it west, so that each pair
# shares a write channel and each two pairs a read channel. The outer read
# ports get channels of their own at the ends of the strip.
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set macro_width [ord::dbu_to_microns [$macro_master getHeight]]
set macro_height [ord::dbu_to_microns [$macro_master getWidth]]
set macro_y [expr {$core_y + floor(($core_top - $north_band - $macro_height - $core_y) / $row_height) * $row_height}]
set pitch [expr {$macro_width + $channel}]
set index 0
foreach macro $macros {
  set x [expr {$core_x + round(($channel + $index * $pitch) / $site_width) * $site_width}]
  set orientation [expr {$index % 2 ? "MXR90" : "R90"}]
  place_macro -macro_name [$macro getName] -location [list $x $macro_y] -orientation $orientation -exact
  $macro setPlacementStatus FIRM
  puts [format "floorplan: %s at %.2f %.2f %s" [$macro getName] $x $macro_y $orientation]
  incr index
}

# Rows stop short of the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Channels: between the macros and at both ends of the strip
set strip [[lindex $macros 0] getBBox]
set edges [list [$core xMin]]
foreach macro $macros {
  lappend edges [[$macro getBBox] xMin] [[$macro getBBox] xMax]
}
lappend edges [expr {[lindex $edges end] + round($channel * [$tech getDbUnitsPerMicron])}]
set channels {}
foreach {west east} $edges {
  lappend channels [list $west $east]
}

# Registers that face a macro's ports: those driving its write port or read
# address, and those capturing its read data
proc facing_registers {macro pattern} {
  set found {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match $pattern [[$iterm getMTerm] getName]]} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![$master isBlock]} { dict set found $inst 1 }
    }
  }
  dict keys $found
}

# Fence each channel for the registers that face its macro ports, so that the
# read data reaches its capture flops within the macro's load limit. The fence
# also keeps all other logic out. A soft blockage, which the placer counts as
# full, would leave the fenced registers no room.
set held {}
set index 0
foreach macro $macros {
  set write_channel [expr {$index % 2 ? $index : $index + 1}]
  set read_channel [expr {$index % 2 ? $index + 1 : $index}]
  foreach pattern {din0* addr0* csb0 web0 wmask0*} {
    dict lappend held $write_channel {*}[facing_registers $macro $pattern]
  }
  foreach pattern {addr1* csb1 dout1*} {
    dict lappend held $read_channel {*}[facing_registers $macro $pattern]
  }
  incr index
}
dict for {index members} $held {
  lassign [lindex $channels $index] west east
  set region [odb::dbRegion_create $block "channel_$index"]
  odb::dbBox_create $region $west [$strip yMin] $east [$strip yMax]
  $region setRegionType EXCLUSIVE
  set members [lsort -unique $members]
  foreach member $members {
    $region addInst $member
  }
  puts "floorplan: channel $index fenced for [llength $members] registers"
}

# Keep logic out of any channel without a fence
for {set index 0} {$index < [llength $channels]} {incr index} {
  if {[dict exists $held $index]} continue
  lassign [lindex $channels $index] west east
  set blockage [odb::dbBlockage_create $block $west [$strip yMin] $east [$strip yMax]]
  $blockage setSoft
  puts "floorplan: channel $index blocked"
}

write_db $checkpoint(floorplan)
