# Leakage recovery of the 1.1 GHz grade (release 1.5): the edit. Each cell
# of the swap list (EVD_SWAPS, from flow/leakage_recovery.tcl) takes its LVT
# twin in a copy of the start database (EVD_ECO_START). The twins share
# their footprint and pins, so no cell moves and no wire changes; the stage
# stops if a cell's master is not the one that the list names.

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_libraries
read_db $::env(EVD_ECO_START)
read_timing_setup
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set swapped 0
set stream [open $::env(EVD_SWAPS) r]
foreach line [split [read $stream] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} {
    continue
  }
  lassign $line name slvt lvt
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name: no such instance"
  }
  if {[[$inst getMaster] getName] ne $slvt} {
    error "$name: master [[$inst getMaster] getName], the swap list says $slvt"
  }
  replace_cell [get_cells $name] $lvt
  if {[[$inst getMaster] getName] ne $lvt} {
    error "$name: still [[$inst getMaster] getName] after the swap to $lvt"
  }
  incr swapped
}
close $stream
check_placement -verbose
puts "LEAKAGE SWAP: $swapped cells to their LVT twins"

save_stage final
write_verilog -remove_cells [concat $fill_cells $tap_cell] $results_dir/${design}_final.v

extracted_timing final
stage_report final
clock_report final
