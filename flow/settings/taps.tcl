# Tap settings

set tap_master TAPCELL_ASAP7_75t_R
# Taps every 25 um keep each cell well within 30 um of one.
set tap_distance 25
