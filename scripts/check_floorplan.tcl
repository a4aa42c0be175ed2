# Holds a placed (or later) layout and the flow's settings to the floorplan and scan plan.
# openroad -exit scripts/check_floorplan.tcl, with EVD_DEF naming the DEF

source [file join [file dirname [info script]] .. flow common.tcl]

read_lef $tech_lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(EVD_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
set passes 0
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passes
    puts "pass: $message"
  } else {
    incr ::failures
    puts "FAIL: $message"
  }
}
proc um {value} { format %.3f [expr {$value / $::dbu}] }
proc name_of {inst} { string map {\\ {}} [$inst getName] }

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
# The power grid stage drops the rows on the north and south edges, whose
# rails would straddle the die edge
set row_dbu [expr {round($row_height * $dbu)}]
check {[$die xMin] == [$core xMin] && [$die dx] == [$core dx] && [$core yMin] == [$die yMin] + $row_dbu
       && [$core yMax] == [$die yMax] - $row_dbu} "rows fill the die but for one row at the north and south edges"
check {abs($width / $height - $floorplan(aspect)) < 0.01} "outline [um [$die dx]] x [um [$die dy]] um is 3:2"
check {$width >= $floorplan(min_width)} "outline at least $floorplan(min_width) um wide"
if {[llength $floorplan(outline)] == 2} {
  check {abs($width - [lindex $floorplan(outline) 0]) < 0.001 && abs($height - [lindex $floorplan(outline) 1]) < 0.001} \
    "outline as set, $floorplan(outline)"
}

# Utilization: cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER}} {
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  }
}
# The target holds for the routed block; a placed one still lacks the
# tree, the hold buffers and the last repair, about 3 points on the first
# routed run, so it may lie up to 5 points under.
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
check {$utilization >= $floorplan(utilization) - 0.05 && $utilization <= $floorplan(utilization) + 0.03} \
  [format "utilization %.1f%%, from 5 points under %.0f%% to 3 over" [expr {100 * $utilization}] \
  [expr {100 * $floorplan(utilization)}]]

# Macro row: data-flow order, pins across a channel, flush with the north edge
proc macro {wrapper} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]" [name_of $inst]]} {
      return $inst
    }
  }
  return NULL
}
proc signal_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
}
proc pin_side {inst} {
  set box [$inst getBBox]
  set x [lindex [signal_pin $inst] 0]
  expr {$x - [$box xMin] < [$box xMax] - $x ? "west" : "east"}
}
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_first [lindex $m4_tracks 0]
set m4_step [expr {[lindex $m4_tracks 1] - $m4_first}]
set x 0
set band_start 0
set macro_bottom [$die yMax]
foreach {west east} $floorplan(north_row) {
  set pair [list $west MY east]
  if {$east ne ""} {
    lappend pair $east R0 west
  }
  foreach {wrapper orient side} $pair {
    set inst [macro $wrapper]
    check {$inst ne "NULL"} "$wrapper has a macro"
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    check {[$box yMax] == [$die yMax] && [$inst getOrient] eq $orient && [pin_side $inst] eq $side} \
      "$wrapper at the north edge, $orient, pins to the $side"
    check {[$box xMin] >= $x} "$wrapper east of the macro before it"
    check {([lindex [signal_pin $inst] 1] - $m4_first) % $m4_step == 0} "$wrapper pins on M4 tracks"
    set x [$box xMax]
    set macro_bottom [expr {min($macro_bottom, [$box yMin])}]
  }
  set channel [expr {$east eq "" ? ([$box xMax] - [[[macro $west] getBBox] xMax]) / $dbu + $floorplan(pin_channel) : \
    ([[[macro $east] getBBox] xMin] - [[[macro $west] getBBox] xMax]) / $dbu}]
  check {abs($channel - $floorplan(pin_channel)) < 0.001} "pin channel of $floorplan(pin_channel) um after $west"
  set band_start [expr {$east eq "" ? $x / $dbu + $floorplan(pin_channel) : $x / $dbu}]
}
check {$width - $band_start >= $floorplan(chain_band_min)} \
  [format "chain band %.2f um wide, at least %.0f" [expr {$width - $band_start}] $floorplan(chain_band_min)]
set scratch [macro $floorplan(scratch)]
lassign $floorplan(scratch_under) west east
set scratch_box [$scratch getBBox]
check {[$scratch_box yMin] == [$die yMin] && [$scratch_box xMin] >= [[[macro $west] getBBox] xMax]
       && [$scratch_box xMax] <= [[[macro $east] getBBox] xMin] && [$scratch getOrient] eq $floorplan(scratch_orient)} \
  "scratch on the south edge under the channel of $west and $east"

