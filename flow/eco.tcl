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

# Hold cells ahead of the memories that the extracted routes show to be
# needless: the hold cells on a memory input's path, back through cells of
# one load that are hold cells or plain buffers and inverters, whose input
# keeps the hold margin without their delay. The estimates before routing
# put the memories' long clock branches later than extraction does.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc min_arrival {pin} {
  expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}
}

set needless {}
set needless_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set chain {}
    set nets {}
    set delay 0.0
    set net [$iterm getNet]
    while {[llength [$net getITerms]] == 2 && [$net getSigType] ne "CLOCK"} {
      set driver [driver_of $net]
      if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        break
      }
      if {[regexp {^hold\d+$} [$driver getName]]} {
        lappend chain [$driver getName]
        lappend nets [$net getName] [[[$driver findITerm A] getNet] getName]
        set delay [expr {$delay + [min_arrival [get_pins [$driver getName]/Y]] - [min_arrival [get_pins [$driver getName]/A]]}]
      }
      set net [[$driver findITerm A] getNet]
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $chain] && [get_property $pin slack_min] - $delay >= $cts(hold_margin)} {
      lappend needless {*}$chain
      lappend needless_nets {*}$nets
    }
  }
}
set needless [lsort -unique $needless]
set needless_nets [lsort -unique $needless_nets]
puts "ECO: [llength $needless] hold cells ahead of memory inputs are needless"

if {[llength $needless] || [worst max] < 0 || [worst min] < $cts(routed_hold)} {
  # Cells before the repair, to find what it moved or changed
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # Only the side that fails is repaired, so that cells on paths that
  # meet keep their wires
  remove_fillers
  global_route -start_incremental
  if {[llength $needless]} {
    remove_buffers $needless
  }
  if {[worst max] < 0} {
    repair_timing -setup -setup_margin $route(setup_margin)
  }
  if {[worst min] < $cts(routed_hold)} {
    repair_hold $cts(hold_margin)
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
  foreach name $needless_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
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
