# Fill and stream-out settings

# Plain fillers only, since decap cells beside routed wires can break spacing. Each
# threshold has its own, and a gap takes those of the implant around it.
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# cells without logic, left out of the netlist for simulation
set physical_cells [concat TAPCELL_ASAP7_75t_R $filler_cells]
