# Clock tree: register trees from the west pins, each memory on a branch of its own

source [file join [file dirname [info script]] common.tcl]

load_stage placed
stage_hook cts

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Memories off the tree
# The memories' clock pins, found by master and pin use, are taken off
# while the register tree is built. Each memory then gets a branch of its
# own that arrives a planned offset before the flip-flops (below).
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      dict lappend memory_pins [$inst getName] [[$iterm getMTerm] getName]
      $iterm disconnect
    }
  }
}
puts "Clock tree: [llength [concat {*}[dict values $memory_pins]]] memory clock pins of [dict size $memory_pins] memories taken off"

clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -sink_clustering_max_diameter $cts(cluster_diameter)
report_cts -out_file $results_dir/reports/cts.rpt

set ::clock_tree_built 1
read_timing_setup
stage_hook cts_tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Memory branches
# Each memory's clock pins (both of the scratch) hang on a branch of their
# own: a buffer beside the tree net that it taps, so that the tree sees one
# pin, drives the wire to a second buffer at the foot of the memory's pin
# channel, which drives the pins at the macro's far edge. The tap is the
# tree net that brings the pins nearest the planned time at the fast corner.
proc pin_arrival {name corner} {
  clock_arrival [get_pins $name] $::place(core_clock) $corner
}

proc flop_mean {corner} {
  set flops [dict values [lindex [clock_arrivals $::place(core_clock) $corner] 0]]
  expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}
}

# A placed clock buffer driving a clock net of its own, clknet_ for clkbuf_
proc clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Register tree behind buffers of its own, and a memory root beside them on
# the clock port's net. The memories' branches start from the memory root,
# so the register tree's extra stages set how far they can lead it, and the
# port sees two loads.
set port_net [$block findNet $place(core_clock)]
set root_pins [$port_net getITerms]
lassign [[lindex $root_pins 0] getAvgXY] found root_x root_y
foreach iterm $root_pins {
  $iterm disconnect
}
set feed $port_net
set index 0
foreach master $cts(register_delay) {
  set buffer [clock_buffer "clkbuf_register_delay_$index" $master $root_x $root_y]
  [$buffer findITerm A] connect $feed
  set feed [[$buffer findITerm Y] getNet]
  incr index
}
foreach iterm $root_pins {
  $iterm connect $feed
}
set memory_root [clock_buffer clkbuf_memory_root $cts(memory_root) $root_x $root_y]
[$memory_root findITerm A] connect $port_net
set net [[$memory_root findITerm Y] getNet]
estimate_parasitics -placement

set taps [list [list $net $root_x $root_y [pin_arrival clkbuf_memory_root/Y fast]]]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_*_$place(core_clock) [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend taps [list $net $x $y [pin_arrival $driver fast]]
    }
  }
}
set taps [lsort -real -index 3 $taps]

set target [expr {[flop_mean fast] - $cts(memory_offset)}]
puts [format "Clock tree: memory pins aimed at %.1f ps at the fast corner, %.1f ps before the flip-flop mean" $target $cts(memory_offset)]
set row [expr {round($row_height * $dbu)}]
set branches {}
dict for {name clock_pins} $memory_pins {
  set inst [$block findInst $name]
  lassign [[$inst findITerm [lindex $clock_pins 0]] getAvgXY] found x y
  set box [$inst getBBox]
  if {[$box yMin] > 0} {
    set foot_y [expr {[$box yMin] - round($floorplan(macro_halo_y) * $dbu) - 2 * $row}]
  } else {
    set foot_y [expr {[$box yMax] + round($floorplan(macro_halo_y) * $dbu) + $row}]
  }
  set foot_x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - round($floorplan(macro_halo_x) * $dbu) - 4 * $row : [$box xMax] + round($floorplan(macro_halo_x) * $dbu)}]

  set index [llength $branches]
  set foot [clock_buffer "clkbuf_memory_${index}_foot" $cts(memory_buffer) $foot_x $foot_y]
  foreach pin $clock_pins {
    [$inst findITerm $pin] connect [[$foot findITerm Y] getNet]
  }
  set tap [clock_buffer "clkbuf_memory_${index}_tap" $cts(memory_buffer) $root_x $root_y]
  [$foot findITerm A] connect [[$tap findITerm Y] getNet]
  lappend branches [list $name [lindex $clock_pins 0] $tap]
}

