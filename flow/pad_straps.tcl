# Supply pad entries into the core ring
#
# Only the five VDD and five VSS pads feed the ring. Every pad carries both
# rails along the pad ring, so the grid joins the ring to the supply pads alone
# and leaves the signal pads' rails to the pad ring. Each entry is a 20 um
# strap (105 mA of TopMetal1, 112 mA of TopMetal2, for the 84 mA of a pad
# entry in pdn.tcl) with a TopVia2 array where it meets its ring line.
#
# The pad rails run on TopMetal1 with VDD outside VSS, and VDD pads bring VDD
# up on TopMetal2 too. A strap starts on its pin's layer and changes to the
# other top layer before it would cross the other rail's ring line on the
# same layer.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set strap_width [ord::microns_to_dbu 20.0]
set clearance [ord::microns_to_dbu 2.0]
set step [ord::microns_to_dbu 1.0]

# Shapes in side coordinates: along the side, and depth from the die edge
proc to_side {side x0 y0 x1 y1} {
  set die [[ord::get_db_block] getDieArea]
  switch $side {
    south { return [list $x0 $x1 $y0 $y1] }
    north { return [list $x0 $x1 [expr {[$die yMax] - $y1}] [expr {[$die yMax] - $y0}]] }
    west { return [list $y0 $y1 $x0 $x1] }
    east { return [list $y0 $y1 [expr {[$die xMax] - $x1}] [expr {[$die xMax] - $x0}]] }
  }
}

proc from_side {side a0 a1 d0 d1} {
  set die [[ord::get_db_block] getDieArea]
  switch $side {
    south { return [list $a0 $d0 $a1 $d1] }
    north { return [list $a0 [expr {[$die yMax] - $d1}] $a1 [expr {[$die yMax] - $d0}]] }
    west { return [list $d0 $a0 $d1 $a1] }
    east { return [list [expr {[$die xMax] - $d1}] $a0 [expr {[$die xMax] - $d0}] $a1] }
  }
}

# Pin shapes of a pad on one layer, in side coordinates
proc pin_shapes {inst pin layer side} {
  set master [$inst getMaster]
  set height [$master getHeight]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set shapes {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne $layer} {
        continue
      }
      set corners {}
      foreach {x y} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
        switch [$inst getOrient] {
          R0 { lappend corners [expr {$x0 + $x}] [expr {$y0 + $y}] }
          MX { lappend corners [expr {$x0 + $x}] [expr {$y0 + $height - $y}] }
          R90 { lappend corners [expr {$x0 + $height - $y}] [expr {$y0 + $x}] }
          MXR90 { lappend corners [expr {$x0 + $y}] [expr {$y0 + $x}] }
        }
      }
      lassign $corners ax ay bx by
      lappend shapes [to_side $side [expr {min($ax, $bx)}] [expr {min($ay, $by)}] \
        [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
    }
  }
  return $shapes
}

# The innermost of a pin's shapes, the one that faces the core
proc inner_shape {shapes} {
  set best {}
  foreach shape $shapes {
    if {$best eq "" || [lindex $shape 3] > [lindex $best 3]} {
      set best $shape
    }
  }
  return $best
}

