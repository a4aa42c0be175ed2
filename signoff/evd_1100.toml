# The 1.1 GHz speed grade of release 1.3: release 1.2's RTL synthesized and laid
# out at 909 ps, then the memory clock gate ECO on its final database
include = ["signoff/evd_1100.limits.toml", "signoff/evd_common.toml", "signoff/evd_grade_1100.toml"]
design = "build/evd_1100/eco/design.json"

[files]
synth = "build/evd_1100/eco/synth/evd.v"
def = "build/evd_1100/eco/layout/evd_final.def"
gds = "build/evd_1100/eco/layout/evd_final.gds"

# The grade's final database before the ECO is the start
[frozen]
start = "build/evd_1100/layout/evd_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # nine tap buffers and the scratch's foot buffer, replaced by the gates
  "clkbuf_memory_0_tap", "clkbuf_memory_1_tap", "clkbuf_memory_2_tap",
  "clkbuf_memory_3_tap", "clkbuf_memory_4_tap", "clkbuf_memory_5_tap",
  "clkbuf_memory_6_tap", "clkbuf_memory_7_tap", "clkbuf_memory_8_tap",
  "clkbuf_memory_9_foot",
  # the eleven gates, added
  "u_covbank0.u_clock_gate.u_icg", "u_covbank1.u_clock_gate.u_icg",
  "u_covbank2.u_clock_gate.u_icg", "u_covbank3.u_clock_gate.u_icg",
  "u_covbank4.u_clock_gate.u_icg", "u_eigbank0.u_clock_gate.u_icg",
  "u_eigbank1.u_clock_gate.u_icg", "u_inbuf0.u_clock_gate.u_icg",
  "u_inbuf1.u_clock_gate.u_icg", "u_scratch.u_read_gate.u_icg",
  "u_scratch.u_write_gate.u_icg",
  # first cells below a gate, whose clock driver is now that gate
  "clkbuf_memory_0_foot", "clkbuf_memory_1_foot", "clkbuf_memory_2_foot",
  "clkbuf_memory_3_foot", "clkbuf_memory_4_foot", "clkbuf_memory_5_foot",
  "clkbuf_memory_6_foot", "clkbuf_memory_7_foot", "clkbuf_memory_8_foot",
  "u_scratch.u_macro",
  # the memory root, swapped in place to its SLVT twin for the gates' clock pin load
  "clkbuf_memory_root",
]
reason = "the ECO's netlist difference: gates added, the buffers that they replace removed, the cells whose clock driver is now a gate, and the memory root's threshold swap"

# Hand-off views of the grade
[[rebuilt]]
committed = "views/evd_1100/evd.lef"
built = "build/evd_1100/eco/views/work/evd.lef"

[[rebuilt]]
committed = "views/evd_1100/evd_SS.lib"
built = "build/evd_1100/eco/views/work/evd_SS.lib"

[[rebuilt]]
committed = "views/evd_1100/evd_TT.lib"
built = "build/evd_1100/eco/views/work/evd_TT.lib"

[[rebuilt]]
committed = "views/evd_1100/evd_FF.lib"
built = "build/evd_1100/eco/views/work/evd_FF.lib"

[[rebuilt]]
committed = "views/evd_1100/evd.pins"
built = "build/evd_1100/eco/views/work/evd.pins"

[[rebuilt]]
committed = "views/evd_1100/evd_func.sdc"
built = "build/evd_1100/eco/views/work/evd_func.sdc"

[[rebuilt]]
committed = "views/evd_1100/evd_shift.sdc"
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
build = "python3 tests/faults/other_grade_inputs.py views"
command = "make grade-check-array"
says = "the views are of the 1000 ps grade"
release = true

[[fault]]
name = "clocks_other_grade_windows"
build = "python3 tests/faults/other_grade_inputs.py windows"
command = "make grade-check-clocks LAYOUT_DIR=build/evd_1100/eco/layout CHECKS_DIR=build/evd_1100/eco/checks"
says = "the memory windows are of the 1000 ps grade"
needs = ["build/evd_1100/eco/layout/evd_final.odb", "build/evd_1100/eco/layout/evd_final.spef"]
release = true
