# Pin placement settings

# The record bus takes M4 along the east edge, and M6 where it passes the string banks.
set record_layer M4
set record_layer_over_banks M6
# least spacing of record pins, in tracks of their layer
set record_min_tracks 2
set west_layer M4
set south_layer M5
# south pins stay in the west half, from this far off the corner
set south_start 6.0
# clk_core off the southwest corner
set clock_offset 2.0