# Grid shapes of a net on one layer, in side coordinates
proc grid_shapes {net layer side {wires_only 0}} {
  set shapes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {$wires_only} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {[lsearch $layers $layer] < 0} {
          continue
        }
      } elseif {[[$box getTechLayer] getName] ne $layer} {
        continue
      }
      lappend shapes [to_side $side [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# The ring line of a net along one side: the long shape outside the core
proc ring_line {net layer side core_depth side_length} {
  foreach shape [grid_shapes $net $layer $side] {
    lassign $shape a0 a1 d0 d1
    if {$a1 - $a0 > $side_length / 2 && $d1 <= $core_depth} {
      return $shape
    }
  }
  utl::error FLW 920 "No $layer ring line of $net on the $side side."
}

proc clear_of {segment obstacles clearance} {
  lassign $segment a0 a1 d0 d1
  foreach shape $obstacles {
    lassign $shape b0 b1 e0 e1
    if {$a0 < $b1 + $clearance && $b0 < $a1 + $clearance && $d0 < $e1 + $clearance && $e0 < $d1 + $clearance} {
      return 0
    }
  }
  return 1
}

proc clear_or_merged {segment shapes clearance} {
  lassign $segment a0 a1 d0 d1
  foreach shape $shapes {
    lassign $shape b0 b1 e0 e1
    set merged [expr {$a0 <= $b1 && $b0 <= $a1 && $d0 <= $e1 && $e0 <= $d1}]
    if {!$merged && ![clear_of $segment [list $shape] $clearance]} {
      return 0
    }
  }
  return 1
}

# TopVia2 cut arrays of a net, in side coordinates
proc grid_cuts {net side} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
        lappend boxes [to_side $side [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# The largest part of a region that keeps a margin from every box
proc trim {region boxes margin} {
  foreach box $boxes {
    lassign $region a0 a1 d0 d1
    lassign $box b0 b1 e0 e1
    set b0 [expr {$b0 - $margin}]
    set b1 [expr {$b1 + $margin}]
    set e0 [expr {$e0 - $margin}]
    set e1 [expr {$e1 + $margin}]
    if {$a0 >= $b1 || $b0 >= $a1 || $d0 >= $e1 || $e0 >= $d1} {
      continue
    }
    set best {}
    set best_area 0
    foreach part [list [list $a0 [expr {min($a1, $b0)}] $d0 $d1] [list [expr {max($a0, $b1)}] $a1 $d0 $d1] \
      [list $a0 $a1 $d0 [expr {min($d1, $e0)}]] [list $a0 $a1 [expr {max($d0, $e1)}] $d1]] {
      lassign $part p0 p1 q0 q1
      set area [expr {max(0, $p1 - $p0) * max(0, $q1 - $q0)}]
      if {$area > $best_area} {
        set best $part
        set best_area $area
      }
    }
    if {$best eq ""} {
      return {}
    }
    set region $best
  }
  return $region
}

# TopVia2 array filling the overlap of two shapes, in side coordinates. A strap
# merged into a grid shape of its own rail can overlap one of the grid's TopVia2
# arrays, so the array keeps to the part of the overlap that stays clear of
# those: cuts of two arrays on one spot fuse into odd shapes (TV2.a, TV2.b).
proc add_via {swire side overlap} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set cut 900
  set spacing 1060
  set enclosure 550
  # Every array keeps 0.5 um of metal around its cuts (TV2.c, TV2.d), so a
  # margin of 10 nm to its outline leaves 1.06 um between cuts.
  set overlap [trim $overlap [grid_cuts [[$swire getNet] getName] $side] [expr {$spacing - $enclosure - 500}]]
  if {$overlap eq ""} {
    return 0
  }
  lassign [from_side $side {*}$overlap] x0 y0 x1 y1
  set columns [expr {($x1 - $x0 - 2 * $enclosure + $spacing) / ($cut + $spacing)}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure + $spacing) / ($cut + $spacing)}]
  if {$columns < 1 || $rows < 1} {
    return 0
  }
  set name "pad_entry_via_${columns}x${rows}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    set params [odb::new_dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $spacing
    $params setYCutSpacing $spacing
    $params setXBottomEnclosure $enclosure
    $params setYBottomEnclosure $enclosure
    $params setXTopEnclosure $enclosure
    $params setYTopEnclosure $enclosure
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $via setViaParams $params
    $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
  }
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
  return [expr {$rows * $columns}]
}

proc overlap {a b} {
  return [list [expr {max([lindex $a 0], [lindex $b 0])}] [expr {min([lindex $a 1], [lindex $b 1])}] \
    [expr {max([lindex $a 2], [lindex $b 2])}] [expr {min([lindex $a 3], [lindex $b 3])}]]
}

