# floorplan of the compact outline, derived by flow/outline.py with the partition's
set utilization 0.65
set band_core_height 294.84
# the FIFO SRAM's halo ends 63.7 um below the band's top, so the feet of the north-east
# results take five rows under the trunk
set bus_rows 5

# power grid
# a regular TopMetal1 strap falls into the vertical channel's open part here, so the grid's
# straps are kept out of the open parts of every vertical way
set strap_free_openings 1

# placement
set place_density 0.70
