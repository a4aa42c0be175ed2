# Hand-off views of the routed block at one corner: its Liberty model, and
# its LEF abstract where EVD_VIEW_LEF names a file

source [file join [file dirname [info script]] common.tcl]

set corner $::env(EVD_VIEW_CORNER)
if {$corner ni {SS TT FF}} {
  error "EVD_VIEW_CORNER is $corner, not SS, TT or FF"
}

# One corner only: with several loaded, every model takes the slow
# clock-to-output times
define_corners $corner
foreach file [library_files $corner] {
  read_liberty -corner $corner $file
}
read_lef $tech_lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}

# Routed block with its extracted parasitics. The SDC has no driving
# cells, since the writer would count that cell into every arc.
read_db $results_dir/${design}_final.odb
set ::clock_tree_built 1
read_timing_setup $::env(EVD_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $results_dir/${design}_final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $::env(EVD_VIEW_LIB)

# LEF abstract, where asked for
if {[info exists ::env(EVD_VIEW_LEF)] && $::env(EVD_VIEW_LEF) ne ""} {
  set lef_file $::env(EVD_VIEW_LEF)
  write_abstract_lef $lef_file.full

  # The writer closes M7 over the whole block, the top's reserved tracks too.
  # Its M7 obstruction is replaced by one that leaves each reserved track
  # free, with the layer's spacing on both sides. The full-height routing
  # blockages that keep the block off those tracks give their positions.
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $routing(reserved_layer)]
  set spacing [$layer getSpacing]
  set channels {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      lappend channels [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
    }
  }
  if {![llength $channels]} {
    error "no routing blockages on [$layer getName] to mark the reserved tracks"
  }
  set rects {}
  set left [$die xMin]
  foreach channel [lsort -integer -index 0 $channels] {
    lassign $channel low high
    if {$low > $left} {
      lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$left / $dbu}] [expr {[$die yMin] / $dbu}] \
        [expr {$low / $dbu}] [expr {[$die yMax] / $dbu}]]
    }
    set left [expr {max($left, $high)}]
  }
  if {$left < [$die xMax]} {
    lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$left / $dbu}] [expr {[$die yMin] / $dbu}] \
      [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
  }

  set stream [open $lef_file.full]
  set lines [split [read $stream] \n]
  close $stream
  set output {}
  set in_obs 0
  set in_layer 0
  set replaced 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set in_layer 0
    } elseif {$in_obs && [regexp {^\s*LAYER (\S+) ;} $line -> name]} {
      set in_layer [expr {$name eq [$layer getName]}]
      if {$in_layer} {
        lappend output $line {*}$rects
        incr replaced
        continue
      }
    } elseif {$in_layer && [regexp {^\s*(RECT|POLYGON)} $line]} {
      continue
    }
    lappend output $line
  }
  if {$replaced != 1} {
    error "expected one [$layer getName] obstruction in the abstract, found $replaced"
  }
  set stream [open $lef_file w]
  puts -nonewline $stream [join $output \n]
  close $stream
  file delete $lef_file.full
  puts "[file tail $lef_file]: [llength $channels] reserved [$layer getName] tracks left open, [llength $rects] obstruction rectangles"
}
