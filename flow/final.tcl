# Final views: database, DEF and netlist, with the last timing and clock reports

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage eco
stage_hook final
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

# Static drop estimate, fed along the M9 pins, with the memories at the
# powers that sign-off takes for them. The kit gives M8 and M9 no
# resistance, so they get the extraction rules' values here.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set stream [open $repo_root/signoff/$design.limits.toml]
set memory_mw {}
foreach line [split [read $stream] \n] {
  if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
    dict set memory_mw $master $milliwatts
  }
}
close $stream
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $memory_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $memory_mw $master] / 1000.0}] -corner slow
  }
}
set file $results_dir/reports/final_ir.rpt
tee -file $file -quiet {report_power -corner slow}
foreach net {VDD VSS} {
  tee -file $file -append [list analyze_power_grid -net $net -corner slow -source_type STRAPS]
}
