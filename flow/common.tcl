# Shared steps of the layout scripts

source [file join [file dirname [info script]] settings.tcl]
file mkdir $results_dir $results_dir/reports

proc library_files {corner_tag} {
  global lib_dir vt_tags vt_names macro_masters
  set files {}
  foreach tag $vt_tags {
    set vt [dict get $vt_names $tag]
    dict for {group release} $::lib_releases {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${release}.lib*]
    }
  }
  # The memories have one typical view for every corner
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

proc read_libraries {} {
  global corners tech_lef platform_dir vt_tags macro_masters
  define_corners {*}[dict keys $corners]
  dict for {corner tag} $corners {
    foreach file [library_files $tag] {
      read_liberty -corner $corner $file
    }
  }
  read_lef $tech_lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

proc read_timing_setup {{sdc ""}} {
  global sdc_file platform_dir dont_use_cells cts
  read_sdc [expr {$sdc eq "" ? $sdc_file : $sdc}]
  source $platform_dir/setRC.tcl
  # Clock wires are estimated as M5 and M6, where the tree runs; the
  # platform's clock figure is over twice their resistance.
  set_wire_rc -clock -layers $cts(wire_layers)
  set_dont_use $dont_use_cells
}

# Hold repair alone may use the kit's hold cells
proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::hold_cells
}

# Global routes and their parasitics, on which the repairs after the tree
# work: the placement's estimate put the flip-flops' clock 36 ps early at
# the fast corner against the extracted routes, and the memories' clock
# pins too late against them
proc global_routes {} {
  global routing route results_dir
  set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)
  foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file $results_dir/reports/congestion.rpt
  estimate_parasitics -global_routing
}

# A stage's hook, from a folder that the build may name, so that a tool's
# own settings and checks stay out of these scripts
proc stage_hook {stage} {
  global hooks_dir
  if {$hooks_dir ne "" && [file exists $hooks_dir/$stage.tcl]} {
    uplevel #0 [list source $hooks_dir/$stage.tcl]
  }
}

# Each stage starts from the database of the one before
proc load_stage {previous {sdc ""}} {
  global results_dir design
  read_libraries
  read_db $results_dir/${design}_$previous.odb
  read_timing_setup $sdc
}

# Parasitics extracted from the routes, written out and read back for
# each corner, as sign-off reads them
proc extracted_timing {stage} {
  global results_dir design platform_dir corners
  if {![info exists ::process_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner_defined 1
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results_dir/${design}_$stage.spef
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $results_dir/${design}_$stage.spef
  }
}

proc save_stage {stage} {
  global results_dir design
  write_db $results_dir/${design}_$stage.odb
  write_def $results_dir/${design}_$stage.def
}

# Supply strap pairs that reach an edge on a pin layer, as {low high} in
# um; the grid's offset is the centre line of the first strap
proc strap_spans {strap length} {
  set spans {}
  set width [dict get $strap width]
  set spacing [dict get $strap spacing]
  set pitch [dict get $strap pitch]
  for {set centre [dict get $strap offset]} {$centre < $length} {set centre [expr {$centre + $pitch}]} {
    lappend spans [list [expr {$centre - $width / 2}] [expr {$centre + 1.5 * $width + $spacing}]]
  }
  return $spans
}

proc clear_of {position spans clearance} {
  foreach span $spans {
    if {$position > [lindex $span 0] - $clearance && $position < [lindex $span 1] + $clearance} {
      return 0
    }
  }
  return 1
}

# Pins where release 1.0's abstract has them, from its interface record,
# so that the views stay a drop-in replacement
proc place_planned_pins {names} {
  global pins
  set plan {}
  set stream [open $pins(plan)]
  foreach line [split [read $stream] \n] {
    if {[lindex $line 0] eq "pin"} {
      lassign $line - name - - layer x0 y0 x1 y1
      dict set plan $name [list $layer $x0 $y0 $x1 $y1]
    }
  }
  close $stream
  # The shapes are drawn as recorded: place_pin would round a 0.069 um M6
  # pin up to the next multiple of its grid
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  foreach name $names {
    if {![dict exists $plan $name]} {
      error "Pin $name is not in $pins(plan)"
    }
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    lassign [dict get $plan $name] layer x0 y0 x1 y1
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {
      expr {round($value * $dbu)}
    }]
    $bpin setPlacementStatus FIRM
  }
}

proc west_pin_names {} {
  global pins
  set names {}
  foreach pattern $pins(west_patterns) {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsearch -all -inline -not -exact [lsort -unique $names] $pins(clock)]
}

# The layer boxes of a supply via, placed
proc via_boxes {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getBlockVia]
  }
  lassign [$shape getViaXY] x y
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box xMax] + $x}]]
  }
  return $boxes
}

# Supply wires and vias on the top's M7 tracks
proc reserved_track_clashes {} {
  global routing
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $routing(reserved_layer)]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set first [lindex $tracks $routing(reserved_index)]
  set step [expr {([lindex $tracks 1] - [lindex $tracks 0]) * $routing(reserved_period)}]
  set half [expr {[$layer getWidth] / 2}]
  set boxes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          lappend boxes {*}[via_boxes $shape]
        } else {
          lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape xMax]]
        }
      }
    }
  }
  set clashes 0
  foreach box $boxes {
    lassign $box box_layer x0 x1
    if {$box_layer eq "NULL" || [$box_layer getName] ne [$layer getName]} {
      continue
    }
    set low [expr {int(floor(($x0 - $half - $first) / double($step)))}]
    set high [expr {int(ceil(($x1 + $half - $first) / double($step)))}]
    for {set index $low} {$index <= $high} {incr index} {
      set x [expr {$first + $index * $step}]
      if {$x0 < $x + $half && $x1 > $x - $half} {
        incr clashes
      }
    }
  }
  return $clashes
}

