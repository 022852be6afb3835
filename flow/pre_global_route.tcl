# LAYER ADJUSTMENTS
# With the platform's 0.25 on every layer, M2 carried a third of its tracks and held three fifths
# of the first detailed-route pass's violations, mostly end-of-line keep-outs next to cell pins.
# Less room on M2 and M3 moves through-wires to M5 and M6, which were a fifth used.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.1
