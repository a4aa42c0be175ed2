include = ["signoff/evd.limits.toml", "signoff/evd_common.toml", "signoff/evd_grade_1000.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/evd.v"
def = "build/eco/layout/evd_final.def"
gds = "build/eco/layout/evd_final.gds"

# Release 1.2's final database is the start
[frozen]
start = "build/layout/evd_final.def"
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

# Hand-off views of release 1.3
[[rebuilt]]
committed = "views/evd.lef"
built = "build/eco/views/work/evd.lef"

[[rebuilt]]
committed = "views/evd_SS.lib"
built = "build/eco/views/work/evd_SS.lib"

[[rebuilt]]
committed = "views/evd_TT.lib"
built = "build/eco/views/work/evd_TT.lib"

[[rebuilt]]
committed = "views/evd_FF.lib"
built = "build/eco/views/work/evd_FF.lib"

[[rebuilt]]
committed = "views/evd.pins"
built = "build/eco/views/work/evd.pins"

[[rebuilt]]
committed = "views/evd_func.sdc"
built = "build/eco/views/work/evd_func.sdc"

[[rebuilt]]
committed = "views/evd_shift.sdc"
built = "build/eco/views/work/evd_shift.sdc"

# Own check of the gates, seen to fail on a planted fault at a release
[[fault]]
name = "gated_clock_enable_high"
build = "python3 tests/faults/gate_enable_high.py"
command = "make check-gated-clocks LAYOUT_DIR=build/eco/layout CHECKS_DIR=build/eco/checks"
says = "GATED CLOCKS FAIL: u_eigbank1.u_macro/clk toggles with ce_in low"
needs = ["build/eco/layout/evd_final.v"]
release = true
