# Routed block at one corner (EVD_CORNER: SS, TT or FF) with its extracted
# parasitics, for the clock check and the memory path report

set corner $::env(EVD_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Libraries of the corner; the memories have one typical view
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(EVD_DB)
read_sdc $::env(EVD_SDC)
read_spef $::env(EVD_SPEF)
set_propagated_clock [all_clocks]

# Clock arrival at a pin, midway between early and late
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Flip-flop mean, as the clock check takes it. Memories and clock gates are
# not sinks of the tree
proc flop_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set sum [expr {$sum + [arrival $pin]}]
    incr count
  }
  expr {$sum / $count}
}

# A memory windows file is made at one core period (memory_windows_period,
# in ps): why it can't judge this block's core_clk, or empty where it can
proc memory_windows_mismatch {} {
  set period [get_property [get_clocks core_clk] period]
  if {![info exists ::memory_windows_period]} {
    return "the memory windows $::env(EVD_MEMORY_WINDOWS) give no period"
  }
  if {abs($::memory_windows_period - $period) > 0.5} {
    return [format "the memory windows are of the %.0f ps grade, core_clk is %.0f ps" $::memory_windows_period $period]
  }
  return ""
}
