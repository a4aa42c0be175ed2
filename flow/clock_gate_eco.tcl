# Memory clock gates: an ECO on release 1.2's final database

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_libraries
read_db $::env(EVD_ECO_START)
read_timing_setup
stage_hook clock_gate_eco
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)

global_route -start_incremental
source [file join [file dirname [info script]] clock_gate_edit.tcl]

filler_placement $fill_cells
global_connect
check_placement -verbose

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $gates] gates and [llength $enable_buffers] enable buffers added, [dict size $replaced_cells] buffers removed, [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -output_drc $results_dir/reports/eco_drc.rpt \
  -bottom_routing_layer [lindex [split $routing(signal_layers) -] 0] \
  -top_routing_layer [lindex [split $routing(signal_layers) -] 1] -verbose 1

save_stage final
lassign [routed_wire_faults $results_dir/${design}_final.def] on_reserved above_top
puts "ECO: $on_reserved signal wires or vias on reserved M7 tracks, $above_top above the top layer"
write_verilog -remove_cells [concat $fill_cells $tap_cell] $results_dir/${design}_final.v

extracted_timing final
stage_report final
clock_report final
