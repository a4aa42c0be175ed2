# Final views: database, DEF and netlist, with the last timing and clock reports

source [file join [file dirname [info script]] common.tcl]

load_stage eco
set ::clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]

global_connect
check_placement -verbose
save_stage final
lassign [routed_wire_faults $results_dir/${design}_final.def] on_reserved above_top
puts "Final: $on_reserved signal wires or vias on reserved M7 tracks, $above_top above the top layer"
write_verilog -remove_cells [concat $fill_cells $tap_cell] $results_dir/${design}_final.v

extracted_timing final
stage_report final
clock_report final
