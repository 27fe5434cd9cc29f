# Global routing settings

# Signals use M2 to M7 (floorplan.tcl), and the clock nets above the leaves M6 and M7
# (cts.tcl). The chip owns M8 and M9.
set congestion_iterations 50
