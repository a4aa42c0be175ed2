# Power grid: rails, M5 to M7 mesh, M8 and M9 straps with the supply pins on M9

source [file join [file dirname [info script]] common.tcl]

load_stage floorplan
stage_hook pdn

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# No rows on the north and south edges
# A rail on the die edge lies half outside the die, and so do the via
# stacks that join it to the M5 straps. Without those two rows every
# supply shape ends at or inside the edge, so the copies of the column abut
# cleanly.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
    odb::dbRow_destroy $row
  }
}

# Strap margins at the east and west edges
# The grid keeps out of blockages, so each layer's margin is blocked while
# the grid is built and freed afterwards.
set margin_blockages {}
dict for {name margin} $pdn(edge_margin) {
  set layer [$tech findLayer $name]
  set width [expr {round($margin * $dbu)}]
  lappend margin_blockages [odb::dbObstruction_create $block $layer \
    [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]]
  lappend margin_blockages [odb::dbObstruction_create $block $layer \
    [expr {[$die xMax] - $width}] [$die yMin] [$die xMax] [$die yMax]]
}

proc stripe {grid layer settings args} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $settings width] \
    -spacing [dict get $settings spacing] -pitch [dict get $settings pitch] \
    -offset [dict get $settings offset] {*}$args
}

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
stripe core M5 $pdn(m5)
stripe core M6 $pdn(m6)

# M7 straps: one net midway between two reserved tracks, the other net in
# the next gap. They run the full height: trimmed to their last via, those
# that ended on an M8 strap left 4 nm of M7 past the V7 cuts, where the
# enclosure rule asks for 11.
set m7 [$tech findLayer $routing(reserved_layer)]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_gap [expr {([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) * $routing(reserved_period) / double($dbu)}]
set m7_width [dict get $pdn(m7) width]
set m7_offset [expr {[lindex $m7_tracks $routing(reserved_index)] / double($dbu) + $m7_gap / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_gap - $m7_width}] \
  -pitch [expr {[dict get $pdn(m7) gaps] * $m7_gap}] -offset $m7_offset -extend_to_boundary

stripe core M8 $pdn(m8)
# M9 runs to the north and south edges exactly; the grid's own extent
# would reach half a rail width beyond them
stripe core M9 $pdn(m9) -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn(cut_pitch_m6_m7)
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $pdn(cut_pitch_m7_m8)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(cut_pitch_m8_m9)

# Macro grids: M5 straps across each memory's M4 supply pins, up to M6
dict for {master strap} $pdn(macro_m5) {
  define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE \
    -halo [list $floorplan(macro_halo_x) $floorplan(macro_halo_y)] -starts_with POWER
  stripe $master M5 $strap
  add_pdn_connect -grid $master -layers {M4 M5}
  add_pdn_connect -grid $master -layers {M5 M6}
}

pdngen -dont_add_pins -failed_via_report $results_dir/reports/pdn_failed_vias.rpt
foreach blockage $margin_blockages {
  odb::dbObstruction_destroy $blockage
}

# Supply pins on the M9 straps alone; the grid would also make pins of the
# lower straps' ends at the die's edge
set m9 [$tech findLayer M9]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set bpin [odb::dbBPin_create $bterm]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $m9} {
        odb::dbBox_create $bpin $m9 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  $bpin setPlacementStatus FIRM
}

set clashes [reserved_track_clashes]
if {$clashes > 0} {
  error "Power grid: $clashes supply shapes on reserved M7 tracks"
}

save_stage pdn
