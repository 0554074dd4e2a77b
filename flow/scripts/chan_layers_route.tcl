# The first global route reached no overflow only after 18 extra iterations, and the incremental route after
# timing repair then failed on the hold buffers (GRT-0116). Metal2 and Metal3 keep less in reserve here than at
# placement, which gives the repair room without touching the placer's view of the layers.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
