# Deliberate test fault for the clock check (make check-clocks): the clock
# pin of u_eigbank1 changes places with the nearest flip-flop's, so the
# memory hangs on a leaf of the register tree again and the flop on the
# memory's branch. EVD_DB is edited in place and EVD_ECO lists the swapped
# connections for tests/faults/spef_eco.py.

set memory u_eigbank1.u_macro
set memory_pin clk

read_db $::env(EVD_DB)
set block [ord::get_db_block]

set inst [$block findInst $memory]
if {$inst eq "NULL"} {
  error "no instance $memory"
}
set memory_iterm [$inst findITerm $memory_pin]
set branch [$memory_iterm getNet]
lassign [$memory_iterm getAvgXY] found x y

# Nearest flop on a leaf of the core_clk tree, with a name that the SPEF
# can carry unescaped
set nearest {}
set nearest_distance 1e18
foreach candidate [$block getInsts] {
  set clock [$candidate findITerm CLK]
  if {$clock eq "NULL" || [$candidate findITerm SI] eq "NULL" || [$clock getNet] eq "NULL"
      || ![string match clknet_leaf_*_core_clk [[$clock getNet] getName]]
      || [string first "\[" [$candidate getName]] >= 0} {
    continue
  }
  lassign [$clock getAvgXY] found flop_x flop_y
  set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
  if {$distance < $nearest_distance} {
    set nearest $candidate
    set nearest_distance $distance
  }
}
if {$nearest eq ""} {
  error "no flop on a core_clk leaf"
}
set flop_iterm [$nearest findITerm CLK]
set leaf [$flop_iterm getNet]
set flop_master [[$nearest getMaster] getName]
set memory_master [[$inst getMaster] getName]

# The branch is kept from repairs; the fault lifts that first
$branch setDoNotTouch 0
$memory_iterm disconnect
$flop_iterm disconnect
$memory_iterm connect $leaf
$flop_iterm connect $branch

set eco [open $::env(EVD_ECO) w]
puts $eco "load [$leaf getName] [$nearest getName] CLK $memory $memory_pin $memory_master"
puts $eco "load [$branch getName] $memory $memory_pin [$nearest getName] CLK $flop_master"
close $eco

write_db $::env(EVD_DB).new
file rename -force $::env(EVD_DB).new $::env(EVD_DB)
puts "$memory/$memory_pin on [$leaf getName], [$nearest getName] on [$branch getName]"
