# Scan chains by location, one clock domain each

# The flow sources this inside a procedure, so shared state lives under ::scan.
namespace eval scan {
  variable chains 8
  variable delays {}
  variable first_stage {sync_stage\\?\[0\\?\]}
}

proc scan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc scan::center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan::pad_net {pad pin} {
  set inst [[ord::get_db_block] findInst $pad]
  if {$inst == "NULL"} { utl::error FLW 901 "Scan stitching: no pad $pad." }
  return [[$inst findITerm $pin] getNet]
}

# Clock domain of a flop: its clock pin traced back through buffers,
# inverters, clock gates and the input pad to a clock port. Anything else on
# the way stops the run, because a chain must never mix clocks.
proc scan::domain {net} {
  variable memo
  if {[info exists memo($net)]} { return $memo($net) }
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set result [list [[lindex $bterms 0] getName] 0]
  } else {
    set drive [driver $net]
    if {$drive == "NULL"} { utl::error FLW 902 "Scan stitching: clock net [$net getName] has no driver." }
    set inst [$drive getInst]
    set master [[$inst getMaster] getName]
    switch -regexp -- $master {
      {_buf_} { set result [domain [[$inst findITerm A] getNet]] }
      {_inv_} { lassign [domain [[$inst findITerm A] getNet]] clock inverted
                set result [list $clock [expr {!$inverted}]] }
      {gcp_} { set result [domain [[$inst findITerm CLK] getNet]] }
      {IOPadIn} { set result [domain [[$inst findITerm pad] getNet]] }
      default { utl::error FLW 903 "Scan stitching: clock net [$net getName] passes [$inst getName] ($master)." }
    }
  }
  set memo($net) $result
  return $result
}

# Position of a point along a Hilbert curve over a 1024 by 1024 grid
proc scan::hilbert {x y} {
  set index 0
  for {set side 512} {$side > 0} {set side [expr {$side / 2}]} {
    set rx [expr {($x & $side) > 0}]
    set ry [expr {($y & $side) > 0}]
    incr index [expr {$side * $side * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {1023 - $x}]
        set y [expr {1023 - $y}]
      }
      set swap $x
      set x $y
      set y $swap
    }
  }
  return $index
}

proc scan::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Least total cost of giving chain i the pads of slot assignment($i)
proc scan::assign {cost count} {
  variable best_cost
  variable best_order
  set best_cost Inf
  set best_order {}
  assign_from $cost $count {} 0 0
  return $best_order
}

proc scan::assign_from {cost count order used total} {
  variable best_cost
  variable best_order
  if {$total >= $best_cost} return
  set chain [llength $order]
  if {$chain == $count} {
    set best_cost $total
    set best_order $order
    return
  }
  for {set slot 0} {$slot < $count} {incr slot} {
    if {$used & (1 << $slot)} continue
    assign_from $cost $count [concat $order $slot] [expr {$used | (1 << $slot)}] \
      [expr {$total + [lindex $cost $chain $slot]}]
  }
}

# A chain with its falling-edge flops first, so that each of them hands its
# bit on to a rising-edge flop half a cycle later, and never ending on a
# synchronizer's first stage
proc scan::arrange {flops falling} {
  variable first_stage
  set head {}
  set tail {}
  foreach flop $flops {
    if {[dict exists $falling $flop]} { lappend head $flop } else { lappend tail $flop }
  }
  set order [concat $head $tail]
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i > 0} {incr i -1} {
    if {![regexp $first_stage [[lindex $order $i] getName]]} break
  }
  if {$i < $last} {
    set order [concat [lrange $order 0 [expr {$i - 1}]] [lrange $order [expr {$i + 1}] end] [list [lindex $order $i]]]
  }
  return $order
}

proc scan::new_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  if {$net == "NULL"} { utl::error FLW 904 "Scan stitching: net $name exists already." }
  return $net
}

