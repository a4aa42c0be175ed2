# Hold in shift mode, after the tree: the resets as timed inputs and the chains' shift paths
# The functional constraints leave the resets' removal untimed, and one
# session holds one mode's constraints, so shift gets a session of its own.

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage cts $shift_sdc_file
stage_hook hold
set_propagated_clock [all_clocks]
global_routes

global_route -start_incremental
repair_hold $cts(hold_margin)
repair_design
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing

save_stage hold
stage_report hold
