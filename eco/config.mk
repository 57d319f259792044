# ECO SETTINGS
ECO_PATCH = eco/id_change.tcl
# The patched nets stay on the layers that the frozen wiring of the nets they replace used,
# so the metal revision changes M1 to M3 and their vias.
ECO_ROUTING_LAYERS = M2-M3