set sides {R0 south MX north R90 east MXR90 west}
set entries 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "PAD_POWER"} {
    continue
  }

  # The pad's own rail is the one whose pin reaches the bond pad
  set side [dict get $sides [$inst getOrient]]
  set box [$inst getBBox]
  set outer_edge [lindex [to_side $side [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 2]
  set net ""
  foreach pin {vdd vss} {
    foreach shape [pin_shapes $inst $pin TopMetal1 $side] {
      if {[lindex $shape 2] <= $outer_edge + 1} {
        set net [string toupper $pin]
      }
    }
  }
  if {$net eq ""} {
    continue
  }

  lassign [to_side $side [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_a0 die_a1
  lassign [to_side $side [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_a0 core_a1 core_depth
  set side_length [expr {$core_a1 - $core_a0}]
  if {$side eq "south" || $side eq "north"} {
    set line_layer TopMetal2
    set other_layer TopMetal1
  } else {
    set line_layer TopMetal1
    set other_layer TopMetal2
  }
  set own_line [ring_line $net $line_layer $side $core_depth $side_length]
  set other_net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set other_line [ring_line $other_net $line_layer $side $core_depth $side_length]
  if {$net eq "VSS" && [lindex $own_line 2] < [lindex $other_line 2]} {
    utl::error FLW 924 "The VSS ring line lies outside the VDD line: the pad entries expect VDD outside."
  }

  # Segments of the strap: layer and depth range
  if {$net eq "VDD"} {
    set pin [inner_shape [pin_shapes $inst vdd TopMetal2 $side]]
    set segments [list [list TopMetal2 [lindex $pin 2] [lindex $own_line 3]]]
  } else {
    set pin [inner_shape [pin_shapes $inst vss TopMetal1 $side]]
    if {$line_layer eq "TopMetal1"} {
      set turn [expr {[lindex $other_line 2] - [ord::microns_to_dbu 5.0]}]
      set segments [list [list TopMetal1 [lindex $pin 2] $turn] \
        [list TopMetal2 [expr {$turn - [ord::microns_to_dbu 12.0]}] [lindex $own_line 3]]]
    } else {
      set segments [list [list TopMetal1 [lindex $pin 2] [lindex $own_line 3]]]
    }
  }

  # Along the side, as near the pad's centre as the grid allows. We look
  # first for a place clear of the own rail's straps and ring lines as well,
  # apart from the ring line that the strap lands on, and only then let the
  # strap merge into one of them. A strap a fraction of a micron beside a
  # grid shape of its own rail leaves a notch (TM1.b, TM2.b), so it either
  # overlaps such a shape or keeps the clearance.
  lassign $pin pin_a0 pin_a1
  set centre [expr {($pin_a0 + $pin_a1) / 2}]
  set half [expr {$strap_width / 2}]
  set obstacles [dict create]
  set own_shapes [dict create]
  foreach layer {TopMetal1 TopMetal2} {
    dict set obstacles $layer [grid_shapes $other_net $layer $side]
    set shapes {}
    foreach shape [grid_shapes $net $layer $side 1] {
      if {$shape ne $own_line} {
        lappend shapes $shape
      }
    }
    dict set own_shapes $layer $shapes
  }
  set chosen ""
  foreach merge {0 1} {
    for {set shift 0} {$shift <= ($pin_a1 - $pin_a0 - $strap_width) / 2} {incr shift $step} {
      foreach a [list [expr {$centre - $shift}] [expr {$centre + $shift}]] {
        set fits 1
        foreach segment $segments {
          lassign $segment layer d0 d1
          set box [list [expr {$a - $half}] [expr {$a + $half}] $d0 $d1]
          if {![clear_of $box [dict get $obstacles $layer] $clearance]} {
            set fits 0
          } elseif {!$merge && ![clear_of $box [dict get $own_shapes $layer] $clearance]} {
            set fits 0
          } elseif {$merge && ![clear_or_merged $box [dict get $own_shapes $layer] $clearance]} {
            set fits 0
          }
        }
        if {$fits} {
          set chosen $a
          break
        }
      }
      if {$chosen ne ""} {
        break
      }
    }
    if {$chosen ne ""} {
      break
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 921 "No room for the supply strap of [$inst getName]."
  }

  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set shapes {}
  foreach segment $segments {
    lassign $segment layer d0 d1
    set shape [list [expr {$chosen - $half}] [expr {$chosen + $half}] $d0 $d1]
    odb::dbSBox_create $swire [$tech findLayer $layer] {*}[from_side $side {*}$shape] STRIPE
    lappend shapes $layer $shape
  }
  set cuts 0
  if {[llength $segments] == 2} {
    incr cuts [add_via $swire $side [overlap [lindex $shapes 1] [lindex $shapes 3]]]
  }
  lassign [lrange $shapes end-1 end] last_layer last_shape
  if {$last_layer ne $line_layer} {
    incr cuts [add_via $swire $side [overlap $last_shape $own_line]]
  }
  incr entries
  utl::info FLW 922 [format "%s enters the %s ring from the %s side (%d TopVia2 cuts)" \
    [$inst getName] $net $side $cuts]
}
utl::info FLW 923 "$entries supply pads feed the core ring."
