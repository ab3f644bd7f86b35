# Spacing of signal wires to the clock trunks' wires on a routed database,
# against the technology LEF's spacing table (width and parallel run
# length), and a patch for flow/eco1/eco1.tcl that routes the nets at fault
# again. The ECO stages hold the trunks aside as routing obstructions, and
# the router keeps only the minimum spacing from an obstruction, however wide
# the wire behind it: beside a trunk wire 0.40 um wide, Metal2 needs 0.24 um
# over a parallel run of more than 1 um, where the router may leave 0.21.
#
# Reads SPACING_SOURCE. With SPACING_PATCH, writes the patch: the nets at
# fault under reroute, and under keep_out one band on each faulty side of a
# trunk wire, as wide as the spacing missing there and 2 um longer than the
# run at each end, which the router sees beside the held trunk. Without it,
# fails when any wire is at fault. Prints each fault.

set db [ord::get_db]
if {[ord::get_db_block] == "NULL"} { read_db $::env(SPACING_SOURCE) }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc wire_boxes {wire} {
  set boxes {}
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                           [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
      } else {
        set box [$shape getBox]
        lappend boxes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Trunk wires by layer, in buckets of 10 um
set bucket [expr {10 * $dbu}]
set trunks [dict create]
set trunk_boxes [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule == "NULL" || [$rule getName] ne "clock_trunk" || [$net getWire] == "NULL"} continue
  dict set trunks [$net getName] 1
  foreach box [wire_boxes [$net getWire]] {
    lassign $box layer x0 y0 x1 y1
    if {[$layer getType] ne "ROUTING"} continue
    set entry [list [$net getName] [$layer getName] $x0 $y0 $x1 $y1]
    for {set bx [expr {($x0 - $bucket) / $bucket}]} {$bx <= ($x1 + $bucket) / $bucket} {incr bx} {
      for {set by [expr {($y0 - $bucket) / $bucket}]} {$by <= ($y1 + $bucket) / $bucket} {incr by} {
        dict lappend trunk_boxes "[$layer getName] $bx $by" $entry
      }
    }
  }
}
if {[dict size $trunks] == 0} { utl::error FLW 970 "trunk spacing: no net with the rule clock_trunk." }

proc micron {value} { return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]] }

# Every other signal wire against the trunk wires near it
set tech [$db getTech]
set faults {}
set checked 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $trunks [$net getName]] || [$net getWire] == "NULL"} continue
  incr checked
  foreach box [wire_boxes [$net getWire]] {
    lassign $box layer x0 y0 x1 y1
    if {[$layer getType] ne "ROUTING"} continue
    set near [dict create]
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
      for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
        set key "[$layer getName] $bx $by"
        if {[dict exists $trunk_boxes $key]} {
          foreach entry [dict get $trunk_boxes $key] { dict set near $entry 1 }
        }
      }
    }
    foreach entry [dict keys $near] {
      lassign $entry trunk layer_name tx0 ty0 tx1 ty1
      if {$layer_name ne [$layer getName]} continue
      set dx [expr {max($tx0 - $x1, $x0 - $tx1)}]
      set dy [expr {max($ty0 - $y1, $y0 - $ty1)}]
      if {$dx > 0 && $dy > 0} {
        set gap [expr {hypot($dx, $dy)}]
        set run 0
        set side corner
      } elseif {$dx > 0} {
        set gap $dx
        set run [expr {min($ty1, $y1) - max($ty0, $y0)}]
        set side [expr {$x0 >= $tx1 ? "east" : "west"}]
      } elseif {$dy > 0} {
        set gap $dy
        set run [expr {min($tx1, $x1) - max($tx0, $x0)}]
        set side [expr {$y0 >= $ty1 ? "north" : "south"}]
      } else {
        continue
      }
      set width [expr {max(min($tx1 - $tx0, $ty1 - $ty0), min($x1 - $x0, $y1 - $y0))}]
      set need [$layer getSpacing $width $run]
      if {$gap >= $need} continue
      lappend faults [list [$net getName] $trunk $layer_name $side $gap $need $run $tx0 $ty0 $tx1 $ty1 $x0 $y0 $x1 $y1]
    }
  }
}

set nets [dict create]
set bands {}
set reach [expr {2 * $dbu}]
foreach fault $faults {
  lassign $fault name trunk layer_name side gap need run tx0 ty0 tx1 ty1 x0 y0 x1 y1
  puts "FAULT $layer_name: $name at [micron $gap] um from trunk $trunk ($side side, at least [micron $need] um over a run of [micron $run] um), wire ([micron $x0], [micron $y0]) to ([micron $x1], [micron $y1])"
  dict set nets $name 1
  set band [expr {$need - [[$tech findLayer $layer_name] getSpacing]}]
  if {$band <= 0} continue
  set lo_y [expr {max($ty0, $y0 - $reach)}]
  set hi_y [expr {min($ty1, $y1 + $reach)}]
  set lo_x [expr {max($tx0, $x0 - $reach)}]
  set hi_x [expr {min($tx1, $x1 + $reach)}]
  switch $side {
    east  { lappend bands [list $layer_name [micron $tx1] [micron $lo_y] [micron [expr {$tx1 + $band}]] [micron $hi_y]] }
    west  { lappend bands [list $layer_name [micron [expr {$tx0 - $band}]] [micron $lo_y] [micron $tx0] [micron $hi_y]] }
    north { lappend bands [list $layer_name [micron $lo_x] [micron $ty1] [micron $hi_x] [micron [expr {$ty1 + $band}]]] }
    south { lappend bands [list $layer_name [micron $lo_x] [micron [expr {$ty0 - $band}]] [micron $hi_x] [micron $ty0]] }
  }
}
puts "trunk spacing: [dict size $trunks] trunk nets, $checked signal nets checked, [llength $faults] faults on [dict size $nets] nets"

if {[info exists ::env(SPACING_PATCH)]} {
  set stream [open $::env(SPACING_PATCH) w]
  set names [lmap name [dict keys $nets] { format {"%s"} [string map {\\ \\\\ \" \\\"} $name] }]
  set keep [lmap band $bands { format {["%s", %s, %s, %s, %s]} {*}$band }]
  puts $stream "{\"nets\": \[\], \"cells\": \[\], \"connect\": \[\], \"remove\": \[\],"
  puts $stream " \"reroute\": \[[join $names ", "]\],"
  puts $stream " \"keep_out\": \[[join $keep ", "]\]}"
  close $stream
} elseif {[llength $faults] > 0} {
  utl::error FLW 971 "trunk spacing: [llength $faults] signal wires closer to a clock trunk than the spacing table allows."
}
