# Memory clock gates: the ECO's edit of the netlist and placement, shared
# by the ECO and its prediction. Needs the settings and a loaded database.

# Gates by clock pin, with the enable that each takes from the macro's pins
set eco(gate_master) ICGx8DC_ASAP7_75t_SL
set eco(enables) {clk ce_in rclk ren_in wclk wen_in}
set eco(gates) {clk u_clock_gate rclk u_read_gate wclk u_write_gate}
set eco(gated_nets) {rclk read_clk wclk write_clk}
set eco(scan_enable) scan_en
# How far from the replaced buffer a gate may go, in um
set eco(search_um) 10
# A gate farther than this from its enable's driver, in um, takes the
# enable through a buffer beside the driver. Two NAND2x1 drivers 130 and
# 150 um away gave the gates' enable pins 0.51 ns of slew at SS, against
# the specification's 0.32 ns.
set eco(enable_reach_um) 120
set eco(enable_buffer) BUFx4f_ASAP7_75t_L
# The feed of the tap gates, the memory root, goes to this threshold
# voltage, since each gate's clock pin loads it 4.1 fF more than the
# buffer that it replaces
set eco(feed_vt) SL

set block [ord::get_db_block]
set db [ord::get_db]
set gate_master [$db findMaster $eco(gate_master)]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc distance {iterm x y} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  expr {abs($pin_x - $x) + abs($pin_y - $y)}
}

# Branches
# Each memory clock pin hangs on a foot buffer, fed by a tap buffer from the
# tree. A memory with one clock pin gets its gate in place of the tap, so
# the whole branch stops; the scratch's two pins share one foot, so their
# two gates take the foot's place, the first on the foot's net and the
# second on a new one.
set gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend clock_pins $iterm
    }
  }
  set foot [driver_of [[lindex $clock_pins 0] getNet]]
  set tap [driver_of [[$foot findITerm A] getNet]]
  set memory [string map {.u_macro {}} [$inst getName]]
  foreach iterm $clock_pins {
    set pin [[$iterm getMTerm] getName]
    set enable [[$inst findITerm [dict get $eco(enables) $pin]] getNet]
    if {[llength $clock_pins] == 1} {
      set replaced $tap
      set output [[$tap findITerm Y] getNet]
      set moved {}
      set twin {}
    } elseif {$iterm eq [lindex $clock_pins 0]} {
      set replaced $foot
      set output [[$foot findITerm Y] getNet]
      set moved {}
      set twin {}
    } else {
      set replaced $foot
      set output [odb::dbNet_create $block "$memory.[dict get $eco(gated_nets) $pin]"]
      $output setSigType CLOCK
      set moved $iterm
      set twin [[[$foot findITerm Y] getNet] getName]
    }
    lappend gates [dict create name "$memory.[dict get $eco(gates) $pin].u_icg" replaced $replaced replaced_name [$replaced getName] \
      input [[$replaced findITerm A] getNet] output $output enable $enable moved $moved twin $twin \
      at [expr {$replaced eq $tap ? "tap" : "foot"}]]
  }
}
puts "ECO: [llength $gates] memory clock pins to gate"

