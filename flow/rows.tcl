# Rows end one halo from every macro, so no cell is placed inside a halo.
# The cut is widened to whole sites, because a row that starts off the site
# grid leaves the detailed placer with misaligned cells. Pieces of row shorter
# than half a halo are dropped: such slivers between the halos of three
# macros are out of reach of the power grid. The channels, 40 um of
# rows between two halos, stay.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set halo_x [expr {ceil($halo_x / $site_width - 1e-6) * $site_width}]
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width [expr {$halo_x / 2}]
