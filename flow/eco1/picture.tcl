# Layout pictures of an ECO: ECO_ODB=... ECO_PICTURES=dir [ECO_PREFIX=eco1 ECO_REGISTERS=patterns] openroad -gui -exit flow/eco1/picture.tcl (under Xvfb or QT_QPA_PLATFORM=offscreen)

read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_PICTURES)
file mkdir $out
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco1"}]
set registers [expr {[info exists ::env(ECO_REGISTERS)] ? $::env(ECO_REGISTERS) : "*entry_expired*"}]

# The patch's cells and the registers they feed
set names {}
set x0 Inf
set y0 Inf
set x1 -Inf
set y1 -Inf
foreach inst [$block getInsts] {
  set name [$inst getName]
  set keep [string match ${prefix}_* $name]
  foreach pattern $registers {
    if {[string match $pattern $name]} { set keep 1 }
  }
  if {!$keep} continue
  lappend names $name
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
if {[llength $names] == 0} { utl::error FLW 995 "$prefix picture: no patch cells in $::env(ECO_ODB)." }

proc pictures {names box out prefix} {
  lassign $box x0 y0 x1 y1
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::fit
  save_image -width 800 $out/${prefix}_chip.png
  foreach name $names {
    gui::highlight_inst $name 0
  }
  set margin 20.0
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  save_image -area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    -width 800 $out/${prefix}_patch.png
}

set box [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
gui::show [list pictures $names $box $out $prefix] false
