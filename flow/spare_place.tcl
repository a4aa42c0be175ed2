# Spare cell groups placed into a copy of a routed database

source [file join [file dirname [info script]] common.tcl]

proc list_lines {path} {
  set stream [open $path]
  set lines {}
  foreach line [split [read $stream] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} {
      lappend lines $line
    }
  }
  close $stream
  return $lines
}

set ::clock_tree_built 1
read_libraries
read_db $::env(EVD_SPARE_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Fill and decap under the groups give way
set removed 0
foreach line [list_lines $::env(EVD_SPARE_REMOVED)] {
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [lsearch -exact $fill_cells $master] < 0} {
    error "$name: not the fill cell $master that the plan removes"
  }
  odb::dbInst_destroy $inst
  incr removed
}

# Spares, each on the row's orientation
set groups [dict create]
foreach line [list_lines $::env(EVD_SPARE_PLAN)] {
  lassign $line group name master x y orient
  if {[$block findInst $name] ne "NULL"} {
    error "$name: already in the design"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient [dict get {N R0 FS MX} $orient]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  dict lappend groups $group $inst
}
filler_placement -prefix SPARE_FILL_ $fill_cells
global_connect
check_placement -verbose

# Every input of a group on its tie cell, outputs open
set tie_nets 0
set tie_pins 0
dict for {group insts} $groups {
  set tie [$block findInst spare_${group}_tie]
  if {$tie eq "NULL" || [lsearch -exact $insts $tie] < 0} {
    error "group $group: no tie cell spare_${group}_tie"
  }
  set net [odb::dbNet_create $block spare_${group}_lo]
  $net setSigType SIGNAL
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$inst eq $tie && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $net
      } elseif {$inst ne $tie && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $net
        incr tie_pins
      }
    }
  }
  if {[[$tie findITerm L] getNet] ne $net} {
    error "group $group: the tie cell does not drive spare_${group}_lo"
  }
  incr tie_nets
}

# Ties first, then dont_touch: the layout tool stops on a changed pin of a
# dont_touch cell
dict for {group insts} $groups {
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
  [$block findNet spare_${group}_lo] setDoNotTouch 1
}

set spares [llength [concat {*}[dict values $groups]]]
puts "SPARES: [dict size $groups] groups, $spares cells, $tie_nets tie nets with $tie_pins inputs, $removed fill and decap cells removed"
write_db $::env(EVD_SPARE_PLACED).odb
write_def $::env(EVD_SPARE_PLACED).def
