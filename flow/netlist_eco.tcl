# A netlist edit on a copy of a final database: changed logic on spares or
# on new cells placed on fill, the nets whose pins changed left without
# wires for the held-wiring session

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] netlist_edit.tcl]

set ::clock_tree_built 1
read_libraries
read_db $::env(EVD_EDIT_START)
set block [ord::get_db_block]

set changed [netlist_edit $::env(EVD_EDIT_FILE) $::env(EVD_SPARE_LIST)]
if {[llength $::edit_new_cells] > 0} {
  filler_placement -prefix EDIT_FILL_ $fill_cells
  global_connect
}
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
check_placement -verbose

set stream [open $::env(EVD_EDIT_NETS) w]
puts $stream [join $changed \n]
close $stream
puts "EDIT: [llength $changed] nets to route again: $changed"
write_db $::env(EVD_EDIT_RESULT).odb
write_def $::env(EVD_EDIT_RESULT).def