# Scan enable, the port's net and the buffered nets below it
set scan_nets [list [[$block findBTerm $eco(scan_enable)] getNet]]
for {set index 0} {$index < [llength $scan_nets]} {incr index} {
  foreach iterm [[lindex $scan_nets $index] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend scan_nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}

# A free place for each gate
# The gate goes to the nearest spot in a row where it covers only fill, or
# the site of the buffer that it replaces, so that no other cell moves.
proc free_spot {block master x y ignored} {
  global eco fill_cells
  set dbu [$block getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  set reach [expr {round($eco(search_um) * $dbu)}]
  set near {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$inst ne $ignored && [$box xMax] > $x - $reach && [$box xMin] < $x + $reach + $width &&
        [$box yMax] > $y - $reach && [$box yMin] < $y + $reach + $height} {
      lappend near $inst
    }
  }
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set bottom [$row_box yMin]
    if {abs($bottom - $y) > $reach} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set origin_x [lindex [$row getOrigin] 0]
    set left [expr {max([$row_box xMin], $x - $reach)}]
    set left [expr {$origin_x + (($left - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    set last [expr {min([$row_box xMax] - $width, $x + $reach)}]
    for {} {$left <= $last} {incr left $site_width} {
      set cost [expr {abs($left - $x) + abs($bottom - $y)}]
      if {$best ne "" && $cost >= [lindex $best 0]} {
        continue
      }
      set covered {}
      foreach inst $near {
        set box [$inst getBBox]
        if {[$box xMax] <= $left || [$box xMin] >= $left + $width || [$box yMax] <= $bottom || [$box yMin] >= $bottom + $height} {
          continue
        }
        if {[[$inst getMaster] getName] ni $fill_cells} {
          set covered NULL
          break
        }
        lappend covered $inst
      }
      if {$covered ne "NULL"} {
        set best [list $cost $left $bottom [$row getOrient] $covered]
      }
    }
  }
  return $best
}

# Edits
# The clock tree stage marked the branches' buffers and nets do-not-touch
# against repairs; the ECO lifts that on the ones that it changes.
# Each gate drives the replaced buffer's net, or a new one for a scratch
# pin, and takes its clock from the replaced buffer's input.
set touched {}
set replaced_cells {}
set renamed {}
foreach gate $gates {
  set replaced [dict get $gate replaced]
  lassign [$replaced getLocation] x y
  set spot [free_spot $block $gate_master $x $y $replaced]
  if {$spot eq ""} {
    error "No free spot within $eco(search_um) um of [$replaced getName] for [dict get $gate name]"
  }
  lassign $spot cost left bottom orient covered
  foreach inst $covered {
    odb::dbInst_destroy $inst
  }
  set inst [odb::dbInst_create $block $gate_master [dict get $gate name]]
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED

  set moved [dict get $gate moved]
  if {$moved ne ""} {
    [$moved getNet] setDoNotTouch 0
    dict set touched [[$moved getNet] getName] [$moved getNet]
    $moved disconnect
    $moved connect [dict get $gate output]
  }
  set scan_net [lindex [lsort -integer -index 0 [lmap net $scan_nets {
    list [tcl::mathfunc::min {*}[lmap iterm [$net getITerms] {distance $iterm $left $bottom}]] $net
  }]] 0 1]
  foreach {pin net} [list CLK [dict get $gate input] GCLK [dict get $gate output] ENA [dict get $gate enable] SE $scan_net] {
    $net setDoNotTouch 0
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
  dict set replaced_cells [$replaced getName] $replaced
  if {![dict exists $renamed [$replaced getName]]} {
    dict set renamed [$replaced getName] [dict get $gate name]
  }
  puts [format "ECO: %s at (%.3f %.3f) %s in place of %s, enable %s, scan enable %s" [dict get $gate name] \
    [expr {$left / 1000.0}] [expr {$bottom / 1000.0}] $orient [$replaced getName] [[dict get $gate enable] getName] [$scan_net getName]]
}

# Enables from far away
set enable_buffers {}
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $eco(enable_buffer)]
foreach gate $gates {
  set inst [$block findInst [dict get $gate name]]
  set enable [dict get $gate enable]
  set driver [driver_of $enable]
  lassign [$inst getLocation] gate_x gate_y
  lassign [$driver getLocation] x y
  if {abs($x - $gate_x) + abs($y - $gate_y) <= $eco(enable_reach_um) * $dbu} {
    continue
  }
  set spot [free_spot $block $buffer_master $x $y {}]
  if {$spot eq ""} {
    error "No free spot within $eco(search_um) um of [$driver getName] for the enable buffer of [dict get $gate name]"
  }
  lassign $spot cost left bottom orient covered
  foreach filler $covered {
    odb::dbInst_destroy $filler
  }
  set prefix [regsub {\.u_icg$} [dict get $gate name] {}]
  set buffer [odb::dbInst_create $block $buffer_master $prefix.u_enable_buffer]
  $buffer setOrient $orient
  $buffer setLocation $left $bottom
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block $prefix.enable]
  [$buffer findITerm A] connect $enable
  [$buffer findITerm Y] connect $buffered
  [$inst findITerm ENA] disconnect
  [$inst findITerm ENA] connect $buffered
  dict set touched [$buffered getName] $buffered
  lappend enable_buffers [$buffer getName]
  puts [format "ECO: %s at (%.3f %.3f) %s beside %s drives the enable of %s" [$buffer getName] \
    [expr {$left / 1000.0}] [expr {$bottom / 1000.0}] $orient [$driver getName] [dict get $gate name]]
}

# The replaced buffers go, with a net that drives nothing any more
dict for {name inst} $replaced_cells {
  set net [[$inst findITerm Y] getNet]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# The memory root drives nine gates in place of nine buffers
set feeds {}
foreach gate $gates {
  if {[dict get $gate at] eq "tap"} {
    dict set feeds [[dict get $gate input] getName] [driver_of [dict get $gate input]]
  }
}
dict for {name feed} $feeds {
  set twin [regsub {_[A-Z]+$} [[$feed getMaster] getName] _$eco(feed_vt)]
  $feed setDoNotTouch 0
  $feed swapMaster [$db findMaster $twin]
  puts "ECO: [$feed getName], the feed of $name, now $twin"
}
