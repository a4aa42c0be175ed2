include = ["signoff/evd.limits.toml", "signoff/evd_common.toml", "signoff/evd_grade_1000.toml",
           "signoff/evd_clock_gate_eco.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/evd.v"
def = "build/eco/layout/evd_final.def"
gds = "build/eco/layout/evd_final.gds"

# Release 1.2's final database is the start; what may change is in
# signoff/evd_clock_gate_eco.toml
[frozen]
start = "build/layout/evd_final.def"

# Hand-off views of release 1.3
[[rebuilt]]
committed = "views/release-1.3/evd.lef"
built = "build/eco/views/work/evd.lef"

[[rebuilt]]
committed = "views/release-1.3/evd_SS.lib"
built = "build/eco/views/work/evd_SS.lib"

[[rebuilt]]
committed = "views/release-1.3/evd_TT.lib"
built = "build/eco/views/work/evd_TT.lib"

[[rebuilt]]
committed = "views/release-1.3/evd_FF.lib"
built = "build/eco/views/work/evd_FF.lib"

[[rebuilt]]
committed = "views/release-1.3/evd.pins"
built = "build/eco/views/work/evd.pins"

[[rebuilt]]
committed = "views/release-1.3/evd_func.sdc"
built = "build/eco/views/work/evd_func.sdc"

[[rebuilt]]
committed = "views/release-1.3/evd_shift.sdc"
built = "build/eco/views/work/evd_shift.sdc"

# Own check of the gates, seen to fail on a planted fault at a release
[[fault]]
name = "gated_clock_enable_high"
build = "python3 tests/faults/gate_enable_high.py"
command = "make check-gated-clocks LAYOUT_DIR=build/eco/layout CHECKS_DIR=build/eco/checks"
says = "GATED CLOCKS FAIL: u_eigbank1.u_macro/clk toggles with ce_in low"
needs = ["build/eco/layout/evd_final.v"]
release = true
