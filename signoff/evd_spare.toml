# Release 1.6 (evd_spare): spare cell groups placed in place on release
# 1.3's final database (eco/spare.mk)
include = ["signoff/evd.limits.toml", "signoff/evd_common.toml", "signoff/evd_grade_1000.toml",
           "signoff/evd_spare_frozen.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/evd.v"
def = "build/evd_spare/layout/evd_final.def"
gds = "build/evd_spare/layout/evd_final.gds"

# Release 1.3's final DEF is the start. Spares and the fill that fills the
# gaps beside them are added, only fill and decap are removed, and only the
# tie nets are new wires; the exceptions are in evd_spare_frozen.toml.
[frozen]
start = "build/eco/layout/evd_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
          "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]

# Release 1.6's views and spare list
[[rebuilt]]
committed = "views/release-1.6/evd.lef"
built = "build/evd_spare/views/work/evd.lef"

[[rebuilt]]
committed = "views/release-1.6/evd_SS.lib"
built = "build/evd_spare/views/work/evd_SS.lib"

[[rebuilt]]
committed = "views/release-1.6/evd_TT.lib"
built = "build/evd_spare/views/work/evd_TT.lib"

[[rebuilt]]
committed = "views/release-1.6/evd_FF.lib"
built = "build/evd_spare/views/work/evd_FF.lib"

[[rebuilt]]
committed = "views/release-1.6/evd.pins"
built = "build/evd_spare/views/work/evd.pins"

[[rebuilt]]
committed = "views/release-1.6/evd_func.sdc"
built = "build/evd_spare/views/work/evd_func.sdc"

[[rebuilt]]
committed = "views/release-1.6/evd_shift.sdc"
built = "build/evd_spare/views/work/evd_shift.sdc"

[[rebuilt]]
committed = "views/release-1.6/evd_spares.txt"
built = "build/evd_spare/views/work/evd_spares.txt"

# Own checks of release 1.6, each seen to fail on a planted fault at a release
[[fault]]
name = "spare_start_other_def"
build = "cp build/layout/evd_final.def build/eco/layout/evd_final.def"
command = "make spare-start-check"
says = "SPARE START FAIL"
needs = ["build/layout/evd_final.def", "build/eco/layout/evd_final.def"]
release = true

[[fault]]
name = "spare_distance_groups_removed"
build = "python3 tests/faults/spare_groups_removed.py views/release-1.6/evd_spares.txt"
command = "make spare-check-distance"
says = "cell distances over 25 um"
needs = ["build/evd_spare/layout/evd_final.def", "build/evd_spare/layout/reports/scan_chains.txt"]
release = true

[[fault]]
name = "spare_list_groups_removed"
build = "python3 tests/faults/spare_groups_removed.py views/release-1.6/evd_spares.txt"
command = "make spare-check-list"
says = "VIEWS FAIL: views/release-1.6/evd_spares.txt is not"
needs = ["build/evd_spare/layout/evd_final.def", "build/evd_spare/views/work/evd_spares.txt"]
release = true

[[fault]]
name = "views_other_release"
build = "python3 tests/faults/other_grade_inputs.py views views/release-1.3 views/release-1.6"
command = "make spare-do-check-views"
says = "VIEWS FAIL: views/release-1.6/evd_SS.lib is not"
needs = ["build/evd_spare/views/work/evd.lef", "build/evd_spare/views/work/evd_SS.lib",
         "build/evd_spare/views/work/evd_TT.lib", "build/evd_spare/views/work/evd_FF.lib",
         "build/evd_spare/views/work/evd.pins", "build/evd_spare/views/work/evd_func.sdc",
         "build/evd_spare/views/work/evd_shift.sdc"]
release = true

[[fault]]
name = "gated_clock_enable_high"
build = "python3 tests/faults/gate_enable_high.py build/evd_spare/layout/evd_final.v"
command = "make spare-do-check-gated-clocks"
says = "GATED CLOCKS FAIL: u_eigbank1.u_macro/clk toggles with ce_in low"
needs = ["build/evd_spare/layout/evd_final.v"]
release = true
