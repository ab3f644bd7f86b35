# Scan chains, clock trunks and tap nets ahead of the tree builder

source $::env(BACKEND_SCRIPTS)/set_rc.tcl

# Chains go in first, while the scan inputs are still open
if {[info exists ::env(SCAN_STITCH_TCL)] && $::env(SCAN_STITCH_TCL) ne ""} {
  source $::env(SCAN_STITCH_TCL)
}

namespace eval trunk {
  variable buffer sg13g2_buf_16
  variable step_um 1500.0
  variable rows {}
  variable gate_sinks 4
  variable gate_span_um 100.0
  variable tap_sinks {}
}

proc trunk::um {value} { return [expr {$value / 1000.0}] }
proc trunk::dbu {value} { return [expr {round($value * 1000)}] }

proc trunk::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc trunk::position {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc trunk::centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [position $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $iterms]
  return [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
}

# Rows mark where a buffer can stand: the floorplan cuts them around every
# macro and its halo.
proc trunk::load_rows {} {
  variable rows
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Nearest point on a row, kept 10 um inside its ends
proc trunk::free_point {point} {
  variable rows
  lassign $point x y
  set best Inf
  set result $point
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$x1 - $x0 < 30000} continue
    set px [expr {min(max($x, $x0 + 10000), $x1 - 10000)}]
    set py [expr {min(max($y, $y0), $y1 - 1)}]
    set gap [expr {abs($px - $x) + abs($py - $y)}]
    if {$gap < $best} {
      set best $gap
      set result [list $px $py]
    }
  }
  return $result
}

proc trunk::blocked {point} {
  lassign [free_point $point] px py
  lassign $point x y
  return [expr {abs($px - $x) + abs($py - $y) > 2000}]
}

# An L-shaped path from start to end, the leg with fewer blocked stretches
# first, sampled every 10 um
proc trunk::path {start end} {
  lassign $start x0 y0
  lassign $end x1 y1
  set best ""
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    set samples {}
    set blocked 0
    foreach {from to} [list $start $corner $corner $end] {
      lassign $from ax ay
      lassign $to bx by
      set length [expr {abs($bx - $ax) + abs($by - $ay)}]
      set count [expr {max(1, int($length / 10000))}]
      for {set i 0} {$i < $count} {incr i} {
        set point [list [expr {round($ax + ($bx - $ax) * double($i) / $count)}] \
                        [expr {round($ay + ($by - $ay) * double($i) / $count)}]]
        lappend samples $point
        incr blocked [blocked $point]
      }
    }
    lappend samples $end
    if {$best eq "" || $blocked < $least} {
      set best $samples
      set least $blocked
    }
  }
  return $best
}

# The buffer is named after its output net with "_buf" added: a netlist
# cannot give an instance and a wire the same name.
proc trunk::add_buffer {name point input} {
  variable buffer
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] ${name}_buf]
  if {$inst == "NULL"} { utl::error FLW 921 "Clock trunk: instance ${name}_buf exists already." }
  lassign [free_point $point] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

# Buffers from the net's driver to the end point, one every step along the
# path, standing on the nearest row. A path from a pad first enters the core
# straight across the pad's inner edge. Returns the last buffer's output net.
proc trunk::run {name net end} {
  variable step_um
  set drive [driver $net]
  set start [position $drive]
  set pad [$drive getInst]
  if {[[$pad getMaster] getType] eq "PAD_INPUT" || [[$pad getMaster] getType] eq "PAD"} {
    set pin [$drive getBBox]
    set from [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    lassign $from px py
    lassign $start cx cy
    set dx [expr {$px == $cx ? 0 : ($px > $cx ? 1 : -1)}]
    set dy [expr {$py == $cy ? 0 : ($py > $cy ? 1 : -1)}]
    if {abs($px - $cx) < abs($py - $cy)} { set dx 0 } else { set dy 0 }
    set entry $from
    while {[blocked $entry]} {
      set entry [list [expr {[lindex $entry 0] + $dx * 10000}] [expr {[lindex $entry 1] + $dy * 10000}]]
    }
    set samples [concat [list $from] [path $entry $end]]
  } else {
    set samples [path $start $end]
  }
  set lengths {}
  set total 0
  set previous [lindex $samples 0]
  foreach point [lrange $samples 1 end] {
    incr total [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    lappend lengths $total
    set previous $point
  }
  set travelled 0
  set next 0
  set index 0
  foreach point [lrange $samples 1 end-1] travelled [lrange $lengths 0 end-1] {
    if {$travelled < $next || $total - $travelled < [dbu $step_um] / 4 || [blocked $point]} continue
    set net [add_buffer ${name}_$index $point $net]
    incr index
    set next [expr {$travelled + [dbu $step_um]}]
  }
  return [add_buffer ${name}_$index $end $net]
}

proc trunk::sinks {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend result $iterm }
  }
  return $result
}

