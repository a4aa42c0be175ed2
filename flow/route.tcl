# Routing: global routes, repair on their parasitics, fill, detailed routes

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage hold
stage_hook route
set_propagated_clock [all_clocks]

global_routes
stage_report global_route
clock_report global_route

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route(setup_margin)
repair_hold $cts(hold_margin)
repair_design
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Fill before the detailed routes, so that no filler or decap meets a wire
filler_placement $fill_cells
check_placement -verbose

detailed_route -output_drc $results_dir/reports/route_drc.rpt \
  -bottom_routing_layer [lindex [split $routing(signal_layers) -] 0] \
  -top_routing_layer [lindex [split $routing(signal_layers) -] 1] -verbose 1

save_stage routed
lassign [routed_wire_faults $results_dir/${design}_routed.def] on_reserved above_top
puts "Routing: $on_reserved signal wires or vias on reserved M7 tracks, $above_top above the top layer"
estimate_parasitics -global_routing
stage_report routed
