# Routes past the partitions

# The outer partitions' links, clock, reset and scan leave on the edges that
# face the plain channels, and global routing takes them to the band over
# the inner partitions, on TopMetal1 between the partitions' supply straps.
# The side channels are too far from those pins for its detours. Give it
# every TopMetal1 track there, and keep less in reserve on the lower layers,
# so that the nets can jog along the plain channels to free TopMetal1
# columns. The top's own logic is sparse, so the reserve is not missed.
set_global_routing_layer_adjustment TopMetal1 0.0
set_global_routing_layer_adjustment Metal2-Metal5 0.15