proc trunk::move_sinks {sinks net} {
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
}

proc trunk::span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [position $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
               [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Halves of a gate's registers, split across the longer side at the median,
# until each group is small and close
proc trunk::groups {sinks} {
  variable gate_sinks
  variable gate_span_um
  lassign [span $sinks] dx dy
  if {[llength $sinks] <= $gate_sinks && $dx + $dy <= [dbu $gate_span_um]} { return [list $sinks] }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set keyed [lmap iterm $sinks { list [lindex [position $iterm] $axis] $iterm }]
  set ordered [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
  set half [expr {[llength $ordered] / 2}]
  return [concat [groups [lrange $ordered 0 [expr {$half - 1}]]] [groups [lrange $ordered $half end]]]
}

# Clock gates go to their registers. Each gate is copied so that every copy
# drives at most four registers within 100 um, and stands among them: the
# kit has only a size-1 gate, whose output rises in about 4 ns/pF, and with
# eight registers over 250 um half the register clock pins saw more than
# 150 ps at the typical corner (run r04). A
# gate whose registers spread over the die hangs a long, deep tree below its
# own delay, which the tree builder does not balance against the ungated
# registers.
proc trunk::clone_gates {} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output != "NULL" && [$output getNet] != "NULL"} { lappend gates $inst }
  }
  set copies 0
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set parts [groups [sinks $net]]
    set index 0
    foreach part $parts {
      lassign [centroid $part] x y
      if {$index == 0} {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          }
        }
        set part_net [odb::dbNet_create $block "[$net getName]_copy_$index"]
        $part_net setSigType CLOCK
        [$copy findITerm GCLK] connect $part_net
        move_sinks $part $part_net
        incr copies
      }
      lassign [free_point [list $x $y]] px py
      $copy setLocation [expr {$px - [[$copy getMaster] getWidth] / 2}] $py
      $copy setPlacementStatus PLACED
      incr index
    }
  }
  puts "Clock gates: [llength $gates] gates, $copies copies added"
  return $copies
}

