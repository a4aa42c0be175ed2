# Placement: taps, scan flops, global placement, scan chains, legal placement with repair

source [file join [file dirname [info script]] common.tcl]

load_stage pdn
stage_hook place

set db [ord::get_db]
set block [ord::get_db_block]

# Taps
tapcell -distance $place(tap_distance) -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $floorplan(macro_halo_x) -halo_width_y $floorplan(macro_halo_y) \
  -row_min_width $floorplan(row_min_width)

# Scan flops
# The scan twin has two more pins, so each flop is made anew under its own
# name. Flops without a twin (those with asynchronous set or reset) stay.
set scan_enable [[$block findBTerm $place(scan_enable)] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $place(scan_enable)]
  [$block findBTerm $place(scan_enable)] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> base suffix]} {
    continue
  }
  if {![dict exists $place(scan_swap) $base]} {
    continue
  }
  set scan_master [$db findMaster [dict get $place(scan_swap) $base]$suffix]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "Scan: $swapped flops swapped to scan flops"

# A first placement, for the chains and the west pins
global_placement -skip_io -density $place(density)

# Scan chains by location
# Chains 0 to 6 share the core_clk flops in horizontal bands of equal
# count, chain 7 takes the cfg_clk flops. Each chain runs east along the
# upper half of its band and back west along the lower half, so both of
# its ends lie near its pins on the west edge.
proc flop_position {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_flops {clock} {
  global sta_cells
  set flops {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend flops $inst
      dict set sta_cells [$inst getName] $cell
    }
  }
  return $flops
}

proc by_x {a b} {
  expr {[lindex [flop_position $a] 0] - [lindex [flop_position $b] 0]}
}

proc by_y {a b} {
  expr {[lindex [flop_position $a] 1] - [lindex [flop_position $b] 1]}
}

proc band_order {flops} {
  set flops [lsort -command by_y $flops]
  set half [expr {[llength $flops] / 2}]
  set lower [lsort -decreasing -command by_x [lrange $flops 0 [expr {$half - 1}]]]
  set upper [lsort -command by_x [lrange $flops $half end]]
  return [concat $upper $lower]
}

set core_flops [scan_flops $place(core_clock)]
set cfg_flops [scan_flops $place(cfg_clock)]
set domain {}
foreach inst $core_flops {
  dict set domain [get_full_name [dict get $sta_cells [$inst getName]]] core
}
foreach inst $cfg_flops {
  dict set domain [get_full_name [dict get $sta_cells [$inst getName]]] cfg
}

# Bands are taken from the top, so chain 0 is the northernmost
set core_flops [lsort -decreasing -command by_y $core_flops]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $place(scan_chains)} {incr chain} {
  set first [expr {$chain * $count / $place(scan_chains)}]
  set last [expr {($chain + 1) * $count / $place(scan_chains) - 1}]
  lappend chains [band_order [lrange $core_flops $first $last]]
}
lappend chains [band_order $cfg_flops]

# The first stage of a synchronizer samples another domain
proc samples_other_domain {inst} {
  global domain sta_cells
  set cell [dict get $sta_cells [$inst getName]]
  set own [dict get $domain [get_full_name $cell]]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_name $pin] eq "D"} {
      set data $pin
    }
  }
  foreach cell [get_fanin -to $data -startpoints_only -only_cells] {
    set name [get_full_name $cell]
    if {[dict exists $domain $name] && [dict get $domain $name] ne $own} {
      return 1
    }
  }
  return 0
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block "scan_[$inst getName]_qn"]
  }
  return [$iterm getNet]
}

set chain_file [open $results_dir/reports/scan_chains_placed.txt w]
set chain 0
foreach flops $chains {
  # A chain may not end on a synchronizer's first stage, nor on any flop
  # that samples another domain: the nearest other flop moves to the end
  for {set last [expr {[llength $flops] - 1}]} {$last > 0} {incr last -1} {
    if {![samples_other_domain [lindex $flops $last]]} {
      break
    }
  }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
  set scan_in [$block findBTerm "$place(scan_in)\[$chain\]"]
  set scan_out [$block findBTerm "$place(scan_out)\[$chain\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "$place(scan_in)_$chain"]
  }
  set previous [$scan_in getNet]
  foreach inst $flops {
    connect_pin $inst SI $previous
    set previous [output_net $inst]
    puts $chain_file "$chain [$inst getName]"
  }

  # The scan output leaves its tie cell for the last flop
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    if {[llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        if {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW} && [unused $inst]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $previous
  puts [format "Scan: chain %d, %d flops" $chain [llength $flops]]
  incr chain
}
close $chain_file

# Ports get buffers
buffer_ports

# Timing-driven placement from the first one
global_placement -timing_driven -routability_driven -density $place(density) -skip_initial_place

# Port buffers on their pins
# The placer leaves a port's buffer anywhere between the pin and its loads.
# The wire before an input's buffer is then driven by the port alone, and
# the block's Liberty model times it from the port's slew less exactly than
# the block does, so each buffer goes onto its pin and is legalized there.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  incr moved
}
puts "Ports: $moved buffers moved onto their pins"

estimate_parasitics -placement
repair_design

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin)
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
save_stage placed
stage_report placed