for {set pass 0} {$pass < $cts(memory_passes)} {incr pass} {
  foreach branch $branches {
    lassign $branch name pin buffer
    set best {}
    set best_miss 1e18
    foreach tap $taps {
      lassign $tap net x y time
      if {$time > $target - $cts(memory_branch_delay)} {
        continue
      }
      if {[[$buffer findITerm A] getNet] ne "NULL"} {
        [$buffer findITerm A] disconnect
      }
      [$buffer findITerm A] connect $net
      $buffer setLocation $x $y
      estimate_parasitics -placement
      set miss [expr {abs([pin_arrival $name/$pin fast] - $target)}]
      if {$miss < $best_miss} {
        set best $tap
        set best_miss $miss
      }
    }
    lassign $best net x y
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    $buffer setLocation $x $y
  }
}

# Repairs keep the branches and the register tree's extra stages as built
foreach inst [$block getInsts] {
  if {[string match clkbuf_memory_* [$inst getName]] || [string match clkbuf_register_delay_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach branch $branches {
  lassign $branch name pin buffer
  puts [format "Clock tree: %s fed from %s, %.1f ps at the fast corner, %.1f ps at the slow" \
    $name [[[$buffer findITerm A] getNet] getName] [pin_arrival $name/$pin fast] [pin_arrival $name/$pin slow]]
}
puts [format "Clock tree: flip-flop mean %.1f ps at the fast corner, %.1f ps at the slow" [flop_mean fast] [flop_mean slow]]

# Chains follow the tree
# Within each chain the flops of one leaf follow each other, latest clock
# first, and the leaves come in the order of the tree, the later branch
# first at each fork. A shift hop then seldom captures later than it
# launches, and most hops share all but the last clock wire. The last flop
# stays last, and the cfg_clk chain keeps its order. The placement's order
# comes from its own file, so the stage can run again from its database.
proc tree_path {net} {
  set path {}
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set path [linsert $path 0 [format "%09.3f:%s" [expr {1000.0 - [pin_arrival $name fast]}] [$net getName]]]
    set input {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input [$iterm getNet]
      }
    }
    set net [expr {$input eq "" ? "NULL" : $input}]
  }
  return $path
}

set chains {}
set stream [open $results_dir/reports/scan_chains_placed.txt]
while {[gets $stream line] >= 0} {
  dict lappend chains [lindex $line 0] [$block findInst [lindex $line 1]]
}
close $stream
set leaf_keys {}
set stream [open $results_dir/reports/scan_chains.txt w]
dict for {chain flops} $chains {
  if {$chain >= $place(scan_chains)} {
    foreach inst $flops {
      puts $stream "$chain [$inst getName]"
    }
    continue
  }
  set keyed {}
  foreach inst [lrange $flops 0 end-1] {
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $leaf_keys [$leaf getName]]} {
      dict set leaf_keys [$leaf getName] [join [tree_path $leaf] /]
    }
    set time [format "%09.3f" [expr {1000.0 - [pin_arrival [$inst getName]/CLK fast]}]]
    lappend keyed [list "[dict get $leaf_keys [$leaf getName]]/$time" $inst]
  }
  set order [concat [lmap entry [lsort -index 0 $keyed] {lindex $entry 1}] [lrange $flops end end]]
  set previous [[[lindex $flops 0] findITerm SI] getNet]
  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $stream "$chain [$inst getName]"
  }
  puts "Clock tree: chain $chain in tree order"
}
close $stream

# Buffers that only fed a scan input before are taken out
set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isFixed]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}

# Port budgets count from the built tree
global_routes
report_clock_latency -clock $place(core_clock) -digits 1
report_clock_skew -digits 1

global_route -start_incremental
repair_timing -setup -setup_margin $route(setup_margin)
repair_hold $cts(hold_margin)
repair_design
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing

save_stage cts
stage_report cts
clock_report cts
tee -file $results_dir/reports/cts.rpt -append -quiet {report_clock_latency -digits 1}
tee -file $results_dir/reports/cts.rpt -append -quiet {report_clock_skew -digits 1}
