# Stage figures: slack per corner, clock arrivals, trunks

namespace eval report {}

proc report::capture {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} { utl::warn FLW 930 "Report $args failed: $message" }
  return $text
}

proc report::line {channel text} {
  puts $text
  puts $channel $text
}

proc report::slack {channel stage} {
  set cells 0
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master isFiller]} continue
    incr cells
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  line $channel [format "%s: %d standard cells, %.0f um2" $stage $cells [expr {$area / 1e6}]]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set values {}
    foreach min_max {max min} {
      lappend values [expr {1e9 * [sta::worst_slack_scene $scene $min_max]}] \
        [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $min_max]}]
    }
    line $channel [format "%s: %-5s setup WNS %8.3f ns TNS %10.3f ns, hold WNS %8.3f ns TNS %8.3f ns" \
      $stage $name {*}$values]
  }
}

# Latest clock arrival at the registers of one clock, from its port, for
# the rising and the falling clock edge
proc report::insertion {channel stage clock} {
  foreach name [sta::scenes] {
    set text [report::capture report_clock_latency -clocks $clock -scenes $name]
    set latest [dict create rise 0.0 fall 0.0]
    foreach section [regexp -all -inline {(?:rise|fall) -> (?:rise|fall)[^\n]*\n(?:[^\n]+\n)+?[^\n]*latency\n} $text] {
      set edge [lindex $section 0]
      if {[regexp {\n\s*(?:[-0-9.]+\s+)?([-0-9.]+)\s+latency\n} $section -> value]} {
        dict set latest $edge [expr {max([dict get $latest $edge], $value)}]
      }
    }
    line $channel [format "%s: %-5s %s insertion %.3f ns from the rising edge, %.3f ns from the falling edge" \
      $stage $name $clock [dict get $latest rise] [dict get $latest fall]]
  }
}

# Registers on port paths of one clock, against their mean clock arrival:
# late arrivals stand for the slow corner, early ones for the fast corner.
proc report::port_registers {channel stage clock} {
  set clock_pins {}
  set clock_ports [lmap one [get_clocks *] { get_full_name $one }]
  foreach {direction option} {input -from output -to} {
    set ports {}
    foreach port [get_ports *] {
      if {[get_property $port direction] ne $direction} continue
      if {[lsearch -exact $clock_ports [get_full_name $port]] >= 0} continue
      lappend ports $port
    }
    set ends [find_timing_paths $option $ports -path_delay min_max -group_path_count 2000 -endpoint_path_count 1]
    foreach end $ends {
      set pin [get_property $end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
      set launch [get_property $end startpoint_clock]
      set capture [get_property $end endpoint_clock]
      if {$launch in {"" NULL} || $capture in {"" NULL}} continue
      if {[get_full_name $launch] ne $clock || [get_full_name $capture] ne $clock} continue
      set inst [get_cells -of_objects $pin]
      set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
      if {$clock_pin eq ""} { set clock_pin [get_pins -quiet [get_full_name $inst]/*CLK] }
      foreach one $clock_pin { lappend clock_pins [get_full_name $one] }
    }
  }
  set clock_pins [lsort -unique $clock_pins]
  if {[llength $clock_pins] == 0} {
    line $channel "$stage: $clock has no port registers"
    return
  }
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  foreach {label property} {late arrival_max_rise early arrival_min_rise} {
    set values {}
    foreach name $clock_pins {
      set value [get_property [get_pins $name] $property]
      if {$value > $half / 2} { set value [expr {$value - $half}] }
      lappend values $value
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set spread 0.0
    foreach value $values { set spread [expr {max($spread, abs($value - $mean))}] }
    line $channel [format "%s: %s %d port registers, %s arrival mean %.3f ns, largest offset %.3f ns" \
      $stage $clock [llength $values] $label $mean $spread]
  }
}

proc report::trunks {channel stage} {
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule == "NULL"} continue
    set wire 0
    if {[$net getWire] != "NULL"} { set wire [[$net getWire] getLength] }
    line $channel [format "%s: trunk %-24s rule %-12s loads %4d" $stage [$net getName] [$rule getName] \
      [expr {[llength [$net getITerms]] - 1}]]
  }
}

# The clock path to the register of one clock that the rising edge reaches
# last, stage by stage, from its port
proc report::clock_path {channel stage clock} {
  set worst ""
  set latest -1
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > $latest} {
      set latest $arrival
      set worst $pin
    }
  }
  if {$worst eq ""} {
    line $channel "$stage: $clock reaches no register"
    return
  }
  set inst [get_full_name [get_cells -of_objects $worst]]
  line $channel [format "%s: %s reaches %s last, at %.3f ns" $stage $clock [get_full_name $worst] $latest]
  puts $channel [report::capture report_checks -path_delay max -to [get_cells $inst] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3]
}
