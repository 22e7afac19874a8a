# Book slice, settings of the metal-only second ECO

# The metal-only second ECO routes on M2 to M5. On M2 to M4 alone the band
# in front of macro columns 0 and 1 has too few free tracks for the clear's
# decode, which comes from the west edge, and the router moved the old M5
# vias of nets that gained a pin. Neighbours are released in a wider margin
# and more rounds until the route is clean.
set metal_route_layers M2-M5
set metal_release_rounds 30
set metal_release_margin 1.5
