# Leakage recovery of the 1.1 GHz grade (release 1.5): SLVT cells go back
# to their LVT twins where their paths keep their margin. One session times
# one mode (EVD_MODE, func or shift) with that mode's bound SDC, at SS, TT
# and FF, on sign-off's own extraction of the start. The twins differ only
# in the threshold implant, so no wire changes and that extraction holds
# for the recovered block; only the pins' loads move, with the Liberty.
#
# The session applies the swap list that it is given (EVD_SWAPS_IN), then,
# with EVD_RECOVER=1, tries every other candidate in order of the worst
# setup slack through it at SS, most first, in batches of EVD_BATCH; after
# each batch it times the block again and takes back each swap that breaks
# the guard. It ends by judging every swap together and writes the swaps
# that stand (EVD_SWAPS_OUT), those taken back with the guard that each
# broke (EVD_TAKEN_BACK), its figures (EVD_REPORT) and, if named, the setup
# slack at SS of each end (EVD_ENDPOINTS).
#
# Candidates: every SLVT cell with a Liberty view outside the clock network
# (the clock tree's buffers and inverters, the memory root, the memory clock
# gates: any cell on a path from a clock port to a clock pin), not named in
# EVD_HELD.
# Flip-flops and the gates' enable logic are candidates.
#
# The guard of the specification's release 1.5, in ps: setup at SS at least
# 15 in func (gating checks included) and 0 in shift; at least 25 at SS on
# every path into a memory input; hold at least 6 at every corner; a swapped
# cell's output slew at most 290 at SS; no slew, capacitance or fanout
# violation anywhere. The slack guards take an allowance (below).

source [file join [file dirname [info script]] settings.tcl]

set mode $::env(EVD_MODE)
# The stage's timing is not sign-off's to the last tenth of a ps: on the
# recovered block of run lkg-1, sign-off's setup slack at SS came out up to
# 0.23 ps below this session's at an end (run confirm-1, 6,714 ends under
# 200 ps compared), and two ends that this session put at +15.0 and +15.1
# read +14.95 and +14.96. So each slack guard is judged here with an
# allowance of 0.5 ps on top of the specification's figure. With it (run
# lkg-2, judged by run confirm-2), the 420 ends under 20 ps here read at
# most 0.06 ps lower in sign-off; port paths, whose budgets follow a
# reference flip-flop that each session picks, differ by up to 0.8 ps, all
# at ends above 39 ps.
set allowance 0.5
set guard(setup) [expr {[dict get {func 15.0 shift 0.0} $mode] + $allowance}]
set guard(memory) [expr {25.0 + $allowance}]
set guard(hold) [expr {6.0 + $allowance}]
set guard(slew) 290.0
set check_corners {SS TT FF}
set batch_size [setting_from_env EVD_BATCH 500]
set slvt_suffix _ASAP7_75t_SL
set lvt_suffix _ASAP7_75t_L

# Libraries of each corner (both thresholds, the memories' typical view),
# the start, sign-off's parasitics, then the mode's SDC as sign-off orders
# them: the SDC's port budgets follow the propagated tree
define_corners {*}$check_corners
foreach corner $check_corners {
  foreach tag $vt_tags {
    set vt [dict get $vt_names $tag]
    dict for {group release} $lib_releases {
      foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*] {
        read_liberty -corner $corner $file
      }
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}
read_lef $tech_lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_db $::env(EVD_START_DB)
foreach corner $check_corners {
  read_spef -corner $corner $::env(EVD_SPEF_DIR)/$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(EVD_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Names of a list of objects
proc names {objects} {
  lmap object $objects { get_full_name $object }
}

proc read_names {file} {
  set found {}
  if {$file eq ""} {
    return $found
  }
  set stream [open $file r]
  foreach line [split [read $stream] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} {
      lappend found [lindex $line 0]
    }
  }
  close $stream
  return $found
}

# The memories' input pins, data, address, mask and enables (their clock
# pins aside)
set memory_inputs {}
foreach master $macro_masters {
  foreach macro [get_cells -quiet -filter "ref_name==$master" *] {
    foreach pin [get_pins -of_objects $macro -filter "direction==input"] {
      if {![get_property $pin is_clock] && ![get_property $pin is_register_clock]} {
        lappend memory_inputs $pin
      }
    }
  }
}
if {![llength $memory_inputs]} {
  error "no memory input pins found"
}

# Output pins of an instance
proc outputs {inst} {
  get_pins -quiet -of_objects $inst -filter "direction==output"
}

# Worst setup slack at SS through an instance's outputs; 1e6 where no
# constrained path passes it
proc setup_slack_through {inst} {
  set worst 1e6
  foreach pin [outputs $inst] {
    foreach end [find_timing_paths -through $pin -corner SS -path_delay max -group_path_count 1] {
      set worst [expr {min($worst, [get_property $end slack])}]
    }
  }
  return $worst
}

# The swaps: instance -> {SLVT master, LVT master}
set swaps [dict create]
set taken_back [dict create]

proc swap {inst} {
  replace_cell [get_cells $inst] [lindex [dict get $::swaps $inst] 1]
}

proc take_back {inst reason} {
  replace_cell [get_cells $inst] [lindex [dict get $::swaps $inst] 0]
  dict set ::taken_back $inst [list {*}[dict get $::swaps $inst] $reason]
  dict unset ::swaps $inst
}

# Instances on a path, and the loads of each net on it, whose input pins
# set the delay of the net's driver
proc path_instances {end} {
  set found [dict create]
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    dict set found [get_full_name [get_property $pin instance]] 1
    if {[get_property $pin direction] eq "output"} {
      foreach load [get_pins -quiet -of_objects [get_property $pin net] -filter "direction==input"] {
        dict set found [get_full_name [get_property $load instance]] 1
      }
    }
  }
  dict keys $found
}

# Ends below a bound: {end slack}
proc ends_below {bound args} {
  set found {}
  foreach end [find_timing_paths {*}$args -group_path_count 10000000 -endpoint_path_count 1 -slack_max $bound] {
    set slack [get_property $end slack]
    if {$slack < $bound} {
      lappend found [list $end $slack]
    }
  }
  return $found
}

# Pins that break a slew, capacitance or fanout limit, from the violator
# report: the first word of each row that ends in (VIOLATED)
proc electrical_violators {} {
  set found {}
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] == 0} {
    return $found
  }
  foreach corner $::check_corners {
    tee -variable text -quiet [list report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner]
    foreach line [split $text \n] {
      if {[string match "*(VIOLATED)*" $line]} {
        lappend found [lindex $line 0]
      }
    }
  }
  lsort -unique $found
}

