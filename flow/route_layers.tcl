# Channels between the SRAMs crowd the lower layers, so these keep more room
# than the stock adjustment. At 0.45 on met1 and 0.35 on met2, global routing
# left the read band and the mouths of the reorder buffer's channels up to
# 172 edges over the reserve, all with free tracks, and detailed routing
# closed them in every run, so the reserve there is smaller.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3-met4 0.1
