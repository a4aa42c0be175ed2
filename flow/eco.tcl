# Routed-timing repair: extracted parasitics, one round of repair, the changed nets routed again

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage routed
stage_hook eco
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)

set block [ord::get_db_block]
extracted_timing routed
stage_report routed_extracted

proc worst {side} {
  tee -variable text -quiet [list report_worst_slack -$side -digits 3]
  return [lindex $text end]
}

if {[worst max] < 0 || [worst min] < 0} {
  # Cells before the repair, to find what it moved or changed
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # Only the side that fails is repaired, so that cells on paths that
  # meet keep their wires
  remove_fillers
  global_route -start_incremental
  if {[worst max] < 0} {
    repair_timing -setup -setup_margin $place(setup_margin)
  }
  if {[worst min] < 0} {
    repair_timing -hold -hold_margin $cts(hold_margin)
    # A hold buffer can take over a long net, as the shared bank addresses
    repair_design
  }
  detailed_placement
  filler_placement $fill_cells

  # Nets of new, moved or resized cells lose their wires and are routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[string match *FILLER* [lindex $now 1]] || [string match DECAP* [lindex $now 1]]} {
      continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $results_dir/reports/eco_drc.rpt \
    -bottom_routing_layer [lindex [split $routing(signal_layers) -] 0] \
    -top_routing_layer [lindex [split $routing(signal_layers) -] 1] -verbose 1
}

save_stage eco
extracted_timing eco
stage_report eco
clock_report eco
