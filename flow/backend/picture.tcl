# Layout pictures of the routed chip: PICTURE_ODB=... PICTURE_DIR=dir PICTURE_PREFIX=name openroad -exit flow/backend/picture.tcl (QT_QPA_PLATFORM=offscreen)

read_db $::env(PICTURE_ODB)
set out $::env(PICTURE_DIR)
set prefix $::env(PICTURE_PREFIX)
file mkdir $out

# Whole chip without fill and supply nets, then a corner of the core with the
# supply grid alone: TopMetal1 straps every 50 um per rail, TopMetal2 every 100 um
proc pictures {out prefix} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::fit
  save_image -width 800 $out/${prefix}_chip.png

  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  save_image -area [list $x0 $y0 [expr {$x0 + 300.0}] [expr {$y0 + 300.0}]] -width 800 $out/${prefix}_grid.png
}

gui::show [list pictures $out $prefix] false