# test_mode reaches every clock gate copy. The flow leaves a net under case
# analysis unbuffered, so its pins get a tree of their own, in the order of
# a Hilbert curve over the core so that each group of eight is close.
proc trunk::test_mode_tree {} {
  set block [ord::get_db_block]
  set net [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
  set core [$block getCoreArea]
  set span [expr {max([$core dx], [$core dy]) / 1023.0}]
  set keyed {}
  foreach iterm [sinks $net] {
    lassign [position $iterm] x y
    set gx [expr {min(max(int(($x - [$core xMin]) / $span), 0), 1023)}]
    set gy [expr {min(max(int(($y - [$core yMin]) / $span), 0), 1023)}]
    lappend keyed [list [scan::hilbert $gx $gy] $iterm]
  }
  set loads [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
  if {[llength $loads] <= 8} return
  foreach iterm $loads { $iterm disconnect }
  [scan::enable_tree 0 $loads test_mode] connect $net
  puts "test_mode: [llength $loads] pins behind a buffer tree"
}

proc trunk::report {channel clock nets} {
  foreach net $nets {
    set drive [driver $net]
    lassign [position $drive] x y
    puts $channel [format "%-9s %-28s %-14s %8.1f %8.1f %5d" $clock [$net getName] \
      [[[$drive getInst] getMaster] getName] [um $x] [um $y] [expr {[llength [$net getITerms]] - 1}]]
  }
}

proc trunk::build {} {
  set block [ord::get_db_block]
  load_rows
  set copies [clone_gates]
  test_mode_tree

  set roots [dict create]
  foreach clock {clk_core clk_sys clk_ring} {
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
      set output [[$iterm getInst] findITerm p2c]
      if {$output != "NULL"} { dict set roots $clock [$output getNet] }
    }
    if {![dict exists $roots $clock]} { utl::error FLW 922 "Clock trunk: no input pad on $clock." }
  }

  # clk_core: from the south pad to the centroid of its sinks, where the
  # merge unit and the window sit, and one tap for the whole tree there
  set root [dict get $roots clk_core]
  set sinks [sinks $root]
  set target [free_point [centroid $sinks]]
  set core_tap [run clk_core_trunk $root $target]
  move_sinks $sinks $core_tap
  set taps [list $core_tap]

  # clk_sys: from the east pad to the die centre, then one branch to each
  # group of its sinks: west and north ingress, the east calorimeter
  # receiver and the south readout
  set root [dict get $roots clk_sys]
  set sinks [sinks $root]
  set groups [dict create west {} north {} east {} south {}]
  set others {}
  foreach iterm $sinks {
    set name [[$iterm getInst] getName]
    if {[regexp {stream\\?\[([0-7])\\?\]} $name -> stream]} {
      dict lappend groups [expr {$stream < 4 ? "west" : "north"}] $iterm
    } elseif {[string match *u_cal_rx* $name]} {
      dict lappend groups east $iterm
    } elseif {[string match *u_readout* $name]} {
      dict lappend groups south $iterm
    } else {
      lappend others $iterm
    }
  }
  set centres [dict create]
  dict for {group members} $groups {
    if {[llength $members] == 0} { utl::error FLW 923 "Clock trunk: no clk_sys sinks in the $group group." }
    dict set centres $group [centroid $members]
  }
  foreach iterm $others {
    set point [position $iterm]
    set nearest ""
    dict for {group centre} $centres {
      set gap [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}]
      if {$nearest eq "" || $gap < $least} {
        set nearest $group
        set least $gap
      }
    }
    dict lappend groups $nearest $iterm
  }
  set die [$block getDieArea]
  set centre [free_point [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]]
  set branch [run clk_sys_trunk $root $centre]
  dict for {group members} $groups {
    set tap [run clk_sys_$group $branch [free_point [centroid $members]]]
    move_sinks $members $tap
    lappend taps $tap
  }

  # clk_ring: a stock tree from one tap at its registers
  set root [dict get $roots clk_ring]
  set moved [sinks $root]
  set ring_tap [run clk_ring_tap $root [free_point [centroid $moved]]]
  move_sinks $moved $ring_tap
  lappend taps $ring_tap

  # Listed nets get a tree each. The gates drive their few registers directly.
  # Each tap's sinks are kept, so that the step after the tree can find a
  # sink that the tree builder left unconnected.
  variable tap_sinks
  set tap_sinks [dict create]
  foreach tap $taps {
    dict set tap_sinks [$tap getName] [lmap iterm [sinks $tap] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  }
  set clk_nets [lmap tap $taps { $tap getName }]
  if {![info exists ::env(CTS_ARGS)]} { utl::error FLW 924 "Clock trunk: CTS_ARGS is not set." }
  # The tree builder splits the names at blanks, so they go in unquoted
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $clk_nets]}"

  set channel [open $::env(REPORTS_DIR)/clock_trunks.rpt w]
  puts $channel [format "%-9s %-28s %-14s %8s %8s %5s" clock net driver x_um y_um loads]
  set built {}
  foreach net [$block getNets] {
    if {[regexp {^clk_(core|sys|ring)_} [$net getName]]} { lappend built $net }
  }
  report $channel trunk $built
  puts $channel "clock gate copies: $copies"
  close $channel
  puts "Clock trunks: [llength $built] buffers, [llength $clk_nets] nets for the tree builder"
}

trunk::build
