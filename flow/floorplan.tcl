# Floorplan: outline, macro row, scratch, rows, M7 reservation and pins

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $netlist
link_design $design
read_timing_setup
stage_hook floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# Outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {[um [$tap_master getWidth]] * [um [$tap_master getHeight]]}]

# Taps depend on the outline, so the estimate is iterated
set height [expr {sqrt(($cell_area + $macro_area) / $floorplan(utilization) / $floorplan(aspect))}]
for {set pass 0} {$pass < 3} {incr pass} {
  set width [expr {$height * $floorplan(aspect)}]
  set taps [expr {$height / $row_height * ($width / $place(tap_distance) + 2)}]
  set needed [expr {$cell_area * $floorplan(cell_growth) + $floorplan(hold_buffer_area) \
    + $taps * $tap_area + $macro_area}]
  set height [expr {sqrt($needed / $floorplan(utilization) / $floorplan(aspect))}]
}
set height [expr {max($height, $floorplan(min_width) / $floorplan(aspect))}]
set height [expr {ceil($height / $floorplan(height_step) - 1e-6) * $floorplan(height_step)}]
set derived [list [expr {$height * $floorplan(aspect)}] $height]
puts [format "Floorplan: netlist cells %.1f um2, macros %.1f um2, derived outline %.2f x %.2f um" \
  $cell_area $macro_area {*}$derived]

if {[llength $floorplan(outline)] == 2} {
  lassign $floorplan(outline) width height
} else {
  lassign $derived width height
}
puts [format "Floorplan: outline %.2f x %.2f um, expected utilization %.1f%%" $width $height \
  [expr {100.0 * $needed / ($width * $height)}]]

# The core fills the die, so the macros sit on the die's edge
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# M7 reservation
# Every third M7 track carries a routing obstruction of one wire's width
# over the full height. An obstruction holds for every router, for
# wrong-way jogs and via enclosures, where track definitions would only
# steer the detailed router's preferred-direction wires.
set m7 [$tech findLayer $routing(reserved_layer)]
set m7_grid [$block findTrackGrid $m7]
set m7_half [expr {[$m7 getWidth] / 2}]
set reserved 0
set track_index 0
foreach x [$m7_grid getGridX] {
  if {$track_index % $routing(reserved_period) == $routing(reserved_index)} {
    odb::dbObstruction_create $block $m7 [expr {$x - $m7_half}] 0 [expr {$x + $m7_half}] [dbu $height]
    incr reserved
  }
  incr track_index
}
puts "Floorplan: $reserved of $track_index M7 tracks reserved"

# Macros
proc find_macro {wrapper} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp "^${wrapper}\[./\]" $name] && [string match $::floorplan(macro_pattern) $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "Floorplan: [llength $found] macros found under $wrapper"
  }
  return [lindex $found 0]
}

proc put_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Floorplan: %-22s %s at %8.3f %8.3f to %8.3f %8.3f" [$inst getName] $orient \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Pairs face their pins (on the left edge at R0) across a shared channel
set x 0.0
foreach {west east} $floorplan(north_row) {
  set inst [find_macro $west]
  set macro_width [um [[$inst getMaster] getWidth]]
  set macro_height [um [[$inst getMaster] getHeight]]
  put_macro $inst $x [expr {$height - $macro_height}] MY
  set x [expr {$x + $macro_width + $floorplan(pin_channel)}]
  set band_start $x
  if {$east ne ""} {
    put_macro [find_macro $east] $x [expr {$height - $macro_height}] R0
    set band_start [expr {$x + $macro_width}]
    set x [expr {$band_start + $floorplan(pair_gap)}]
  }
}
set macro_bottom [expr {$height - $macro_height}]
set chain_band [list $band_start $width]
if {$width - $band_start < $floorplan(chain_band_min)} {
  error [format "Floorplan: chain band of %.2f um is under %.1f um" [expr {$width - $band_start}] \
    $floorplan(chain_band_min)]
}
puts [format "Floorplan: chain band %.2f to %.2f um" {*}$chain_band]

