include = "signoff/evd.limits.toml"
design = "design.json"

# -D stage=placed judges an earlier layout with --only
[vars]
stage = "final"

[files]
synth = "build/synth/evd.v"
def = "build/layout/evd_$stage.def"
gds = "build/layout/evd_final.gds"

# SRAM macros, with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/evd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evd_shift.sdc"]

# Register port
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_hold"]
reason = "four-phase request, held until the acknowledge returns, into the core side's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_core"]
reason = "four-phase acknowledge, held until the request falls, into the cfg_clk side's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.write_hold", "u_cfg_port.addr_hold", "u_cfg_port.wdata_hold"]
reason = "direction, address and write data are held from before the request rises until the acknowledge returns, and the core side reads them only behind its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_core"]
reason = "read data is held with the acknowledge until the request falls, and the cfg_clk side loads it only behind its synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously into its own two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in shift, and the tester drives the resets as inputs timed to their clocks"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout after the floorplan, and the RTL ties the scan outputs low"

[[extra_bench]]
top = "evd_chain4_tb"
files = ["tb/evd_chain4_tb.sv"]
plusargs = ["+seed=1"]

# Hand-off views
[[rebuilt]]
committed = "views/evd.lef"
built = "build/views/work/evd.lef"

[[rebuilt]]
committed = "views/evd_SS.lib"
built = "build/views/work/evd_SS.lib"

[[rebuilt]]
committed = "views/evd_TT.lib"
built = "build/views/work/evd_TT.lib"

[[rebuilt]]
committed = "views/evd_FF.lib"
built = "build/views/work/evd_FF.lib"

[[rebuilt]]
committed = "views/evd.pins"
built = "build/views/work/evd.pins"

# Own checks, each seen to fail on a planted fault at a release
[[fault]]
name = "reset_x_abort_pending"
patch = "tests/faults/chain_abort_no_reset.patch"
command = "make check-reset-x"
says = "north_ready is unknown"
release = true

[[fault]]
name = "reset_x_open_out"
patch = "tests/faults/chain_open_no_reset.patch"
command = "make check-reset-x"
says = "south_valid is unknown"
release = true

[[fault]]
name = "scan_swapped_inputs"
build = "python3 tests/faults/swap_scan_inputs.py"
command = "make check-scan"
says = "shifts, expected"
needs = ["build/layout/evd_final.v", "build/layout/reports/scan_chains.txt"]
release = true

[[fault]]
name = "clocks_port_register_delayed"
build = "make fault-port-clock"
command = "make check-clocks"
says = "(south_valid) is +"
needs = ["build/layout/evd_final.odb", "build/layout/evd_final.spef"]
release = true

[[fault]]
name = "clocks_memory_on_tree"
build = "make fault-memory-clock"
command = "make check-clocks"
says = "memory clock pin u_eigbank1.u_macro/clk is"
needs = ["build/layout/evd_final.odb", "build/layout/evd_final.spef"]
release = true

[[fault]]
name = "layout_south_pin_moved"
build = "python3 tests/faults/shift_south_pin.py"
command = "make check-layout"
says = "FAIL: south_valid on"
needs = ["build/layout/evd_final.def"]
release = true

[[fault]]
name = "models_hold_arc_moved"
build = "python3 tests/faults/shift_model_arc.py"
command = "make check-models"
says = "off by +20.0 ps: core_clk -> ce_valid hold_rising"
needs = ["build/layout/evd_final.odb", "build/layout/evd_final.spef", "build/views/work/evd.sdc",
         "build/views/work/evd_SS.lib", "build/views/work/evd_TT.lib", "build/views/work/evd_FF.lib"]
release = true

[[fault]]
name = "throughput_three_lanes"
patch = "tests/faults/throughput_three_lanes.patch"
command = "make check-throughput"
says = "FAIL lone_iteration_cycles"
release = true

[[fault]]
name = "array_pin_moved"
build = "python3 tests/faults/array_pin_moved.py"
command = "make check-array"
says = "misses its twin"
release = true

[[fault]]
name = "interface_pin_moved"
build = "python3 tests/faults/array_pin_moved.py"
command = "make check-interface"
says = "pin south_data[0] moved"
release = true

[[fault]]
name = "pin_access_blocked"
build = "python3 tests/faults/pin_access_blocked.py"
command = "make check-pin-access"
says = "routing violations on ce_data[0]"
release = true

[[fault]]
name = "hold_output_cut"
build = "python3 tests/faults/hold_output_cut.py"
command = "make count-hold"
says = "HOLD COUNT FAIL"
needs = ["build/layout/evd_final.def"]
release = true

[[fault]]
name = "range_relative_floor"
patch = "tests/faults/range_relative_floor.patch"
command = "make check-range"
says = "RANGE FAIL"
release = true