# Each break of the guard, as {guard what instances}, where instances are
# the swapped cells that can have caused it (among those in scope)
proc guard_breaks {scope} {
  global guard check_corners memory_inputs mode
  set breaks {}
  set in_scope [dict create]
  foreach inst $scope {
    if {[dict exists $::swaps $inst]} {
      dict set in_scope $inst 1
    }
  }
  set suspects_of {{end} {
    upvar in_scope in_scope
    lmap inst [path_instances $end] { if {![dict exists $in_scope $inst]} continue; set inst }
  }}
  foreach item [ends_below $guard(setup) -path_delay max -corner SS] {
    lassign $item end slack
    lappend breaks [list "setup [format %.1f $slack] at SS" [get_full_name [get_property $end endpoint]] \
                      [apply $suspects_of $end]]
  }
  foreach item [ends_below $guard(memory) -to $memory_inputs -path_delay max -corner SS] {
    lassign $item end slack
    lappend breaks [list "memory input setup [format %.1f $slack] at SS" [get_full_name [get_property $end endpoint]] \
                      [apply $suspects_of $end]]
  }
  foreach corner $check_corners {
    foreach item [ends_below $guard(hold) -path_delay min -corner $corner] {
      lassign $item end slack
      lappend breaks [list "hold [format %.1f $slack] at $corner" [get_full_name [get_property $end endpoint]] \
                        [apply $suspects_of $end]]
    }
  }
  dict for {inst _} $in_scope {
    foreach pin [outputs $inst] {
      set slew [get_property $pin slew_max]
      if {$slew > $guard(slew)} {
        lappend breaks [list "output slew [format %.1f $slew]" [get_full_name $pin] [list $inst]]
      }
    }
  }
  foreach name [electrical_violators] {
    set pin [get_pins -quiet $name]
    set suspects {}
    if {$pin ne ""} {
      foreach other [get_pins -quiet -of_objects [get_property $pin net]] {
        set inst [get_full_name [get_property $other instance]]
        if {[dict exists $in_scope $inst]} {
          lappend suspects $inst
        }
      }
    }
    lappend breaks [list "electrical limit" $name $suspects]
  }
  return $breaks
}

# Takes back swaps in scope until the guard holds: those that each break
# names, or the whole scope where a break names none
proc settle {scope label} {
  for {set round 1} {1} {incr round} {
    set breaks [guard_breaks $scope]
    if {![llength $breaks]} {
      return
    }
    set back [dict create]
    set unlocated {}
    foreach item $breaks {
      lassign $item reason where suspects
      if {![llength $suspects]} {
        lappend unlocated "$reason at $where"
      }
      foreach inst $suspects {
        if {![dict exists $back $inst]} {
          dict set back $inst "$reason at $where"
        }
      }
    }
    if {[llength $unlocated] || $round > 20} {
      set reason [expr {[llength $unlocated] ? "[lindex $unlocated 0], with no swapped cell on it" : "no settling in 20 rounds"}]
      foreach inst $scope {
        if {[dict exists $::swaps $inst]} {
          take_back $inst "$label: $reason"
        }
      }
      if {[llength [guard_breaks {}]]} {
        error "$label: the guard is broken with no swap of this scope left: [lindex [guard_breaks {}] 0]"
      }
      return
    }
    dict for {inst reason} $back {
      take_back $inst "$label: $reason"
    }
  }
}

