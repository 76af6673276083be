read_db $::env(IN)

set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
drt::check_drc -output_file $::env(OUT)
