# VERTICAL LAYERS FOR THE LOGIC COLUMNS
# The SRAM columns send their data up and down the logic columns between
# them, so global routing met its overflow on M3 and M5 while M2, M4 and M6
# stayed under a third full. The vertical layers keep more of their tracks.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.25
