# Power grid settings (um)

set rail_width 0.018

# The M5 pitch lets each supply cross the narrowest macro (8.36 um) at least once.
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 1.0

set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 1.0

# M7 straps are the supply pins of the block.
set m7_width 0.544
set m7_spacing 0.256
set m7_pitch 10.8
set m7_offset 2.0
# V6 cuts 78 nm apart; the grid's own 34 nm breaks the V6 spacing rule.
set m6_m7_cut_pitch {0.078 0.078}
