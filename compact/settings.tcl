# Floorplan settings of the compact derivative
# Read after the block's flow settings, whose values these replace; everything not named here is the block's.

# outline
# A 1.5:1 die of 570 rows by 4,275 sites (230.85 x 153.90 um, 35,527.8 um2), within the derivative's 35,600 um2,
# with the block's core margins, so that the core holds 554 rows of 4,183 sites
set die_area {0 0 230.85 153.9}
set core_area {2.484 2.16 228.366 151.74}
set utilization 0.65

# keep-out
# In the smaller core, global placement left 16 cells up to 5 um inside the keep-out before legalization, so the
# placement blockage and the row cut reach 6 um beyond it to the west and south
set keepout_place_margin 6.0