proc scan::new_inst {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst == "NULL"} { utl::error FLW 905 "Scan stitching: instance $name exists already." }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Buffer tree for a net that holds one value in each mode: groups of eight
# consecutive pins share a buffer at their centroid, up to one root buffer.
proc scan::enable_tree {chain loads {prefix scan_en}} {
  set level 0
  while {[llength $loads] > 1} {
    set master [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]
    set next {}
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set group [lrange $loads $first [expr {$first + 7}]]
      set index [expr {$first / 8}]
      set net [new_net ${prefix}_${chain}_${level}_$index]
      set sx 0
      set sy 0
      foreach iterm $group {
        $iterm connect $net
        lassign [center $iterm] x y
        incr sx $x
        incr sy $y
      }
      set count [llength $group]
      set inst [new_inst $master ${prefix}_buffer_${chain}_${level}_$index \
                  [expr {$sx / $count}] [expr {$sy / $count}]]
      [$inst findITerm X] connect $net
      lappend next [$inst findITerm A]
    }
    set loads $next
    incr level
  }
  return [lindex $loads 0]
}

# Truth table of a Liberty function over two inputs
proc scan::table {function first second} {
  set result {}
  foreach a {0 1} {
    foreach b {0 1} {
      set expression [string map [list + || * && & && | ||] $function]
      regsub -all "\\m$first\\M" $expression $a expression
      regsub -all "\\m$second\\M" $expression $b expression
      lappend result [expr "$expression ? 1 : 0"]
    }
  }
  return $result
}

# Scan output k: synthesis folded the tied scan output into the test-mode
# mux ahead of daq_data[k], as a gate that computes !test_mode & data. It is
# replaced by the mux itself, with the chain's last flop on its test input.
proc scan::output_mux {k test_net chain_out} {
  set net [pad_net u_pad_daq_data_$k c2p]
  while 1 {
    set drive [driver $net]
    if {$drive == "NULL"} { utl::error FLW 906 "Scan stitching: daq_data\[$k\] has no driver." }
    set inst [$drive getInst]
    set master [[$inst getMaster] getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[regexp {_buf_} $master]} {
      set net [[lindex $inputs 0] getNet]
      continue
    }
    break
  }
  if {[llength $inputs] != 2} { utl::error FLW 907 "Scan stitching: daq_data\[$k\] comes from [$inst getName] ($master)." }
  set test_pin NULL
  foreach iterm $inputs {
    if {[$iterm getNet] == $test_net} { set test_pin $iterm } else { set data_pin $iterm }
  }
  if {$test_pin == "NULL"} { utl::error FLW 908 "Scan stitching: [$inst getName] ahead of daq_data\[$k\] does not read test_mode." }
  set port [lindex [get_lib_pins */$master/[[$drive getMTerm] getName]] 0]
  set truth [table [$port function] [[$test_pin getMTerm] getName] [[$data_pin getMTerm] getName]]
  if {$truth != {0 1 0 0}} { utl::error FLW 909 "Scan stitching: [$inst getName] ($master) is not !test_mode & data." }

  set data_net [$data_pin getNet]
  set out_net [$drive getNet]
  set location [$inst getLocation]
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set mux [new_inst sg13g2_mux2_1 scan_out_mux_$k {*}$location]
  [$mux findITerm A0] connect $data_net
  [$mux findITerm A1] connect $chain_out
  [$mux findITerm S] connect $test_net
  [$mux findITerm X] connect $out_net
  return $name
}

