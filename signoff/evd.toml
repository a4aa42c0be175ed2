include = ["signoff/evd.limits.toml", "signoff/evd_common.toml", "signoff/evd_grade_1000.toml"]
design = "design.json"

# -D stage=placed judges an earlier layout with --only
[vars]
stage = "final"

[files]
synth = "build/synth/evd.v"
def = "build/layout/evd_$stage.def"
gds = "build/layout/evd_final.gds"

# Release 1.2's hand-off views
[[rebuilt]]
committed = "views/release-1.2/evd.lef"
built = "build/views/work/evd.lef"

[[rebuilt]]
committed = "views/release-1.2/evd_SS.lib"
built = "build/views/work/evd_SS.lib"

[[rebuilt]]
committed = "views/release-1.2/evd_TT.lib"
built = "build/views/work/evd_TT.lib"

[[rebuilt]]
committed = "views/release-1.2/evd_FF.lib"
built = "build/views/work/evd_FF.lib"

[[rebuilt]]
committed = "views/release-1.2/evd.pins"
built = "build/views/work/evd.pins"

[[rebuilt]]
committed = "views/release-1.2/evd_func.sdc"
built = "build/views/work/evd_func.sdc"

[[rebuilt]]
committed = "views/release-1.2/evd_shift.sdc"
built = "build/views/work/evd_shift.sdc"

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
