# The 1.1 GHz speed grade of release 1.3: release 1.2's RTL synthesized and laid
# out at 909 ps, then the memory clock gate ECO on its final database
include = ["signoff/evd_1100.limits.toml", "signoff/evd_common.toml", "signoff/evd_grade_1100.toml",
           "signoff/evd_clock_gate_eco.toml"]
design = "build/evd_1100/eco/design.json"

[files]
synth = "build/evd_1100/eco/synth/evd.v"
def = "build/evd_1100/eco/layout/evd_final.def"
gds = "build/evd_1100/eco/layout/evd_final.gds"

# The grade's final database before the ECO is the start; what may change
# is in signoff/evd_clock_gate_eco.toml
[frozen]
start = "build/evd_1100/layout/evd_final.def"

# Release 1.4's views of the grade; release 1.5's are in views/release-1.5
# and release 1.7's in views/evd_1100
[[rebuilt]]
committed = "views/release-1.4/evd.lef"
built = "build/evd_1100/eco/views/work/evd.lef"

[[rebuilt]]
committed = "views/release-1.4/evd_SS.lib"
built = "build/evd_1100/eco/views/work/evd_SS.lib"

[[rebuilt]]
committed = "views/release-1.4/evd_TT.lib"
built = "build/evd_1100/eco/views/work/evd_TT.lib"

[[rebuilt]]
committed = "views/release-1.4/evd_FF.lib"
built = "build/evd_1100/eco/views/work/evd_FF.lib"

[[rebuilt]]
committed = "views/release-1.4/evd.pins"
built = "build/evd_1100/eco/views/work/evd.pins"

[[rebuilt]]
committed = "views/release-1.4/evd_func.sdc"
built = "build/evd_1100/eco/views/work/evd_func.sdc"

[[rebuilt]]
committed = "views/release-1.4/evd_shift.sdc"
built = "build/evd_1100/eco/views/work/evd_shift.sdc"

# Own check of the gates, seen to fail on a planted fault at a release
[[fault]]
name = "gated_clock_enable_high"
build = "python3 tests/faults/gate_enable_high.py build/evd_1100/eco/layout/evd_final.v"
command = "make grade-check-gated-clocks LAYOUT_DIR=build/evd_1100/eco/layout CHECKS_DIR=build/evd_1100/eco/checks"
says = "GATED CLOCKS FAIL: u_eigbank1.u_macro/clk toggles with ce_in low"
needs = ["build/evd_1100/eco/layout/evd_final.v"]
release = true

# The grade's own checks judge the grade's inputs: each fails on the 1.0 GHz
# grade's views or memory windows
[[fault]]
name = "array_other_grade_views"
build = "python3 tests/faults/other_grade_inputs.py views views views/release-1.4"
command = "make grade-check-array"
says = "the views are of the 1000 ps grade"
release = true

[[fault]]
name = "clocks_other_grade_windows"
build = "python3 tests/faults/other_grade_inputs.py windows scripts/memory_windows_1000.tcl scripts/memory_windows_1100.tcl"
command = "make grade-check-clocks LAYOUT_DIR=build/evd_1100/eco/layout CHECKS_DIR=build/evd_1100/eco/checks"
says = "the memory windows are of the 1000 ps grade"
needs = ["build/evd_1100/eco/layout/evd_final.odb", "build/evd_1100/eco/layout/evd_final.spef"]
release = true
