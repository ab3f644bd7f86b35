# Macro placement and channel blockages, from the data flow
#
# Every macro stands unrotated. The macros block Metal1 to Metal4, and an
# unrotated macro's Metal4 supply pins run north to south, so the Metal5
# straps that feed it leave Metal5 free for east-west signals across it.
# Rotated, the supply pins run east to west and the straps must come down
# from TopMetal1 through stacked vias, which closes Metal5 as well: the first
# global route of a rotated north block left zero-capacity cells over it.
#
# Stream buffers 0 to 3 form the west block, two face-to-face pairs with
# east-west channels from the west pads toward the merge. Stream buffers 4 to
# 7 form the north block, built alike, under the north ingress logic and east
# of the west block; its channels open to the west, toward the merge, and to
# the east. The merge and window sit below and between the blocks, the
# cluster buffer on the east edge and the record FIFO at the south-east
# corner, both with their pins facing north to their logic. The halos are
# kept by cutting the rows around each macro (rows.tcl), so the power grid
# and the placer see the macros' own outlines.

package require json

set plan_file [open $::env(FLOORPLAN_PLAN)]
set plan [json::json2dict [read $plan_file]]
close $plan_file

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set halo [dict get $plan halo_um]

# Macros by name, as the netlist escapes them
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] $inst
  }
}

proc macro_size {inst orient} {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[string match *90 $orient] || $orient eq "R270"} {
    return [list $height $width]
  }
  return [list $width $height]
}

# Lower-left corners in core coordinates, snapped to the site and row grid
proc place_at {inst orient x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {floor($x / 0.48 + 1e-6) * 0.48 + [ord::dbu_to_microns [$core xMin]]}]
  set y [expr {floor($y / 3.78 + 1e-6) * 3.78 + [ord::dbu_to_microns [$core yMin]]}]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  utl::info FLW 910 [format "%-44s %-5s at %8.2f %8.2f" [$inst getName] $orient $x $y]
}

# Block geometry: each face-to-face channel holds the capture flops at the
# macro pins between two halos, the logic at both channel ends sits outside
# the block, and backs of macros meet over one halo width
set ingress_depth 160.0
set channel 120.0
set back_gap $halo
set block_gap 200.0

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

set west {}
set north {}
foreach entry [lsort -command {apply {{a b} {expr {[dict get $a slot] - [dict get $b slot]}}}} \
    [dict get $plan macros]] {
  set name [dict get $entry instance]
  if {![dict exists $macros $name]} {
    utl::error FLW 911 "Macro $name of the plan is not in the netlist."
  }
  set inst [dict get $macros $name]
  set orient [dict get $entry orient]
  lassign [macro_size $inst $orient] width height
  switch [dict get $entry block] {
    west {
      lappend west [list $inst $orient $width $height]
    }
    north {
      lappend north [list $inst $orient $width $height]
    }
    east {
      set cluster [list $inst $orient $width $height]
    }
    south_east {
      set record [list $inst $orient $width $height]
    }
  }
}

# West block, centred on the west side: pairs face each other across a
# channel, and pairs stand back to back
set west_width [lindex $west 0 2]
set macro_height [lindex $west 0 3]
set west_height [expr {4 * $macro_height + 2 * $channel + $back_gap}]
set y [snap_up [expr {($core_height - $west_height) / 2.0}] 3.78]
set west_rows {}
foreach macro $west space [list $channel $back_gap $channel 0] {
  lassign $macro inst orient width height
  place_at $inst $orient $ingress_depth $y
  lappend west_rows $y
  set y [snap_up [expr {$y + $height + $space}] 3.78]
}

# North block, a stack like the west block, under the north ingress logic
# and one block gap east of the west block's read end
set north_x [snap_up [expr {$ingress_depth + $west_width + $block_gap}] 0.48]
set north_width [lindex $north 0 2]
set north_height [expr {4 * [lindex $north 0 3] + 2 * $channel + $back_gap}]
set y [expr {floor(($core_height - $ingress_depth - $north_height) / 3.78) * 3.78}]
set north_rows {}
foreach macro $north space [list $channel $back_gap $channel 0] {
  lassign $macro inst orient width height
  place_at $inst $orient $north_x $y
  lappend north_rows $y
  set y [snap_up [expr {$y + $height + $space}] 3.78]
}

# Record FIFO at the south-east corner. It stands one halo above the core
# edge, so the routes from the south pads under it pass clear of cells.
lassign $record inst orient width height
set record_x [expr {$core_width - $width}]
place_at $inst $orient $record_x [snap_up $halo 3.78]
set record_top [expr {$halo + $height}]

# Cluster buffer on the east edge, one channel above the record FIFO and
# below the north block's east mouths, beside the matcher. The record FIFO's
# pins face the cluster buffer's back, so the channel between them holds rows
# for the FIFO's capture cells, as in the stream buffers' channels. With only
# two halos between them (run r11) no row was left there: the nearest row
# stood about 270 um from the FIFO's read data pins, which then carried up to
# 204 fF against their 64 fF limit.
lassign $cluster inst orient width height
set cluster_x [expr {$core_width - $width}]
set cluster_y [snap_up [expr {$record_top + $channel}] 3.78]
place_at $inst $orient $cluster_x $cluster_y

# Every macro inside the core, and no two closer than one halo
set placed [dict values $macros]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 912 "[$inst getName] lies outside the core: the core is too small for this plan."
  }
  foreach other [lrange $placed [expr {[lsearch $placed $inst] + 1}] end] {
    set other_box [$other getBBox]
    set apart [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax],
                         [$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    if {$apart < [ord::microns_to_dbu $halo] - 1} {
      utl::error FLW 913 "[$inst getName] and [$other getName] are closer than one halo."
    }
  }
}

# Soft blockages over both mouths of each face-to-face channel, so that the
# placer leaves the wiring room where the channel meets the logic outside
set mouth 50.0
proc soft_blockage {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
  set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu [expr {$core_x + $x0}]] [ord::microns_to_dbu [expr {$core_y + $y0}]] \
    [ord::microns_to_dbu [expr {$core_x + $x1}]] [ord::microns_to_dbu [expr {$core_y + $y1}]]]
  $blockage setSoft
}
foreach lower {0 2} {
  set y0 [expr {[lindex $west_rows $lower] + $macro_height + $halo}]
  set y1 [expr {[lindex $west_rows [expr {$lower + 1}]] - $halo}]
  soft_blockage $ingress_depth $y0 [expr {$ingress_depth + $mouth}] $y1
  soft_blockage [expr {$ingress_depth + $west_width - $mouth}] $y0 [expr {$ingress_depth + $west_width}] $y1
}
foreach lower {0 2} {
  set y0 [expr {[lindex $north_rows $lower] + $macro_height + $halo}]
  set y1 [expr {[lindex $north_rows [expr {$lower + 1}]] - $halo}]
  soft_blockage $north_x $y0 [expr {$north_x + $mouth}] $y1
  soft_blockage [expr {$north_x + $north_width - $mouth}] $y0 [expr {$north_x + $north_width}] $y1
}
