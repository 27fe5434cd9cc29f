# Abstract and netlist of a routed revision
source flow/scripts/views_common.tcl
source flow/settings/final.tcl

read_db $source/ffd_top.odb

# Every layer that the block uses is blocked over the whole die, so the top routes over it
# on M8 and M9 only and joins the pins at the edges and the supply straps on M7.
write_abstract_lef -bloat_occupied_layers $out/ffd_top.lef

# netlist without fill and taps, as for simulation
write_verilog -remove_cells $physical_cells $out/ffd_top.v
