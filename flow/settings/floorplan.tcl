# Floorplan settings

# Standard cells after the scan swap, taps included, over the core less the macros.
set core_utilization 0.46
# core width over height
set core_aspect 2.0
# The core stays at the outline that the frozen RTL gave at that utilization (run 16), so
# that the macro rows and bank channels keep the layout that routed, and the die its area.
# Later RTL changes move the utilization instead, within the floorplan check's tolerance.
set frozen_core {287.766 143.640}
# die edge to core, room for the pins and their first wires
set core_margin 2.16
set site asap7sc7p5t

# routing layers of every stage
set min_routing_layer M2
set max_routing_layer M7
