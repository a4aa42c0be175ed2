# Metal-only trial edit on release 1.6's final database: the changed logic
# on spares, the nets whose pins changed left without wires for the
# held-wiring session

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] metal_trial_edit.tcl]

set ::clock_tree_built 1
read_libraries
read_db $::env(EVD_TRIAL_START)
set block [ord::get_db_block]

set changed [metal_trial_edit $::env(EVD_TRIAL_EDIT) $::env(EVD_SPARE_LIST)]
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
check_placement -verbose

set stream [open $::env(EVD_TRIAL_NETS) w]
puts $stream [join $changed \n]
close $stream
puts "TRIAL: [llength $changed] nets to route again: $changed"
write_db $::env(EVD_TRIAL_EDITED).odb
write_def $::env(EVD_TRIAL_EDITED).def
