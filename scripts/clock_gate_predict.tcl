# The memory clock ECO foretold at one corner (EVD_CORNER: SS, TT or FF):
# release 1.2's final database and parasitics, the ECO's edit applied, and
# each gate timed on the extracted wires of the buffer that it replaces

source [file join [file dirname [info script]] corner_timing.tcl]
# The grade's memory windows, which make names (MEMORY_WINDOWS)
source $::env(EVD_MEMORY_WINDOWS)
set mismatch [memory_windows_mismatch]
if {$mismatch ne ""} {
  puts "FAIL: $mismatch"
  puts "PREDICTION FAIL $::env(EVD_CORNER)"
  exit 1
}

proc memory_offsets {} {
  set mean [flop_mean]
  set offsets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        dict set offsets $pin [expr {$mean - [arrival [get_pins $pin]]}]
      }
    }
  }
  return $offsets
}

# Delay and output slew of a cell's clock arc, rising
proc stage {cell input output} {
  set in [get_pins $cell/$input]
  set out [get_pins $cell/$output]
  list [expr {[get_property $out arrival_max_rise] - [get_property $in arrival_max_rise]}] [get_property $out slew_max_rise]
}

# Release 1.2
set before [memory_offsets]
set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clkbuf_memory_(\d+_(tap|foot)|root)$} [$inst getName]]} {
    dict set buffers [$inst getName] [list [[$inst getMaster] getName] {*}[stage [$inst getName] A Y]]
  }
}

# The edit, and the start's parasitics renamed to match it: each replaced
# buffer's pins become its gate's, and a gate on a new net gets a copy of
# its twin's net (the scratch's read gate beside the write gate). The
# gates' enable and scan enable pins have no wire yet.
source $::env(EVD_FLOW_DIR)/settings.tcl
source $::env(EVD_FLOW_DIR)/clock_gate_edit.tcl
puts "ECO: [llength $gates] gates and [llength $enable_buffers] enable buffers to add, [dict size $replaced_cells] buffers\
  to remove, [dict size $feeds] to swap in place, [dict size $touched] nets to route again: [lsort [dict keys $touched]]"

set stream [open $::env(EVD_SPEF)]
set lines [split [read $stream] \n]
close $stream
set index_of {}
set last_map 0
set top 0
for {set number 0} {$number < [llength $lines]} {incr number} {
  if {[regexp {^\*(\d+) (\S+)$} [lindex $lines $number] -> index name]} {
    dict set index_of $name $index
    set last_map $number
    set top [expr {max($top, $index)}]
  }
}
set renames {}
dict for {buffer gate} $renamed {
  set index [dict get $index_of $buffer]
  lappend renames "*$index $buffer" "*$index $gate" "*$index:A " "*$index:CLK " "*$index:Y " "*$index:GCLK "
}
set copies {}
set entries {}
set joins {}
foreach gate $gates {
  if {[dict get $gate twin] eq ""} {
    continue
  }
  set twin [dict get $index_of [dict get $gate twin]]
  set driver [dict get $index_of [dict get $gate replaced_name]]
  set gate_index [incr top]
  set net_index [incr top]
  lappend entries "*$gate_index [dict get $gate name]" "*$net_index [[dict get $gate output] getName]"
  dict set joins [dict get $index_of [[dict get $gate input] getName]] [list $driver $gate_index]
  set copying 0
  foreach line $lines {
    if {[regexp "^\\*D_NET \\*$twin " $line]} {
      set copying 1
    }
    if {$copying} {
      lappend copies [string map [list "*$twin " "*$net_index " "*$twin:" "*$net_index:" "*$driver:Y " "*$gate_index:GCLK "] $line]
      if {[string match {\*END*} $line]} {
        set copying 0
      }
    }
  }
}
set renamed_spef $::env(EVD_PREDICT_SPEF)
set stream [open $renamed_spef w]
# Its clock pin joins the twin's at no resistance
set net {}
for {set number 0} {$number < [llength $lines]} {incr number} {
  set line [lindex $lines $number]
  puts $stream [string map $renames $line]
  if {$number == $last_map} {
    puts $stream [join $entries \n]
  }
  regexp {^\*D_NET \*(\d+) } $line -> net
  if {[dict exists $joins $net]} {
    lassign [dict get $joins $net] twin_gate gate_index
    if {$line eq "*CONN"} {
      puts $stream "*I *$gate_index:CLK I"
    } elseif {$line eq "*RES"} {
      puts $stream "0 *$twin_gate:CLK *$gate_index:CLK 0.001"
    }
  }
}
puts $stream [join $copies \n]
close $stream
read_spef $renamed_spef

# Gates against the buffers that they replace
puts [format "clock gate ECO %s" $corner]
puts [format "%-32s %-22s %-20s %-22s %7s %7s %7s %7s" gate master place replaced delay slew was_dly was_slw]
foreach gate $gates {
  set name [dict get $gate name]
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  lassign [stage $name CLK GCLK] delay slew
  set replaced [dict get $gate replaced_name]
  lassign [dict get $buffers $replaced] master was_delay was_slew
  puts [format "%-32s %-22s %-20s %-22s %7.1f %7.1f %7.1f %7.1f" $name [[$inst getMaster] getName] \
    [format "(%.3f %.3f)" [expr {$x / 1000.0}] [expr {$y / 1000.0}]] $replaced $delay $slew $was_delay $was_slew]
}
dict for {name feed} $feeds {
  set root [driver_of [$block findNet $name]]
  lassign [stage [$root getName] A Y] delay slew
  lassign [dict get $buffers [$root getName]] master was_delay was_slew
  puts [format "%-32s %-22s %-20s %-22s %7.1f %7.1f %7.1f %7.1f" [$root getName] [[$root getMaster] getName] \
    "in place" $master $delay $slew $was_delay $was_slew]
}

# Offsets before the flip-flop mean against each memory's window
puts [format "%-28s %8s %8s %8s %8s %s" pin window_lo window_hi was foretold verdict]
set status 0
dict for {pin offset} [memory_offsets] {
  set memory [lindex [split $pin .] 0]
  lassign [dict get $memory_windows $memory $corner] low high
  set inside [expr {$offset >= $low && $offset <= $high}]
  if {!$inside} {
    set status 1
  }
  puts [format "%-28s %8.0f %8.0f %8.1f %8.1f %s" $pin $low $high [dict get $before $pin] $offset \
    [expr {$inside ? "inside" : "OUTSIDE"}]]
}
puts "PREDICTION [expr {$status ? "FAIL" : "PASS"}] $corner"
exit $status
