# M6 is left to the top, which routes the band's east-west wires over the blocks on it. The block's own wires
# run vertically to its north edge on M3, M5 and M7 and need little horizontal metal above M4.
set_global_routing_layer_adjustment M6 1.0
