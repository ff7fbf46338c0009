# Global route capacity

# Keep less in reserve above the cell pins
# Every edge over capacity in route_1 was horizontal and one or two tracks over, on M4 and M6 in the
# channel between the macro rows, while detailed routing cleared it in seven iterations. M2 and M3
# carry the cell pins and keep the platform's reserve.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
