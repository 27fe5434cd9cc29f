# Floorplan settings

# Standard cells after the scan swap, taps included, over the core less the macros.
set core_utilization 0.46
# core width over height
set core_aspect 2.0
# The core keeps the height that the frozen RTL gave at that utilization (run 16), so that
# the macro rows and bank channels keep the layout that routed. The mended RTL's 2.6% more
# cell area would make the die about 44,000 um2 at 46%, over its 43,500 um2 goal, so the
# core is 1.86 um wider than run 16's instead (a 43,497 um2 die, three sites short of the
# goal) and the utilization moves up, within the floorplan check's tolerance.
set frozen_core {289.656 143.640}
# die edge to core, room for the pins and their first wires
set core_margin 2.16
set site asap7sc7p5t

# routing layers of every stage
set min_routing_layer M2
set max_routing_layer M7
