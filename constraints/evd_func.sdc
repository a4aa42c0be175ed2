# Oyapock-EVD functional mode (ps, fF)

# The core period is the speed grade's: its file, read first, sets
# core_period (constraints/evd_grade_*.sdc). The bounds of one core period
# below follow it.
if {![info exists core_period]} {
    error "evd_func.sdc: core_period is not set; read a grade's file before this one"
}

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# Test controls
# Tied low outside test, so the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports scan_mode]
# Tied low outside test, so clock gates follow their enables and every
# scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# Channel estimates
set ce_inputs [get_ports {ce_valid ce_data[*] ce_first ce_last}]
set_input_delay {*}$core -max 500 $ce_inputs
set_input_delay {*}$core -min 0 $ce_inputs
set_output_delay {*}$core -max 500 [get_ports ce_ready]
set_output_delay {*}$core -min 0 [get_ports ce_ready]

# Report chain, north side
set north_inputs [get_ports {north_data[*] north_tag[*] north_last north_valid}]
set_input_delay {*}$core -max 350 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 350 [get_ports north_ready]
set_output_delay {*}$core -min 0 [get_ports north_ready]

# Report chain, south side
set south_outputs [get_ports {south_data[*] south_tag[*] south_last south_valid}]
set_output_delay {*}$core -max 350 $south_outputs
set_output_delay {*}$core -min 0 $south_outputs
set_input_delay {*}$core -max 350 [get_ports south_ready]
set_input_delay {*}$core -min 0 [get_ports south_ready]

# Register port
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg -max 2500 $cfg_inputs
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_output_delay {*}$cfg -max 2500 $cfg_outputs
set_output_delay {*}$cfg -min 0 $cfg_outputs

# Scan ports, idle but timed at 30% of their chain's clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 300 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 300 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$cfg -max 1500 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg -max 1500 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[7]}]

# Resets
# Both resets are asserted asynchronously into their reset synchronizers,
# which release them on their own clock, so the raw inputs get a bound only.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# The raw resets reach only the synchronizers' clear pins, where removal has no relation to the port.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Register port crossing
# cfg_clk and core_clk are asynchronous. Request and acknowledge cross on
# two-flop synchronizers and the held address, data and read data are only
# sampled after them, so each direction is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The acknowledge and read data return on synchronizers in the cfg_clk domain.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# No hold relation between asynchronous clocks, the synchronizers take it.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# No hold relation between asynchronous clocks, the synchronizers take it.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