# Keep-outs: no cell in a pin channel or a macro's halo, no row too short for a tap
set halo_x [expr {round($floorplan(macro_halo_x) * $dbu)}]
set halo_y [expr {round($floorplan(macro_halo_y) * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
foreach {west east} $floorplan(north_row) {
  if {$east ne ""} {
    set low [[macro $west] getBBox]
    set high [[macro $east] getBBox]
    lappend keepouts [list [$low xMax] [expr {[$low yMin] - $halo_y}] [$high xMin] [$low yMax]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach area $keepouts {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      break
    }
  }
}
check {$intruders == 0} "no cell in a pin channel or a macro halo ($intruders found)"
set short_rows 0
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < $floorplan(row_min_width) * $dbu} {
    incr short_rows
  }
}
check {$short_rows == 0} "no row under $floorplan(row_min_width) um ($short_rows found)"

# Pins
set west_ok 1
set north_ok 1
set twins_ok 1
set east_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M9"} {
          puts "  supply pin $name on $layer"
          incr east_pins
        }
        continue
      }
      if {[$box xMax] >= [$die xMax]} {
        puts "  pin $name on the east edge"
        incr east_pins
      }
      set west 0
      foreach pattern $pins(west_patterns) {
        if {[string match $pattern $name]} {
          set west 1
        }
      }
      if {$west} {
        if {[$box xMin] != [$die xMin] || $layer ni $pins(west_layers) || [$box yMax] > $macro_bottom} {
          puts "  pin $name at [um [$box xMin]] [um [$box yMin]] on $layer"
          set west_ok 0
        }
      } elseif {[string match north_* $name]} {
        if {[$box yMax] != [$die yMax] || $layer ne $pins(chain_layer) || [$box xMin] / $dbu < $band_start} {
          set north_ok 0
        }
        regsub {^north_} $name south_ twin
        set twin_box [lindex [[lindex [[$block findBTerm $twin] getBPins] 0] getBoxes] 0]
        if {$twin_box eq "" || [$twin_box yMin] != [$die yMin] || [$twin_box xMin] != [$box xMin]
            || [$twin_box xMax] != [$box xMax] || [[$twin_box getTechLayer] getName] ne $layer} {
          set twins_ok 0
        }
      }
    }
  }
}
check {$west_ok} "clock, reset, ce_*, cfg_* and scan_* pins on the west edge ($pins(west_layers)) below the macro row"
check {$north_ok} "north_* pins on the north edge in the chain band, on $pins(chain_layer)"
check {$twins_ok} "each south_* pin at its north twin's offset, layer and width"
check {$east_pins == 0} "no pin on the east edge, supply pins on M9 only"

# Supply grid: every shape inside the die, and the straps and supply pins
# clear of the east and west edges by their layer's margin
proc margin_of {layer} {
  if {$layer ne "NULL" && [dict exists $::pdn(edge_margin) [$layer getName]]} {
    return [expr {round([dict get $::pdn(edge_margin) [$layer getName]] * $::dbu)}]
  }
  return 0
}
set extent [$block getBBox]
check {[$extent xMin] >= [$die xMin] && [$extent yMin] >= [$die yMin] && [$extent xMax] <= [$die xMax]
       && [$extent yMax] <= [$die yMax]} "every shape inside the die, supply wires and vias included\
  ([um [$extent xMin]] [um [$extent yMin]] to [um [$extent xMax]] [um [$extent yMax]] um)"
set near_edge 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] ne "STRIPE"} {
        continue
      }
      set margin [margin_of [$shape getTechLayer]]
      if {[$shape xMin] < [$die xMin] + $margin || [$shape xMax] > [$die xMax] - $margin} {
        incr near_edge
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set margin [margin_of [$box getTechLayer]]
      if {[$box xMin] < [$die xMin] + $margin || [$box xMax] > [$die xMax] - $margin} {
        incr near_edge
      }
    }
  }
}
check {$near_edge == 0} "straps and supply pins clear of the east and west edges\
  ([join [lmap {layer margin} $pdn(edge_margin) {format "%s %s" $layer $margin}] ", "] um; $near_edge too near)"

