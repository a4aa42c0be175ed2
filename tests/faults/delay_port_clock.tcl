# Deliberate test fault for the clock check (make check-clocks): three
# buffers between the south_valid port register and its clock leaf, as an
# ECO that buffered the wrong net would leave. EVD_DB is edited in place and
# EVD_ECO lists the new connections for tests/faults/spef_eco.py.

set register {u_chain.south_valid$_DFFE_PP_}
set buffer_master BUFx2_ASAP7_75t_L
set buffer_count 3

read_db $::env(EVD_DB)
set block [ord::get_db_block]

set inst [$block findInst $register]
if {$inst eq "NULL"} {
  error "no instance $register"
}
set clock_pin [$inst findITerm CLK]
set leaf [$clock_pin getNet]
set master [[ord::get_db] findMaster $buffer_master]
if {$leaf eq "NULL" || $master eq "NULL"} {
  error "no clock net on $register or no master $buffer_master"
}
lassign [$inst getLocation] x y

# Buffer chain from the leaf net to the register
set eco [open $::env(EVD_ECO) w]
$clock_pin disconnect
set net $leaf
for {set index 1} {$index <= $buffer_count} {incr index} {
  set buffer [odb::dbInst_create $block $master fault_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  if {$index == 1} {
    puts $eco "load [$leaf getName] $register CLK [$buffer getName] A $buffer_master"
  }
  set net [odb::dbNet_create $block fault_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  if {$index < $buffer_count} {
    puts $eco "net [$net getName] [$buffer getName] Y $buffer_master fault_clock_buffer_[expr {$index + 1}] A $buffer_master"
  } else {
    puts $eco "net [$net getName] [$buffer getName] Y $buffer_master $register CLK [[$inst getMaster] getName]"
  }
}
$clock_pin connect $net
close $eco

write_db $::env(EVD_DB).new
file rename -force $::env(EVD_DB).new $::env(EVD_DB)
puts "$register: clock through $buffer_count $buffer_master from [$leaf getName]"
