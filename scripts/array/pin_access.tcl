# Every signal pin of one copy routed from a port on the top's edge

read_lef $::env(PIN_ACCESS_TECH_LEF)
read_lef $::env(PIN_ACCESS_LEF)
read_def $::env(PIN_ACCESS_DEF)

set_routing_layers -signal M2-M7
global_route -verbose

detailed_route -output_drc $::env(PIN_ACCESS_DRC) -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

write_def $::env(PIN_ACCESS_ROUTED_DEF)
