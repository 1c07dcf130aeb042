# The engine's global-route layers and adjustments, sourced by the global
# route stage and by the ECO, which routes the touched nets again

# The global router blocks the top routing layer over a block wherever the
# block obstructs the layer below it, which made M7 over the tiles useless
# under the tiles' M6 bands and left the code and port wires no way across
# the tile rows (39,000 overflow on M7). M8 is therefore given to the router
# as its top layer, with no capacity, so that M7 stays open over the tiles.
# Signals stay on M2 to M7, as the detailed router's layers are.
set_routing_layers -signal M2-M8 -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M8 1.0

# Adjustments by layer. M2 and M3 hold back most, since the cells' pins and
# short nets crowd them and the detailed router needs room there. M4 to M7
# carry the long runs across the spine and over the tiles.
# Run 26's route in rounds of five left 87 overflow, all of it in two kinds
# of place: the pin channels between the LUT macro pairs near y = 117 um
# (M4, M5, M6) and the first gcell rows in front of the south tiles' pin edge
# near y = 72 um (M2, M4, M6), with up to 7 over in a gcell. Those layers
# hold back 5% less than run 25's route did, and a round has 30 iterations
# (15 left 9 overflow, on M4 and M6 at two gcells of those places).
#
# Run 36's detailed route of run 34's global route took 28 iterations, 5 h 14 min
# (run 27: 10 and 1 h 21 min). Per um of wire, its first iteration found
# most violations on M4 and M2 (0.022 and 0.021) and then on M6 (0.011).
# M4 and M6 had been given nearly in full (0.05 and 0.0), so they now hold
# back part of their tracks for the detailed router.
#
# Run 37's route repair left 139 overflow, most of it on M3, and the table
# broadcast nets detoured around it (setup -84.9 ps at global route, -190.6 ps
# at sign-off in run 41). With M3 holding back 0.3 instead of 0.4, a probe of
# the same stage ended its repair with 14 overflow (M3 8, M6 4, M5 1, M7 1),
# setup +28.3 ps, hold +5.1 ps and no negative slack (runs/engine_run40.rst).
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.1
set_global_routing_layer_adjustment M7 0.15