# Scratch on the south edge, between the lanes and the Gram-Schmidt unit
lassign $floorplan(scratch_under) west east
set channel_centre [expr {([um [[[find_macro $west] getBBox] xMax]] + [um [[[find_macro $east] getBBox] xMin]]) / 2}]
set scratch [find_macro $floorplan(scratch)]
set scratch_width [um [[$scratch getMaster] getWidth]]
put_macro $scratch [expr {$channel_centre - $scratch_width / 2}] 0 $floorplan(scratch_orient)

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "Floorplan: macro [$inst getName] has no place in the plan"
  }
}

# Rows clear of the macros; pieces too short for a tap are dropped
cut_rows -halo_width_x $floorplan(macro_halo_x) -halo_width_y $floorplan(macro_halo_y) \
  -row_min_width $floorplan(row_min_width)

# Pins

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -unique $names]
}

# Chain pins: each south pin takes its north twin's track, layer and width
proc chain_key {name} {
  regexp {^[a-z]+_([a-z]+)(?:\[(\d+)\])?$} $name -> field bit
  if {$bit eq ""} {
    set bit 0
  }
  return [list [lsearch $::pins(chain_order) $field] $bit]
}
set north_pins [lsort -command {apply {{a b} {
  lassign [chain_key $a] fa ba
  lassign [chain_key $b] fb bb
  expr {$fa != $fb ? $fa - $fb : $ba - $bb}
}}} [port_names north_*]]

set chain_layer [$tech findLayer $pins(chain_layer)]
set chain_width [um [$chain_layer getWidth]]
set m5_spans [strap_spans $pdn(m5) $width]
set slots {}
foreach x [[$block findTrackGrid $chain_layer] getGridX] {
  set x [um $x]
  if {$x > [lindex $chain_band 0] + 0.5 && $x < $width - 0.5 && [clear_of $x $m5_spans 0.1]} {
    if {[llength $slots] == 0 || $x - [lindex $slots end] >= $pins(chain_pitch) - 1e-6} {
      lappend slots $x
    }
  }
}
if {[llength $slots] < [llength $north_pins]} {
  error "Floorplan: [llength $slots] chain pin slots for [llength $north_pins] pins"
}
set first [expr {([llength $slots] - [llength $north_pins]) / 2}]
set size [list $chain_width $pins(chain_depth)]
foreach north $north_pins x [lrange $slots $first [expr {$first + [llength $north_pins] - 1}]] {
  regsub {^north_} $north south_ south
  if {[llength [get_ports -quiet $south]] != 1} {
    error "Floorplan: $north has no south twin"
  }
  place_pin -pin_name $north -layer $pins(chain_layer) -pin_size $size \
    -location [list $x [expr {$height - $pins(chain_depth) / 2}]]
  place_pin -pin_name $south -layer $pins(chain_layer) -pin_size $size \
    -location [list $x [expr {$pins(chain_depth) / 2}]]
}

# Clock pin below the input buffers, off the M6 straps
set m6_spans [strap_spans $pdn(m6) $height]
set clock_layer [$tech findLayer $pins(clock_layer)]
set clock_y {}
foreach y [lreverse [[$block findTrackGrid $clock_layer] getGridY]] {
  set y [um $y]
  if {$y < $macro_bottom - $pins(clock_below_macros) && [clear_of $y $m6_spans 0.2]} {
    set clock_y $y
    break
  }
}
place_pin -pin_name $pins(clock) -layer $pins(clock_layer) -location [list 0 $clock_y] -force_to_die_boundary

set west_pins [west_pin_names]
set placed [concat $pins(clock) $north_pins [port_names south_*]]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $west_pins && $name ni $placed} {
    error "Floorplan: port $name has no side"
  }
}
place_planned_pins $west_pins

save_stage floorplan
report_design_area
