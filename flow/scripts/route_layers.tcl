# CLOCK LAYERS
# Clock nets that feed only tree buffers (the trunk, the H-tree and the upper levels of the local trees) route on M6
# and M7, where the trunk's non-default rule applies. Nets that reach registers route with the signals on M2 to M7.
set_routing_layers -clock M6-M7

# DESIGN REPAIR MARGIN
# The repair here reads wires estimated from the global route, and on route-1 the routed slew came out up to 31%
# above the limit on long x1 flop outputs and on the scan enable tree. It therefore repairs to a tighter slew.
set ::env(SLEW_MARGIN) $::env(GLOBAL_ROUTE_SLEW_MARGIN)