proc scan::stitch {} {
  variable chains
  variable first_stage
  set block [ord::get_db_block]

  # Scan flops, by the pins of their masters
  set flops {}
  set open 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] == "NULL" || [$master findMTerm SCE] == "NULL"} continue
    lappend flops $inst
    if {[[$inst findITerm SCD] getNet] == "NULL"} { incr open }
  }
  if {$open == 0} {
    puts "Scan stitching: every scan input is connected already"
    return
  }
  if {$open != [llength $flops]} {
    utl::error FLW 910 "Scan stitching: $open of [llength $flops] scan inputs are open, the rest stitched."
  }

  # Domains
  set members [dict create]
  set falling [dict create]
  foreach flop $flops {
    lassign [domain [[$flop findITerm CLK] getNet]] clock inverted
    dict lappend members $clock $flop
    if {$inverted} { dict set falling $flop 1 }
  }
  dict for {clock list} $members {
    set edge 0
    foreach flop $list { incr edge [dict exists $falling $flop] }
    puts [format "Scan stitching: %-9s %6d flops, %d on the falling edge" $clock [llength $list] $edge]
  }

  # Chains per domain, each new one to the domain with the longest chains
  set share [dict create]
  dict for {clock list} $members { dict set share $clock 1 }
  for {set given [dict size $share]} {$given < $chains} {incr given} {
    set longest ""
    dict for {clock list} $members {
      set length [expr {double([llength $list]) / [dict get $share $clock]}]
      if {$longest eq "" || $length > $most} {
        set longest $clock
        set most $length
      }
    }
    dict incr share $longest
  }

  # Cut each domain's Hilbert order into its chains
  set core [$block getCoreArea]
  set span [expr {max([$core dx], [$core dy]) / 1023.0}]
  set pieces {}
  set piece_clock {}
  dict for {clock list} $members {
    set keyed {}
    foreach flop $list {
      lassign [center [$flop findITerm CLK]] x y
      set gx [expr {int(($x - [$core xMin]) / $span)}]
      set gy [expr {int(($y - [$core yMin]) / $span)}]
      lappend keyed [list [hilbert [expr {min(max($gx, 0), 1023)}] [expr {min(max($gy, 0), 1023)}]] $flop]
    }
    set ordered [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
    set parts [dict get $share $clock]
    set total [llength $ordered]
    for {set part 0} {$part < $parts} {incr part} {
      set first [expr {$part * $total / $parts}]
      set last [expr {($part + 1) * $total / $parts - 1}]
      lappend pieces [lrange $ordered $first $last]
      lappend piece_clock $clock
    }
  }

  # Each piece to the pad pair that costs least wire, in the better direction
  set ins {}
  set outs {}
  for {set k 0} {$k < $chains} {incr k} {
    lappend ins [center [[$block findInst u_pad_stream${k}_frame] findITerm p2c]]
    lappend outs [center [[$block findInst u_pad_daq_data_$k] findITerm c2p]]
  }
  set cost {}
  set arranged {}
  foreach piece $pieces {
    set row {}
    set ways [list [arrange $piece $falling] [arrange [lreverse $piece] $falling]]
    lappend arranged $ways
    for {set k 0} {$k < $chains} {incr k} {
      set best Inf
      foreach way $ways {
        set start [center [[lindex $way 0] findITerm SCD]]
        set end [center [[lindex $way end] findITerm Q]]
        set best [expr {min($best, [distance [lindex $ins $k] $start] + [distance $end [lindex $outs $k]])}]
      }
      lappend row $best
    }
    lappend cost $row
  }
  set slots [assign $cost $chains]

  # Scan enable: test_mode and the fill_sync pad, as in ths_chip
  set test_net [pad_net u_pad_test_mode p2c]
  set enable_net [$block findNet scan_en]
  if {$enable_net == "NULL"} {
    set enable_net [new_net scan_en]
    set pad_box [[$block findInst u_pad_fill_sync] getBBox]
    set gate [new_inst sg13g2_and2_1 scan_en_gate [$pad_box xMin] [$core yMin]]
    [$gate findITerm A] connect $test_net
    [$gate findITerm B] connect [pad_net u_pad_fill_sync p2c]
    [$gate findITerm X] connect $enable_net
  }

  # The enable reaches the eight chains' buffer trees through one strong
  # buffer: from the gate alone, the net across the die had a 5.5 ns slew.
  set root_net [new_net scan_en_root]
  set roots {}

  # Stitch
  set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  puts $report [format "%-5s %-9s %6s %9s  %-s" chain domain flops wire_um "first flop / last flop"]
  set wire_total 0
  for {set k 0} {$k < $chains} {incr k} {
    set piece_index [lsearch -exact -integer $slots $k]
    set ways [lindex $arranged $piece_index]
    set chosen ""
    foreach way $ways {
      set start [center [[lindex $way 0] findITerm SCD]]
      set end [center [[lindex $way end] findITerm Q]]
      set length [expr {[distance [lindex $ins $k] $start] + [distance $end [lindex $outs $k]]}]
      if {$chosen eq "" || $length < $chosen_length} {
        set chosen $way
        set chosen_length $length
      }
    }
    # Scan input k: the frame pad reaches the chain through an AND gate
    # with test_mode, so that in functional mode no path runs from the pad
    # into the chain, whatever clock the chain has
    lassign [lindex $ins $k] in_x in_y
    set in_x [expr {min(max($in_x, [$core xMin]), [$core xMax] - 10000)}]
    set in_y [expr {min(max($in_y, [$core yMin]), [$core yMax] - 10000)}]
    set in_gate [new_inst sg13g2_and2_1 scan_in_gate_$k $in_x $in_y]
    [$in_gate findITerm A] connect [pad_net u_pad_stream${k}_frame p2c]
    [$in_gate findITerm B] connect $test_net
    set previous [new_net scan_in_$k]
    [$in_gate findITerm X] connect $previous
    # In shift mode the tester may change a scan input right at its clock
    # edge at the pad, while the chain's clock reaches its first register
    # up to 3.4 ns later at the slow corner. Four delay cells (about 2.6 ns
    # slow, 1.2 ns fast) hold the data past that edge. The functional
    # repair never sees these paths, since test_mode is 0 there.
    for {set stage 0} {$stage < 4} {incr stage} {
      set delay [new_inst sg13g2_dlygate4sd3_1 scan_in_delay_${k}_$stage $in_x $in_y]
      [$delay findITerm A] connect $previous
      set previous [new_net scan_in_${k}_$stage]
      [$delay findITerm X] connect $previous
      lappend ::scan::delays $delay
    }
    set wire [distance [lindex $ins $k] [center [[lindex $chosen 0] findITerm SCD]]]
    set enables {}
    set last_point ""
    foreach flop $chosen {
      [$flop findITerm SCD] connect $previous
      lappend enables [$flop findITerm SCE]
      set point [center [$flop findITerm SCD]]
      if {$last_point ne ""} { set wire [expr {$wire + [distance $last_point $point]}] }
      set last_point $point
      set q [$flop findITerm Q]
      set previous [$q getNet]
      if {$previous == "NULL"} {
        set previous [new_net scan_q_[$flop getId]]
        $q connect $previous
      }
    }
    set wire [expr {$wire + [distance $last_point [lindex $outs $k]]}]
    set wire_total [expr {$wire_total + $wire}]
    set root_pin [enable_tree $k $enables]
    $root_pin connect $root_net
    lappend roots $root_pin
    set replaced [output_mux $k $test_net $previous]
    set clock [lindex $piece_clock $piece_index]
    puts "Scan stitching: chain $k, $clock, [llength $chosen] flops, [expr {$wire / 1000}] um, $replaced replaced by scan_out_mux_$k"
    puts $report [format "%-5d %-9s %6d %9d  %s" $k $clock [llength $chosen] [expr {$wire / 1000}] [[lindex $chosen 0] getName]]
    puts $report [format "%-5s %-9s %6s %9s  %s" "" "" "" "" [[lindex $chosen end] getName]]
    if {[regexp $first_stage [[lindex $chosen end] getName]]} {
      utl::error FLW 911 "Scan stitching: chain $k ends on a synchronizer's first stage."
    }
  }
  set sx 0
  set sy 0
  foreach pin $roots {
    lassign [center $pin] x y
    incr sx $x
    incr sy $y
  }
  # The delay cells get their supplies now and are then left alone by the
  # repairs; later supply connections pass over dont_touch cells
  global_connect
  foreach delay $::scan::delays { $delay setDoNotTouch 1 }

  set root [new_inst sg13g2_buf_16 scan_en_root_buf [expr {$sx / [llength $roots]}] [expr {$sy / [llength $roots]}]]
  [$root findITerm A] connect $enable_net
  [$root findITerm X] connect $root_net
  puts $report [format "%-15s %6d %9d" total [llength $flops] [expr {$wire_total / 1000}]]
  close $report
}

scan::stitch
