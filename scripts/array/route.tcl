# Carrier bus routed over the column on the top's reserved M7 tracks

read_lef $::env(ARRAY_TECH_LEF)
read_lef $::env(ARRAY_LEF)
read_def $::env(ARRAY_ROUTE_DEF)

# The global router needs a layer of each direction, so M6 is in its range.
# It counts the abstract's M7 obstructions over whole gcells and finds the
# reserved tracks short of room, so its congestion is accepted: the detailed
# router sees each track, keeps to M7 and gives the verdict.
set_routing_layers -signal M6-M7
global_route -allow_congestion -verbose

detailed_route -output_drc $::env(ARRAY_DRC) -bottom_routing_layer M7 -top_routing_layer M7 -verbose 1

write_def $::env(ARRAY_ROUTED_DEF)
