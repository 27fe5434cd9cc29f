# Macro placement settings (um)

# sequencer channel between the two descriptor RAMs
set sequencer_channel 12.0
# channel between the two banks of a pair, pins facing
set bank_channel 8.0
# gap between the backs of neighbouring pairs
set pair_gap 1.08
# keep-out around each macro for pin access, rows cut to it
set halo_x 1.08
set halo_y 0.54
# Soft blockages keep the global placer off a band along each pin edge, where
# hold buffers go later, and off the mouths of the bank channels.
set pin_band 1.5
set mouth_depth 5.0

# Macros move left by up to this many sites, to keep M5 tracks off their pins.
set pin_track_layer M5
set pin_track_search 8
