# Route a few nets around held wiring. Every other net comes in as special
# wiring, which the router leaves in place; the new routes are spliced
# back into the original DEF afterwards.

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_def $::env(EVD_HELD_DEF)

# Nets to route
set block [ord::get_db_block]
set route_nets {}
set stream [open $::env(EVD_ROUTE_NETS)]
foreach line [split [read $stream] \n] {
  set name [string trim [lindex [split $line #] 0]]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "Net $name is not a regular net of $::env(EVD_HELD_DEF)"
  }
  lappend route_nets $net
}
close $stream

lassign [regexp -all -inline {\S+} $::env(EVD_ROUTE_LAYERS)] bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
global_route
detailed_route -output_drc $::env(EVD_ROUTE_REPORT) \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Every listed net routed, no violation left
set unrouted {}
foreach net $route_nets {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] nets left unrouted: $unrouted"
}
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "$violations routing violations left, see $::env(EVD_ROUTE_REPORT)"
}

write_def $::env(EVD_ROUTED_DEF)
puts "Routed [llength $route_nets] nets on $bottom_layer to $top_layer"
