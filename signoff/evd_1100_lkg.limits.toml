# Oyapock-EVD 1.1 GHz speed grade with its leakage recovered (evd_1100_lkg) sign-off limits,
# from the specification: those of evd_1100, with the core clock at 909 ps and the one-period bounds with it

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeregfile_64x64 = 0.6

[timing]
# The register port crossing and the raw resets are bounded to one core period
max_delay_ns = 0.909

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.150]

# Channel estimates
[[timing.port]]
name = "ce_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Report chain
[[timing.port]]
name = "north_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "south_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

# Register port
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan ports, and every port in shift
[[timing.port]]
name = "*"
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput
[[goal]]
figure = "bench_iteration_cycles"
max = 400

[[goal]]
figure = "bench_report_cycles"
max = 80000

# The requirement states the 400-cycle iteration for four lanes. The block
# has three, so its lone-subband figure is recorded here, and the four-lane
# figures are held to 400 by the project's own throughput check.
[[goal]]
figure = "bench_lone_iteration_cycles"

# Outline, fixed at RTL freeze: 278.64 x 185.76 um at 52% utilization
[[goal]]
figure = "die_area_um2"
min = 51750
max = 51770
