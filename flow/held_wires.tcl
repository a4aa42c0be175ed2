# The routes of a held-wiring session, copied into the edited database,
# and the final files of the stage

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_libraries
read_db $::env(EVD_EDITED_DB)
read_timing_setup
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set route_nets {}
set stream [open $::env(EVD_ROUTE_NETS)]
foreach line [split [read $stream] \n] {
  set name [string trim [lindex [split $line #] 0]]
  if {$name ne ""} {
    lappend route_nets $name
  }
}
close $stream

# The NETS section of the routed DEF, one statement a net
set stream [open $::env(EVD_ROUTED_DEF)]
set text [read $stream]
close $stream
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if {$start < 0 || $end < 0} {
  error "$::env(EVD_ROUTED_DEF) has no NETS section"
}
set routes [dict create]
foreach statement [split [string range $text $start $end] ";"] {
  if {[regexp {^\s*-\s+(\S+)} $statement -> name]} {
    dict set routes [string map {\\ ""} $name] $statement
  }
}

# Each path as the DEF reader builds it: a new path at every ROUTED or NEW
proc encode_wire {net statement} {
  global tech block
  set at [string first "+ ROUTED" $statement]
  if {$at < 0} {
    error "[$net getName]: not routed in the held-wiring session"
  }
  if {[$net getWire] ne "NULL"} {
    error "[$net getName]: already has wiring"
  }
  set tokens [regexp -all -inline {\S+} [string range $statement [expr {$at + 2}] end]]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set x ""
  set y ""
  set index 0
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    if {$token in {ROUTED NEW}} {
      set layer [$tech findLayer [lindex $tokens [incr index]]]
      if {$layer eq "NULL"} {
        error "[$net getName]: no layer [lindex $tokens $index]"
      }
      $encoder newPath $layer ROUTED
      incr index
    } elseif {$token eq "("} {
      set close [lsearch -start $index $tokens ")"]
      lassign [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]] next_x next_y extension
      if {$next_x ne "*"} {
        set x $next_x
      }
      if {$next_y ne "*"} {
        set y $next_y
      }
      if {$extension ne ""} {
        error "[$net getName]: a point with an extension"
      }
      $encoder addPoint $x $y
      set index [expr {$close + 1}]
    } elseif {$token eq "RECT"} {
      lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
      $encoder addRect $x1 $y1 $x2 $y2
      incr index 7
    } elseif {$token eq "+"} {
      error "[$net getName]: more than wiring after the route ([lrange $tokens $index end])"
    } else {
      set via [$tech findVia $token]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$block findVia $token]
        if {$via eq "NULL"} {
          error "[$net getName]: no via $token"
        }
        $encoder addVia $via
      }
      incr index
    }
  }
  $encoder end
}

foreach name $route_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $routes $name]} {
    error "$name: not in both the database and $::env(EVD_ROUTED_DEF)"
  }
  encode_wire $net [dict get $routes $name]
}
puts "HELD WIRES: [llength $route_nets] nets copied from $::env(EVD_ROUTED_DEF)"

save_stage final
lassign [routed_wire_faults $results_dir/${design}_final.def] on_reserved above_top
puts "HELD WIRES: $on_reserved signal wires or vias on reserved M7 tracks, $above_top above the top layer"
write_verilog -remove_cells [concat $fill_cells $tap_cell] $results_dir/${design}_final.v

extracted_timing final
stage_report final
clock_report final
