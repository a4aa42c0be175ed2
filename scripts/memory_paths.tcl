# Write and read paths of each memory in the routed block at one corner
# (EVD_CORNER: SS, TT or FF), with the memory clock pin's offset before the
# flip-flop mean

source [file join [file dirname [info script]] corner_timing.tcl]

set mean [flop_mean]

# Worst path of a kind: slack, its ends, and the delay of hold cells on it
proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  set held 0.0
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    set cell [get_cells -quiet -of_objects $pin]
    if {$previous ne "" && [llength $cell] && [regexp {^hold\d+$} [get_full_name $cell]]
        && [get_property $pin direction] eq "output"} {
      set held [expr {$held + $time - $previous}]
    }
    set previous $time
  }
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] $held
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

puts [format "memory paths %s: flip-flop mean %.1f ps" $corner $mean]
puts [format "%-20s %-6s %8s %8s %8s %8s %8s %8s" memory pin offset w_setup w_hold w_bare r_setup r_hold]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && is_clock == 0"]
  set write_setup [worst max -to $inputs]
  set write_hold [worst min -to $inputs]
  # Write hold without the hold cells on each input's path
  set bare {}
  foreach input $inputs {
    set path [worst min -to $input]
    if {[llength $path] && ($bare eq "" || [lindex $path 0] - [lindex $path 3] < [lindex $bare 0])} {
      set bare [list [expr {[lindex $path 0] - [lindex $path 3]}] [lindex $path 1] [lindex $path 2]]
    }
  }
  set read_setup [worst max -from [get_cells $name]]
  set read_hold [worst min -from [get_cells $name]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    puts [format "%-20s %-6s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $name $pin \
      [expr {$mean - [arrival [get_pins $name/$pin]]}] [lindex $write_setup 0] [lindex $write_hold 0] \
      [lindex $bare 0] [lindex $read_setup 0] [lindex $read_hold 0]]
  }
  foreach {kind path} [list "write setup" $write_setup "write hold" $write_hold "bare hold" $bare \
                          "read setup" $read_setup "read hold" $read_hold] {
    puts [format "  %-11s %s -> %s" $kind [lindex $path 1] [lindex $path 2]]
  }

  # The clock gate ahead of each clock pin, through at most one buffer
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set driver [clock_driver [$iterm getNet]]
    if {![string match ICG* [[$driver getMaster] getName]]} {
      set driver [clock_driver [[$driver findITerm A] getNet]]
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set enable [get_pins [$driver getName]/ENA]
      puts [format "  %-11s %s: %s, enable setup %.1f, hold %.1f" "gate" [[$iterm getMTerm] getName] [$driver getName] \
        [lindex [worst max -to $enable] 0] [lindex [worst min -to $enable] 0]]
    }
  }
}
