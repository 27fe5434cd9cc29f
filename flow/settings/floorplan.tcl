# Floorplan settings

# Standard cells after the scan swap, taps included, over the core less the macros.
set core_utilization 0.46
# core width over height
set core_aspect 2.0
# die edge to core, room for the pins and their first wires
set core_margin 2.16
set site asap7sc7p5t

# routing layers of every stage
set min_routing_layer M2
set max_routing_layer M7
