# Power grid
#
# The peak core current is taken as 125 mA (150 mW at 1.2 V) until the
# workload's power is measured. Each width below keeps its current under 35%
# of the technology LEF's DC limit: Metal1 0.35 mA/um, Metal2 to Metal5
# 0.7 mA/um, Via1 to Via4 0.14 mA a cut, TopVia1 0.49 mA, TopMetal1 5.25 mA/um,
# TopVia2 3.5 mA and TopMetal2 5.6 mA/um.
#
# Ring. Five pads of each rail share the current, and each pad entry is sized
# for twice its share. Next to a pad the ring may carry all of a pad's
# current. The flow's vectorless estimate at placement reads about 240 mW, so
# the ring and the pad entries are sized for 210 mA (250 mW): 84 mA a pad
# entry needs 16 um of TopMetal1 or 15 um of TopMetal2, and the ring is 16 um
# wide. Its corners hold 8 x 8 TopVia2 cuts (224 mA). The pad entries are
# 20 um straps, added after the grid (pad_straps.tcl).
#
# Mesh. TopMetal1 straps 2 um wide repeat every 50 um for each rail, and
# TopMetal2 straps 4 um wide every 100 um. A TopMetal1 strap feeds the cells of
# its 50 um band, at most 3 mA over a 2.2 mm core (4.5 mA at 250 mW), against
# 10.5 mA that it may carry, and it meets a TopMetal2 strap of its net every
# 100 um. A TopVia2 crossing holds two cuts (7 mA).
#
# Rails. Metal1 followpins of 0.44 um carry 0.15 mA, and they bind the grid.
# Between two straps of its net a rail feeds 25 um of cells on each side,
# about 7 uA at the mean density, but many times that next to the clock
# buffers and where a macro's halo cuts a rail so that one stack feeds it.
# With straps every 100 um the worst rail read 51.5 % of the derated limit
# over the whole workload run (release 1.2), and scaled to the data rate of
# its full-rate frames it was estimated at 87 %, above the 70 % bar; at 50 um
# the full-rate frames read 55.9 % (run r23). At
# 2 um the straps' via stacks take as many Metal2 to Metal5 tracks as 4 um
# straps every 100 um would. Each stack to TopMetal1 holds five cuts a level
# up to Via4 and one TopVia1 cut (0.49 mA).
#
# Memories. A stream buffer that reads in every core cycle draws 26 pJ at
# 120 MHz, 3.1 mW or 2.6 mA, the most of the three kinds. Every memory stands
# unrotated, and Metal5 straps 4 um wide cross its Metal4 supply pins (2.8 mA
# each, so one strap could feed the whole macro). Two VDD and two VSS straps
# per macro reach both VDD! and VDDARRAY!, and take 12% of the Metal5 tracks
# over a macro, which are left to the east-west signals crossing it.
#
# TopMetal2 lines wider than 5 um keep 5 um to any parallel neighbour longer
# than 50 um (the kit's TM2.bR): the ring's two rails stand 5 um apart and the
# nearest mesh strap is further inside.

# Supply connections: cells, memories, pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring, mesh and rails
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 16.0 -spacings 5.0 \
  -core_offsets 5.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.0 -pitch 50.0 -spacing 23.0 -offset 20.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 100.0 -spacing 46.0 -offset 20.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Memories: Metal5 straps across the Metal4 pins
define_pdn_grid -macro -name memory_rows -orient {R0 R180 MX MY} -grid_over_boundary \
  -voltage_domains CORE -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist}
add_pdn_stripe -grid memory_rows -layer Metal5 -width 4.0 -pitch 75.0 -spacing 11.0 -offset 18.0
add_pdn_connect -grid memory_rows -layers {Metal4 Metal5}
add_pdn_connect -grid memory_rows -layers {Metal5 TopMetal1}
