# Tile settings with signal routing up to M7, one layer over the tile's limit
source flow/tile/settings.tcl
set max_routing_layer M7
