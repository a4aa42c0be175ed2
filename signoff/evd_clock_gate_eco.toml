# The memory clock gate ECO's netlist difference, the same in each grade
# that takes the ECO (evd_eco, evd_1100); each configuration names its start
[frozen]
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

