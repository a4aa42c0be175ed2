# Clock tree: register trees from the west pins, memories hung on them after

source [file join [file dirname [info script]] common.tcl]

load_stage placed
stage_hook cts

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Memories off the tree
# The tree builder would give the memories a tree of their own, clocked
# well before the registers. Their clock pins are taken off while the
# register tree is built, and hung on it afterwards.
set memory_clocks {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend memory_clocks [list $inst [[$iterm getMTerm] getName] [$iterm getNet]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $memory_clocks] memory clock pins taken off"

clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -sink_clustering_enable -balance_levels -repair_clock_nets
report_cts -out_file $results_dir/reports/cts.rpt

# Each memory gets its own buffer at the foot of its pin channel, fed from
# the net above the nearest leaf buffer, so that it is clocked about when
# the registers are and its input hold is met with few buffers.
proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# Buffers of the tree below a net whose outputs drive registers; the walk
# goes through buffers only, never through a clock gate
proc leaf_buffers {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_buffer $inst]} {
      continue
    }
    set below [[$inst findITerm Y] getNet]
    set registers 0
    foreach load [$below getITerms] {
      if {[[$load getInst] findITerm SI] ne "NULL"} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $inst
    }
    lappend leaves {*}[leaf_buffers $below]
  }
  return $leaves
}

set memory_buffer [[ord::get_db] findMaster $cts(memory_buffer)]
set pins_by_memory {}
foreach entry $memory_clocks {
  lassign $entry inst pin root_net
  dict lappend pins_by_memory [$inst getName] [list $inst $pin $root_net]
}
set index 0
dict for {name entries} $pins_by_memory {
  lassign [lindex $entries 0] inst pin root_net
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  set box [$inst getBBox]
  set row [expr {round($row_height * $dbu)}]
  if {[$box yMin] > 0} {
    set foot_y [expr {[$box yMin] - round($floorplan(macro_halo_y) * $dbu) - 2 * $row}]
  } else {
    set foot_y [expr {[$box yMax] + round($floorplan(macro_halo_y) * $dbu) + $row}]
  }
  set foot_x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - round($floorplan(macro_halo_x) * $dbu) - 4 * $row : [$box xMax] + round($floorplan(macro_halo_x) * $dbu)}]
  set best {}
  set best_distance 1e18
  foreach leaf [leaf_buffers $root_net] {
    lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $foot_x) + abs($leaf_y - $foot_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $memory_buffer "clkbuf_memory_$index"]
  $buffer setLocation $foot_x $foot_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_memory_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    lassign $entry inst pin
    [$inst findITerm $pin] connect $net
  }
  puts [format "Clock tree: %s on its own buffer, fed from %s" $name [$feed getName]]
  incr index
}
global_connect
detailed_placement

# Chains follow the tree
# Stitched by location, consecutive flops often hang on different leaves of
# the tree, and the shift paths pay for that skew with hold buffers. Within
# each chain the flops of one leaf now follow each other, the leaves in the
# order that the chain first reached them; the last flop stays last.
set chains {}
set stream [open $results_dir/reports/scan_chains.txt]
while {[gets $stream line] >= 0} {
  dict lappend chains [lindex $line 0] [$block findInst [lindex $line 1]]
}
close $stream
set stream [open $results_dir/reports/scan_chains.txt w]
dict for {chain flops} $chains {
  set leaves {}
  foreach inst [lrange $flops 0 end-1] {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order [concat {*}[dict values $leaves] [lrange $flops end end]]
  set previous [[[lindex $flops 0] findITerm SI] getNet]
  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $stream "$chain [$inst getName]"
  }
  puts "Clock tree: chain $chain over [dict size $leaves] leaves"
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

# Port budgets now count from the built tree
set ::clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -clock $place(core_clock) -digits 1
report_clock_skew -digits 1

repair_timing -setup -setup_margin $place(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage cts
stage_report cts
clock_report cts
tee -file $results_dir/reports/cts.rpt -append -quiet {report_clock_latency -digits 1}
tee -file $results_dir/reports/cts.rpt -append -quiet {report_clock_skew -digits 1}