proc worst_figures {} {
  global check_corners memory_inputs
  set figures {}
  foreach corner $check_corners {
    lappend figures "setup $corner [format %.1f [worst_slack -max -corner $corner]]"
  }
  foreach corner $check_corners {
    lappend figures "hold $corner [format %.1f [worst_slack -min -corner $corner]]"
  }
  set end [lindex [find_timing_paths -to $memory_inputs -path_delay max -corner SS -group_path_count 1 -sort_by_slack] 0]
  lappend figures "memory_input_setup SS [format %.1f [get_property $end slack]] [get_full_name [get_property $end endpoint]]"
  set worst 0.0
  set worst_pin -
  dict for {inst _} $::swaps {
    foreach pin [outputs $inst] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  lappend figures "swapped_output_slew_max [format %.1f $worst] $worst_pin"
  lappend figures "electrical_violators [llength [electrical_violators]]"
  return $figures
}

# The clock network: every cell on a path from a clock's source port to a
# clock pin. Forward from the sources through combinational cells and
# through clock gates entered at their clock pin, stopping at registers and
# memories; then kept are the cells whose outputs reach a clock pin.
proc clock_network {} {
  set feeds [dict create]
  set reached [dict create]
  set waiting {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend waiting {*}[get_nets -quiet -of_objects $source]
    }
  }
  set seen_nets [dict create]
  set sink_nets [dict create]
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    if {[dict exists $seen_nets [get_full_name $net]]} {
      continue
    }
    dict set seen_nets [get_full_name $net] 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set inst [get_property $load instance]
      set name [get_full_name $inst]
      if {[get_property $inst is_clock_gate]} {
        if {![get_property $load is_clock]} {
          continue
        }
      } elseif {[get_property $inst is_sequential] || [get_property $inst liberty_cell] eq "NULL"
                || [get_property $inst is_macro] || [get_property $inst is_memory]} {
        if {[get_property $load is_register_clock] || [get_property $load is_clock]} {
          dict set sink_nets [get_full_name $net] 1
        }
        continue
      }
      foreach pin [outputs $inst] {
        set out [get_property $pin net]
        if {$out ni {"" NULL}} {
          dict lappend feeds [get_full_name $net] [list $name [get_full_name $out]]
          lappend waiting $out
        }
      }
    }
  }
  # A net reaches a clock pin if it holds one or feeds a cell whose output does
  set reaches $sink_nets
  set changed 1
  while {$changed} {
    set changed 0
    dict for {net fed} $feeds {
      foreach item $fed {
        lassign $item name out
        if {[dict exists $reaches $out]} {
          dict set reached $name 1
          if {![dict exists $reaches $net]} {
            dict set reaches $net 1
            set changed 1
          }
        }
      }
    }
  }
  return $reached
}

# Candidates and the clock network
set clock_cells [clock_network]
puts "clock network: [dict size $clock_cells] cells"
set held [dict create]
foreach name [read_names [setting_from_env EVD_HELD ""]] {
  dict set held $name 1
}
set counts [dict create slvt 0 physical 0 clock 0 held 0 no_twin 0 candidate 0]
set candidates {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![string match *$slvt_suffix $master]} {
    continue
  }
  set name [get_full_name $inst]
  dict incr counts slvt
  if {[get_property $inst liberty_cell] eq "NULL"} {
    dict incr counts physical
    continue
  }
  if {[dict exists $clock_cells $name] || [get_property $inst is_clock_gate]} {
    dict incr counts clock
    continue
  }
  if {[dict exists $held $name]} {
    dict incr counts held
    continue
  }
  set twin [string range $master 0 end-[string length $slvt_suffix]]$lvt_suffix
  if {![llength [get_lib_cells -quiet */$twin]]} {
    dict incr counts no_twin
    continue
  }
  dict incr counts candidate
  lappend candidates [list $name $master $twin]
}
puts "LEAKAGE RECOVERY $mode: [dict get $counts slvt] SLVT cells: [dict get $counts physical] without timing view,\
  [dict get $counts clock] in the clock network, [dict get $counts held] held, [dict get $counts no_twin] without an LVT twin,\
  [dict get $counts candidate] candidates"
puts "start: [join [worst_figures] {; }]"
set start_breaks [guard_breaks {}]
if {[llength $start_breaks]} {
  error "the start breaks the guard: [lindex $start_breaks 0]"
}