# Routing layers and the M7 reservation
set top_layer M7
foreach setting [list $routing(signal_layers) $routing(clock_layers)] {
  set highest [lindex [split $setting -] 1]
  check {[[$tech findLayer $highest] getRoutingLevel] <= [[$tech findLayer $top_layer] getRoutingLevel]} \
    "routing layers $setting end at or below $top_layer"
}
set m7 [$tech findLayer $routing(reserved_layer)]
set grid [$block findTrackGrid $m7]
set reserved {}
set index 0
foreach x [$grid getGridX] {
  if {$index % $routing(reserved_period) == $routing(reserved_index)} {
    lappend reserved $x
  }
  incr index
}
set blocked 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box getDY] == [$die dy]} {
    incr blocked
  }
}
check {$blocked == [llength $reserved] && [llength $reserved] > 0} \
  "every $routing(reserved_period)rd M7 track held for the top ([llength $reserved] tracks, $blocked blocked)"
# Supply shapes from the database, signal wires and vias from the DEF's text
lassign [routed_wire_faults $::env(EVD_DEF)] on_reserved above_top
incr on_reserved [reserved_track_clashes]
check {$on_reserved == 0} "no wire or via of the block on a reserved M7 track ($on_reserved found)"
check {$above_top == 0} "no signal wire above $top_layer ($above_top found)"

# Scan chains
# The walk follows buffers and inverters only; a flop's domain is the clock
# port that its clock pin traces back to.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}
proc clock_port {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
    set net [expr {$next eq "NULL" ? "NULL" : [$next getNet]}]
  }
  return ""
}
proc next_flop {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0 && [llength $queue] < 1000} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[$iterm isInputSignal] && [is_repeater $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}
proc reaches_port {net port} {
  set queue [list $net]
  while {[llength $queue] > 0 && [llength $queue] < 1000} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return 0
}
proc other_domain_fanin {inst own} {
  set queue [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $queue] > 0 && [dict size $seen] < 2000} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[$source findITerm CLK] ne "NULL"} {
      if {[clock_port [[$source findITerm CLK] getNet]] ne $own} {
        puts "  [$source getName] clocked by [clock_port [[$source findITerm CLK] getNet]]"
        return 1
      }
      continue
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return 0
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    dict set scan_flops [$inst getName] [clock_port [[$inst findITerm CLK] getNet]]
  }
}
set chained {}
set lengths {}
set domains_ok 1
set ends_ok 1
for {set chain 0} {$chain <= $place(scan_chains)} {incr chain} {
  set clock [expr {$chain < $place(scan_chains) ? $place(core_clock) : $place(cfg_clock)}]
  set net [[$block findBTerm "$place(scan_in)\[$chain\]"] getNet]
  set length 0
  set last NULL
  while {1} {
    set next [next_flop $net]
    if {[llength $next] != 1 || [dict exists $chained [[lindex $next 0] getName]]} {
      break
    }
    set last [lindex $next 0]
    dict set chained [$last getName] $chain
    if {[dict get $scan_flops [$last getName]] ne $clock} {
      set domains_ok 0
    }
    incr length
    set net [[$last findITerm QN] getNet]
  }
  check {$last ne "NULL" && [reaches_port $net "$place(scan_out)\[$chain\]"]} "chain $chain runs from scan_in to scan_out, $length flops"
  if {$last ne "NULL" && [other_domain_fanin $last $clock]} {
    puts "  chain $chain ends on [$last getName], which samples another domain"
    set ends_ok 0
  }
  lappend lengths $length
}
set core_lengths [lrange $lengths 0 end-1]
check {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1} "chains 0 to [expr {$place(scan_chains) - 1}] balanced: $core_lengths"
check {[dict size $chained] == [dict size $scan_flops]} "every scan flop on a chain ([dict size $chained] of [dict size $scan_flops])"
check {$domains_ok} "chains 0 to [expr {$place(scan_chains) - 1}] hold $place(core_clock) flops, chain $place(scan_chains) the $place(cfg_clock) flops"
check {$ends_ok} "no chain ends on a synchronizer's first stage"
set unscanned 0
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN} [[$inst getMaster] getName]]} {
    incr unscanned
  }
}
check {$unscanned == 0} "every flop without asynchronous reset is a scan flop ($unscanned left)"

# Scan enable: every SE pin behind a tree of buffers from the port
set enable [[$block findBTerm $place(scan_enable)] getNet]
set queue [list $enable]
set reached 0
set widest 0
set root_loads [llength [$enable getITerms]]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set widest [expr {max($widest, [llength [$net getITerms]])}]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      if {[[$iterm getInst] findITerm SI] ne "NULL"} {
        incr reached
      }
    } elseif {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
      lappend queue [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
check {$reached == [dict size $scan_flops] && $root_loads <= 4 && $widest <= 100} \
  "scan_en reaches all $reached scan enables through a buffer tree ($root_loads loads at the port, widest net $widest pins)"

puts "$passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
