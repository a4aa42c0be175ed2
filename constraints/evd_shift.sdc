# Oyapock-EVD scan shift mode (ps, fF)

# The functional core period is the speed grade's: its file, read first,
# sets core_period (constraints/evd_grade_*.sdc), and the crossing bounds
# below follow it.
if {![info exists core_period]} {
    error "evd_shift.sdc: core_period is not set; read a grade's file before this one"
}

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# Test controls
# Shift runs with scan_mode high, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Shift runs with scan_en high, which forces the clock gates open, so
# every scan flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]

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

# Every port at 30% of its clock, from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# Core clock ports
set core_inputs [get_ports {core_rst_n ce_valid ce_data[*] ce_first ce_last
    north_data[*] north_tag[*] north_last north_valid south_ready
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {ce_ready north_ready
    south_data[*] south_tag[*] south_last south_valid
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Register clock ports
set cfg_inputs [get_ports {cfg_rst_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[7]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[7]}]
set_input_delay {*}$cfg -max 3000 $cfg_inputs
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_output_delay {*}$cfg -max 3000 $cfg_outputs
set_output_delay {*}$cfg -min 0 $cfg_outputs

# Clock domain crossing
# The two clocks stay asynchronous in shift. The functional crossings still
# have timing arcs through the scan flops' data pins, so they keep the
# functional bound of one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Same bound for the acknowledge and read data towards cfg_clk.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# No hold relation between asynchronous clocks, the synchronizers take it.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# No hold relation between asynchronous clocks, the synchronizers take it.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