# The list that this session is given, judged as one scope
set given [read_names [setting_from_env EVD_SWAPS_IN ""]]
set by_name [dict create]
foreach candidate $candidates {
  dict set by_name [lindex $candidate 0] $candidate
}
foreach name $given {
  if {![dict exists $by_name $name]} {
    error "$name in the given swap list is no candidate"
  }
  dict set swaps $name [lrange [dict get $by_name $name] 1 2]
  swap $name
}
if {[llength $given]} {
  settle $given "given list"
  puts "given list: [llength $given] swaps, [dict size $swaps] stand"
}

# The others, most slack first, in batches; then those taken back, again
# in their order, in the smaller batches of each later pass, since a swap
# is taken back with every swap of its batch on a path that breaks
set slack_at_start [dict create]
if {[setting_from_env EVD_RECOVER 0]} {
  set order {}
  foreach candidate $candidates {
    set name [lindex $candidate 0]
    if {[dict exists $swaps $name]} {
      continue
    }
    set slack [setup_slack_through [get_cells $name]]
    dict set slack_at_start $name $slack
    lappend order [list $name $slack]
  }
  set order [lsort -real -decreasing -index 1 [lsort -index 0 $order]]
  set pass 0
  foreach batch_size [setting_from_env EVD_BATCHES {500 25 1}] {
    incr pass
    set tries [lmap item $order {
      set name [lindex $item 0]
      if {$pass > 1 && ![dict exists $taken_back $name]} continue
      set name
    }]
    set batches 0
    for {set at 0} {$at < [llength $tries]} {incr at $batch_size} {
      set batch [lrange $tries $at [expr {$at + $batch_size - 1}]]
      incr batches
      foreach name $batch {
        dict unset taken_back $name
        dict set swaps $name [lrange [dict get $by_name $name] 1 2]
        swap $name
      }
      settle $batch "pass $pass batch $batches"
      if {$batch_size > 1} {
        puts [format "pass %d batch %d: slack from %.1f ps, %d tried, %d swaps stand in all, %d taken back in all" \
                $pass $batches [dict get $slack_at_start [lindex $batch 0]] [llength $batch] [dict size $swaps] \
                [dict size $taken_back]]
      }
    }
    puts "pass $pass: [llength $tries] tried in batches of $batch_size, [dict size $swaps] swaps stand,\
      [dict size $taken_back] taken back"
  }
}

# All swaps together
settle [dict keys $swaps] "all swaps"
set remaining [guard_breaks [dict keys $swaps]]
if {[llength $remaining]} {
  error "the guard is broken: [lindex $remaining 0]"
}
set figures [worst_figures]
puts "end: [join $figures {; }]"

set stream [open $::env(EVD_SWAPS_OUT) w]
puts $stream "# instance SLVT-master LVT-master start-slack: swaps that keep the guard in $mode, with the worst setup\
  slack at SS through the cell at the start where this session ordered it (ps), written by flow/leakage_recovery.tcl"
foreach name [lsort [dict keys $swaps]] {
  set slack [expr {[dict exists $slack_at_start $name] ? [format %.1f [dict get $slack_at_start $name]] : "-"}]
  puts $stream "$name [join [dict get $swaps $name]] $slack"
}
close $stream

set stream [open $::env(EVD_TAKEN_BACK) w]
puts $stream "# instance SLVT-master LVT-master start-slack: reason, the guard that its swap broke in $mode"
foreach name [lsort [dict keys $taken_back]] {
  lassign [dict get $taken_back $name] slvt lvt reason
  set slack [expr {[dict exists $slack_at_start $name] ? [format %.1f [dict get $slack_at_start $name]] : "-"}]
  puts $stream "$name $slvt $lvt $slack: $reason"
}
close $stream

set stream [open $::env(EVD_REPORT) w]
puts $stream "mode $mode"
dict for {key value} $counts {
  puts $stream "count $key $value"
}
puts $stream "count swapped [dict size $swaps]"
puts $stream "count taken_back [dict size $taken_back]"
foreach figure $figures {
  puts $stream $figure
}
close $stream
# Setup slack at SS of every end under 200 ps, for the record's comparison
# with sign-off's
set endpoints_file [setting_from_env EVD_ENDPOINTS ""]
if {$endpoints_file ne ""} {
  set stream [open $endpoints_file w]
  foreach end [find_timing_paths -path_delay max -corner SS -group_path_count 10000000 -endpoint_path_count 1 -slack_max 200] {
    puts $stream "[get_full_name [get_property $end endpoint]]\t[format %.3f [get_property $end slack]]"
  }
  close $stream
}
puts "LEAKAGE RECOVERY $mode PASS: [dict size $swaps] swaps stand, [dict size $taken_back] taken back"
