# Go or no go at placement: the placed database timed as the placement
# stage times it (its libraries, the layout's bound SDC with uncertainty
# and derates, placement parasitics, ideal clocks), at the slow corner.
# Writes the worst core_clk paths in full, with each cell's master, to
# EVD_GATE_PATHS, and the slack, cell counts and design area to stdout.

source [file join [file dirname [info script]] .. flow common.tcl]

load_stage placed
estimate_parasitics -placement

set paths $::env(EVD_GATE_PATHS)
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -path_group core_clk -format full -fields {fanout cap slew} -digits 2 > $paths

report_worst_slack -max -digits 2
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts "GATE cells $cells"
puts "GATE slvt_cells $slvt"
report_design_area
