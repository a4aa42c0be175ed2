# core_clk tree of the routed block at one corner (EVD_CORNER: SS, TT or FF)

# Limits in ps
set max_insertion 350.0
set max_skew 80.0
set port_window 20.0
set chain_window 40.0
set port_patterns {ce_* north_* south_*}
# The grade's memory windows, which make names (MEMORY_WINDOWS)
source $::env(EVD_MEMORY_WINDOWS)

source [file join [file dirname [info script]] corner_timing.tcl]
set faults {}

proc fault {message} {
  lappend ::faults $message
  puts "FAIL: $message"
}

# The memory windows are the grade's own, made at the core clock's period
set mismatch [memory_windows_mismatch]
if {$mismatch ne ""} {
  fault $mismatch
}

# Every cell but fill and taps has a timing view
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
    dict incr missing [$master getName]
  }
}
dict for {master count} $missing {
  fault "$count instances of $master have no Liberty view"
}

# Every driver with a load has parasitics
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
    if {$unannotated <= 5} {
      fault "net [get_full_name $net] has loads but no parasitics"
    }
  }
}

# Clock arrival at a pin, midway between early and late
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fault "no core_clk arrival at [get_full_name $pin]"
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}

# Memory clock pins, by master and pin use, since the timer counts the
# memories among the registers with one clock pin each
set memories {}
set memory_arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  dict set memories [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set time [arrival $pin]
    if {$time ne ""} {
      dict set memory_arrivals [get_full_name $pin] $time
    }
  }
}

# Flip-flops; clock gates are not sinks of the tree
set arrivals {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[dict exists $memories $name] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set time [arrival $pin]
  if {$time ne ""} {
    dict set arrivals $name $time
  }
}
if {[dict size $arrivals] == 0} {
  fault "no flip-flop on core_clk"
  exit 1
}

# Insertion to any sink, skew among the flip-flops
set times [dict values $arrivals]
set latest [tcl::mathfunc::max {*}$times]
set earliest [tcl::mathfunc::min {*}$times]
set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
set skew [expr {$latest - $earliest}]
puts [format "core_clk %s: %d flip-flops at %.1f to %.1f ps, skew %.1f ps, mean %.1f ps" \
  $corner [llength $times] $earliest $latest $skew $mean]
set insertion $latest
foreach {pin time} $memory_arrivals {
  set memory [lindex [split $pin .] 0]
  if {![dict exists $memory_windows $memory]} {
    fault "memory clock pin $pin has no window"
    continue
  }
  lassign [dict get $memory_windows $memory $corner] earliest_offset latest_offset
  set offset [expr {$mean - $time}]
  puts [format "core_clk %s: memory clock pin %s at %.1f ps, %.1f ps before the mean" $corner $pin $time $offset]
  if {$offset < $earliest_offset || $offset > $latest_offset} {
    fault [format "memory clock pin %s is %.1f ps before the mean, outside %.0f to %.0f ps" $pin $offset $earliest_offset $latest_offset]
  }
  set insertion [expr {max($insertion, $time)}]
}
if {[dict size $memory_arrivals] != 11} {
  fault "[dict size $memory_arrivals] memory clock pins on core_clk, not 11"
}
puts [format "core_clk %s: insertion %.1f ps" $corner $insertion]
if {$insertion > $max_insertion} {
  fault [format "insertion %.1f ps is over %.0f ps" $insertion $max_insertion]
}
if {$skew > $max_skew} {
  fault [format "skew %.1f ps is over %.0f ps" $skew $max_skew]
}

# Port registers: where each input lands and each output leaves
set port_registers {}
set register_count {}
foreach pattern $port_patterns {
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    dict set register_count $name 0
    foreach cell $cells {
      set cell_name [get_full_name $cell]
      if {[dict exists $arrivals $cell_name]} {
        dict lappend port_registers $cell_name $name
        dict incr register_count $name
      }
    }
    if {[dict get $register_count $name] == 0} {
      fault "port $name reaches no core_clk flip-flop"
    }
  }
}

# A register is named after its most direct port, the one with fewest registers
proc own_port {ports} {
  return [lindex [lsort -command {apply {{a b} {
    expr {[dict get $::register_count $a] - [dict get $::register_count $b]}
  }}} $ports] 0]
}

set worst 0.0
set worst_name {}
set chain_times {}
dict for {cell ports} $port_registers {
  set offset [expr {[dict get $arrivals $cell] - $mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_name "$cell ([own_port $ports])"
  }
  if {abs($offset) > $port_window} {
    fault [format "%s (%s) is %+.1f ps from the mean arrival" $cell [own_port $ports] $offset]
  }
  if {[lsearch -glob $ports north_*] >= 0 || [lsearch -glob $ports south_*] >= 0} {
    lappend chain_times [dict get $arrivals $cell]
  }
}
set chain_spread [expr {[tcl::mathfunc::max {*}$chain_times] - [tcl::mathfunc::min {*}$chain_times]}]
puts [format "core_clk %s: %d port registers, farthest %+.1f ps from the mean at %s" \
  $corner [dict size $port_registers] $worst $worst_name]
puts [format "core_clk %s: %d north and south port registers within %.1f ps" \
  $corner [llength $chain_times] $chain_spread]
if {$chain_spread > $chain_window} {
  fault [format "north and south port registers spread over %.1f ps, over %.0f ps" $chain_spread $chain_window]
}

if {[llength $faults]} {
  puts "CLOCKS FAIL $corner"
  exit 1
}
puts "CLOCKS PASS $corner"
exit 0
