# Library cells kept out of the netlist

# Synthesis maps every flop to a DFFHQN, the only flop with a scan twin (SDFH), which the
# layout swaps in after the floorplan. Clock gates come only from the RTL's wrapper.
# The x1p and xp sizes stay out as in the platform's own flow, to keep pin density down.
set synthesis_dont_use {
  DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF* ICG*
  *x1p*_ASAP7_* *xp*_ASAP7_*
}

# Layout may resize scan flops and clock gates but adds no plain flop. SLVT is kept for the
# clock tree and for setup repair, which swaps a cell to it only where a path needs it.
set layout_dont_use {
  DFF* SDFL* DHL* DLL*
  *x1p*_ASAP7_* *xp*_ASAP7_*
  *_ASAP7_75t_SL
}
set setup_repair_vt *_ASAP7_75t_SL
