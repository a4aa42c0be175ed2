# Four-copy column, functional mode (ps)

# Clocks
# Propagated from the top ports with no wire, so all four copies see the
# clock at the same time and each model's arcs count from its own clock pin.
# Ideal clocks would take the block's insertion delay out of the arcs.
# The core period is the speed grade's, from its file read first.
if {![info exists core_period]} {
    error "column.sdc: core_period is not set; read a grade's file before this one"
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group core_clk -group cfg_clk

# Test controls, tied low in every copy
set_case_analysis 0 [get_ports {copy*_scan_mode copy*_scan_en}]