# Signal wires and vias on the top's M7 tracks, and signal wires above the
# top routing layer, read from a DEF's routes: {on_reserved above_top}
proc routed_wire_faults {def_file} {
  global routing
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $routing(reserved_layer)]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set first [lindex $tracks $routing(reserved_index)]
  set step [expr {([lindex $tracks 1] - [lindex $tracks 0]) * $routing(reserved_period)}]
  set width [$layer getWidth]
  set top_level [[$tech findLayer [lindex [split $routing(signal_layers) -] 1]] getRoutingLevel]
  set on_reserved 0
  set above_top 0
  set stream [open $def_file]
  set in_nets 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      break
    }
    if {!$in_nets || ![regexp {(?:ROUTED|NEW) (\S+) (.*)$} $line -> name rest]} {
      continue
    }
    set wire_layer [$tech findLayer $name]
    if {$wire_layer ne "NULL" && [$wire_layer getRoutingLevel] > $top_level} {
      incr above_top
    }
    # Vias between M6 and M7 or M7 and M8 have a pad on M7
    set via_on_layer [regexp {\)\s*\S*(67|78|6_7|7_8)\S*\s*$} $rest]
    if {$wire_layer ne $layer && !$via_on_layer} {
      continue
    }
    foreach {-> x} [regexp -all -inline {\( (-?\d+) } $rest] {
      set offset [expr {($x - $first) % $step}]
      if {$offset < $width || $step - $offset < $width} {
        incr on_reserved
      }
    }
  }
  close $stream
  return [list $on_reserved $above_top]
}

proc stage_report {stage} {
  global results_dir
  set file $results_dir/reports/$stage.rpt
  tee -file $file -quiet {report_design_area}
  tee -file $file -append -quiet {report_worst_slack -max -digits 1}
  tee -file $file -append -quiet {report_tns -max -digits 1}
  tee -file $file -append -quiet {report_worst_slack -min -digits 1}
  tee -file $file -append -quiet {report_tns -min -digits 1}
  tee -file $file -append -quiet {report_checks -path_delay max -group_path_count 5 -format end -corner slow}
  tee -file $file -append -quiet {report_checks -path_delay max -fields {slew capacitance fanout} -corner slow}
  foreach corner [dict keys $::corners] {
    tee -file $file -append -quiet [list report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner]
  }
  set stream [open $file r]
  puts [read $stream]
  close $stream
}

# Clock arrival at a pin, midway between early and late, as sign-off takes it
proc clock_arrival {pin clock corner} {
  set head "([get_name [get_clocks $clock]] ^) r "
  tee -variable text -quiet [list report_arrival -scene $corner -digits 3 $pin]
  set at [string first $head $text]
  if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
    return [expr {($early + $late) / 2}]
  }
  return {}
}

# Flip-flop arrivals by cell and memory arrivals by clock pin. The router's
# timer lists the memories among the registers, and leaves a memory's
# second clock pin out, so memories are found by their masters. Clock gates
# are no sinks of the tree.
proc clock_arrivals {clock corner} {
  set flops {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set time [clock_arrival $pin $clock $corner]
    if {$time ne ""} {
      dict set flops [get_full_name $cell] $time
    }
  }
  set memories {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
      set time [clock_arrival $pin $clock $corner]
      if {$time ne ""} {
        dict set memories [get_full_name $pin] $time
      }
    }
  }
  return [list $flops $memories]
}

# Insertion to any sink, skew and mean among the flip-flops, and the port
# registers' distance from that mean, against the plan's limits
proc clock_report {stage} {
  global results_dir place cts corners
  set port_registers {}
  foreach pattern $cts(port_patterns) {
    foreach port [get_ports $pattern] {
      if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -endpoints_only -only_cells]
      } else {
        set cells [get_fanin -to $port -startpoints_only -only_cells]
      }
      foreach cell $cells {
        dict set port_registers [get_full_name $cell] [get_full_name $port]
      }
    }
  }
  set lines {}
  foreach corner [dict keys $corners] {
    lassign [clock_arrivals $place(core_clock) $corner] arrivals memories
    set times [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst 0.0
    set worst_name {}
    dict for {name port} $port_registers {
      if {[dict exists $arrivals $name] && abs([dict get $arrivals $name] - $mean) >= abs($worst)} {
        set worst [expr {[dict get $arrivals $name] - $mean}]
        set worst_name "$name ($port)"
      }
    }
    set insertion [tcl::mathfunc::max {*}$times {*}[dict values $memories]]
    set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    set met [expr {$insertion <= $cts(max_insertion) && $skew <= $cts(max_skew) && abs($worst) <= $cts(port_window)}]
    lappend lines [format "%s %s: %d flip-flops, %d memory clock pins, insertion %.1f ps, skew %.1f ps, mean %.1f ps, port registers %d, farthest %+.1f ps at %s: %s" \
      $place(core_clock) $corner [llength $times] [dict size $memories] $insertion $skew $mean \
      [dict size $port_registers] $worst $worst_name [expr {$met ? "limits met" : "limits missed"}]]
  }
  set stream [open $results_dir/reports/${stage}_clock.rpt w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
}
