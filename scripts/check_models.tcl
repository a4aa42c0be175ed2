# Timing of the routed block at the points of its Liberty model's tables, for
# scripts/check_models.py. EVD_CHECK_PLAN names the points, EVD_CHECK_TIMES
# gets the block's figures in ps and fF, EVD_VIEW_CORNER and EVD_VIEW_SDC
# are those the model was written with.

source [file join [file dirname [info script]] .. flow common.tcl]

# Routed block at one corner, loaded as flow/views.tcl loads it
set corner $::env(EVD_VIEW_CORNER)
define_corners $corner
foreach file [library_files $corner] {
  read_liberty -corner $corner $file
}
read_lef $tech_lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_db $results_dir/${design}_final.odb
set ::clock_tree_built 1
read_timing_setup $::env(EVD_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(EVD_VIEW_SPEF)

set ps [expr {1e-12 / [sta::unit_scale time]}]
set ff [expr {1e-15 / [sta::unit_scale capacitance]}]
set out [open $::env(EVD_CHECK_TIMES) w]
proc emit {args} {
  puts $::out [join $args " "]
}
proc in_ps {value} {
  if {[string is double -strict $value]} {
    return [format %.4f [expr {$value / $::ps}]]
  }
  return $value
}

# Clocks and ports; the plan names clocks by their ports
set port_clock {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [$clock waveform] rise fall
  set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
  foreach source $sources {
    dict set port_clock $source $name
  }
  emit clock $name period [in_ps [get_property $clock period]] \
    rise [format %.4f [expr {$rise * 1e12}]] fall [format %.4f [expr {$fall * 1e12}]] sources $sources
}
set data_inputs [lmap port [all_inputs] {
  if {[dict exists $port_clock [get_full_name $port]]} continue
  set port
}]

# Points to time
set stream [open $::env(EVD_CHECK_PLAN)]
set plan [split [read $stream] \n]
close $stream
set input_clock {}
set output_clock {}
set runs {}
foreach line $plan {
  switch -- [lindex $line 0] {
    input {dict set input_clock [lindex $line 1] [dict get $port_clock [lindex $line 2]]}
    output {dict set output_clock [lindex $line 1] [dict get $port_clock [lindex $line 2]]}
    run {lappend runs [lrange $line 1 end]}
  }
}
set outputs [all_outputs]

# Least period of each clock from its own paths, with the SDC's
# uncertainty, as the model counts it
foreach clock [all_clocks] {
  set name [get_name $clock]
  tee -variable text -quiet [list report_clock_min_period -clocks $name]
  if {![regexp "$name period_min = (\\S+)" $text -> period]} {
    error "no least period for $name"
  }
  emit baseline clock $name min_period [in_ps $period]
}

# Ports at the clock edge
# The model times each input from the edge of its clock and takes no
# exception that starts at a port (the raw resets' bounds), so the setup
# side of those is taken back here to time the same paths.
proc clear_port_delays {} {
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock $::data_inputs
    unset_output_delay -clock $clock $::outputs
  }
}
clear_port_delays
unset_path_exceptions -setup -from $data_inputs

# Arcs that the block has: each port against every clock
proc clock_name {clock} {
  expr {$clock in {"" NULL} ? "-" : [get_name $clock]}
}
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock -add_delay $data_inputs
  set_output_delay 0 -clock $clock -add_delay $outputs
}
foreach port $data_inputs {
  set name [get_full_name $port]
  set found {}
  foreach end [find_timing_paths -from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
    set kind [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
    dict set found "[clock_name [get_property $end endpoint_clock]] $kind" 1
  }
  foreach arc [dict keys $found] {
    emit arc $name {*}$arc
  }
}
foreach port $outputs {
  set name [get_full_name $port]
  set found {}
  foreach end [find_timing_paths -to $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    if {[get_property $start is_port]} {
      dict set found "[get_full_name $start] combinational" 1
    } else {
      dict set found "[clock_name [get_property $end startpoint_clock]] delay" 1
    }
  }
  foreach arc [dict keys $found] {
    emit arc $name {*}$arc
  }
}

# Each port against its own clock in the model, with no uncertainty,
# which the model leaves to the top
clear_port_delays
dict for {name clock} $input_clock {
  set_input_delay 0 -clock $clock [get_ports $name]
}
dict for {name clock} $output_clock {
  set_output_delay 0 -clock $clock [get_ports $name]
}
set_clock_uncertainty 0 [all_clocks]

# Clock pins with pulse-width checks, by clock
set pulse_clock {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict lappend pulse_clock [get_full_name $pin] [get_name $clock]
  }
}
proc pulse_widths {} {
  tee -variable text -quiet {report_check_types -min_pulse_width -max_count 1000000 -digits 4}
  set worst {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+) \((high|low)\)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> pin level required actual slack]} {
      continue
    }
    if {![dict exists $::pulse_clock $pin]} {
      dict set ::pulse_clock $pin [lmap clock [get_property [get_pins $pin] clocks] {get_name $clock}]
    }
    foreach clock [dict get $::pulse_clock $pin] {
      set key "$clock $level"
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
  }
  return $worst
}

proc latencies {clock} {
  tee -variable text -quiet [list report_clock_latency -clock $clock -digits 4]
  set found {}
  foreach edge {rise fall} {
    if {![regexp "$edge -> $edge\\s.*?-+\\s+(\\S+)\\s+(\\S+) latency" $text -> early late]} {
      error "no $edge latency for $clock"
    }
    dict set found $edge [list $early $late]
  }
  return $found
}

# One timing update a run: slews at the clock and data inputs, loads on
# the outputs, all in ps and fF
foreach run $runs {
  lassign $run id clock_slews input_slews loads clock_pins
  dict for {source name} $port_clock {
    set slew [expr {[dict exists $clock_slews $source] ? [dict get $clock_slews $source] : 0.0}]
    set_input_transition [expr {$slew * $ps}] [get_ports $source]
  }
  set_input_transition 0 $data_inputs
  set by_value {}
  dict for {name slew} $input_slews {
    dict lappend by_value $slew $name
  }
  dict for {slew names} $by_value {
    set_input_transition [expr {$slew * $ps}] [get_ports $names]
  }
  set_load 0 $outputs
  set by_value {}
  dict for {name load} $loads {
    dict lappend by_value $load $name
  }
  dict for {load names} $by_value {
    set_load [expr {$load * $ff}] [get_ports $names]
  }

  foreach name [dict keys $input_slews] {
    set port [get_ports $name]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      emit $id port $name $property [in_ps [get_property $port $property]]
    }
  }
  foreach name [dict keys $loads] {
    set port [get_ports $name]
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                      slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      emit $id port $name $property [in_ps [get_property $port $property]]
    }
  }
  if {[llength $clock_pins]} {
    set widths [pulse_widths]
    foreach name [lmap source $clock_pins {dict get $port_clock $source}] {
      dict for {edge times} [latencies $name] {
        lassign $times early late
        emit $id clock $name latency_min_$edge [in_ps $early]
        emit $id clock $name latency_max_$edge [in_ps $late]
      }
      foreach level {high low} {
        if {[dict exists $widths "$name $level"]} {
          emit $id clock $name pulse_slack_$level [in_ps [dict get $widths "$name $level"]]
        }
      }
    }
  }
  flush $out
}
close $out
puts "[llength $runs] runs timed"
