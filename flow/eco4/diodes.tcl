# Antenna diodes at the edges of the hardened blocks, written as a patch for
# flow/eco1/eco1.tcl: one sg13g2_antennanp beside each signal input of an
# SRAM or pad, and one beside each standard-cell input that an SRAM or pad
# drives. OpenROAD's check_antennas sees neither the blocks' own wires and
# gates nor the joins inside them, so these nets are protected by a diode
# that stands in the first free site in front of the pin, outside the
# block's halo, where a short Metal2 wire joins the two. Clock nets, which
# the tree's own rules route, and the clock trunks are left out and counted.
# An input whose driver, a tie cell or a gate, stands within DIODE_NEAR_UM of
# its pin already has a diffusion there, the driver's output, as near as a
# diode could stand: no diode stands inside the block's halo, and most of
# them are legalized 40 to 100 um from their pins. Such inputs take no diode
# and are counted, and their drivers, often single-strength gates, carry no
# diode's branch. An input whose driver stands further away takes one.
#
# Reads the routed database DIODE_SOURCE and writes the patch DIODE_PATCH
# with DIODE_PREFIX as the cells' name prefix; DIODE_HALO_UM is the SRAMs'
# halo.

set block [ord::get_db_block]
if {$block == "NULL"} { read_db $::env(DIODE_SOURCE); set block [ord::get_db_block] }
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(DIODE_PREFIX)
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master == "NULL"} { error "no master sg13g2_antennanp" }
set diode_h [$diode_master getHeight]
set halo [expr {round($::env(DIODE_HALO_UM) * $dbu)}]
set near_reach [expr {$::env(DIODE_NEAR_UM) * $dbu}]

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc is_block {inst} {
  set type [[$inst getMaster] getType]
  return [expr {[string match BLOCK* $type] || [string match PAD* $type]}]
}

# The point in front of the pin at the edge of the block's halo (for a pad,
# just inside its edge), where the legalizer finds the nearest free site
proc outside_point {inst iterm} {
  upvar diode_h diode_h halo halo
  set box [$inst getBBox]
  set pin [$iterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gap [expr {[string match BLOCK* [[$inst getMaster] getType]] ? $halo : 2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set dl [expr {$px - [$box xMin]}]
  set dr [expr {[$box xMax] - $px}]
  set db [expr {$py - [$box yMin]}]
  set dt [expr {[$box yMax] - $py}]
  set least [expr {min($dl, $dr, $db, $dt)}]
  if {$least == $db} { return [list $px [expr {[$box yMin] - $gap - $diode_h}]] }
  if {$least == $dt} { return [list $px [expr {[$box yMax] + $gap}]] }
  if {$least == $dl} { return [list [expr {[$box xMin] - $gap}] $py] }
  return [list [expr {[$box xMax] + $gap}] $py]
}

# The standard cell that drives a net, or nothing
proc cell_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE"} { return $iterm }
  }
  return ""
}

set trunk_nets [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule != "NULL" && [$rule getName] eq "clock_trunk"} { dict set trunk_nets [$net getName] 1 }
}

set cells {}
set serial 0
set counts [dict create block_inputs 0 driver_near 0 tie_near 0 driven_gates 0 clock_pins 0 nets 0]
set nets [dict create]
foreach inst [$block getInsts] {
  if {![is_block $inst]} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {$net == "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} continue
    set direction [$mterm getIoType]
    if {[$mterm getSigType] eq "CLOCK" || [$net getSigType] eq "CLOCK" || [dict exists $trunk_nets [$net getName]]} {
      if {$direction eq "INPUT"} { dict incr counts clock_pins }
      continue
    }
    if {[$mterm getSigType] ni {SIGNAL ANALOG}} continue
    set sites {}
    if {$direction eq "INPUT"} {
      set driver [cell_driver $net]
      if {$driver ne ""} {
        set p [$iterm getBBox]
        set q [$driver getBBox]
        if {abs([$p xMin] - [$q xMin]) + abs([$p yMin] - [$q yMin]) <= $near_reach} {
          dict incr counts [expr {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] ? "tie_near" : "driver_near"}]
          continue
        }
      }
      lappend sites [outside_point $inst $iterm]
      dict incr counts block_inputs
    } elseif {$direction eq "OUTPUT"} {
      foreach load [$net getITerms] {
        set other [$load getInst]
        if {[is_block $other] || ![$load isInputSignal]} continue
        if {[string match sg13g2_antenna* [[$other getMaster] getName]]} continue
        set box [$other getBBox]
        lappend sites [list [$box xMax] [$box yMin]]
        dict incr counts driven_gates
      }
    }
    foreach site $sites {
      lassign $site x y
      set name ${prefix}_diode_[incr serial]
      lappend cells [format {{"name": %s, "master": "sg13g2_antennanp", "x": %.3f, "y": %.3f, "pins": {"A": ["routed", %s]}}} \
        [json_string $name] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [json_string [$net getName]]]
      dict set nets [$net getName] 1
    }
  }
}
dict set counts nets [dict size $nets]

set stream [open $::env(DIODE_PATCH) w]
puts $stream "{\"nets\": \[\], \"connect\": \[\], \"remove\": \[\], \"cells\": \["
puts $stream "  [join $cells ",\n  "]"
puts $stream "\]}"
close $stream
puts "diodes: [llength $cells] diodes on [dict get $counts nets] nets, [dict get $counts block_inputs] beside block inputs and [dict get $counts driven_gates] beside gates that blocks drive; left out: [dict get $counts tie_near] block inputs with a tie cell and [dict get $counts driver_near] with a driving gate within $::env(DIODE_NEAR_UM) um of the pin, and [dict get $counts clock_pins] block clock inputs"
