# ECO settings, on top of the base's route, scan and final settings

# threads of every ECO stage, the router's included
set eco_threads 4

# Cells that an ECO may add or move, repair buffers included. A start cell that moves
# counts as much as a new one.
set eco_cell_limit 400

# New cells start at the median place of the cells on their nets of at most this many pins.
set eco_place_net_pins 16

# A new flop takes the clock leaf of the nearest register that shares its clock in
# synthesis, and joins the scan chain behind the nearest flop of that clock. Chains pass
# through the buffers and the inverter pairs that repair put on them.
set eco_scan_path_cells {BUF* HB* INV*}

# Slew and load are repaired on the touched nets with this share (%) of each limit in hand.
# Sign-off read 447 ps of slew at SS (limit 320 ps) on the data pin of a new flop that the
# edit had left on a long wire behind an AND3x1, which the repair of timing alone passes by.
set eco_slew_margin 20
set eco_cap_margin 20

# Repair on the touched nets uses the margins of the base's routing stages (route.tcl).
# Setup repair is called again while it gains, up to this many calls, since it stops early
# on a miss it takes to be out of reach.
set eco_setup_repair_calls 3
# After detailed routing, rounds of repair run on the extracted wires while timing misses.
set eco_extracted_repair_rounds 2
