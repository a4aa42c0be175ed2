# Release 1.7 at 1.0 GHz (evd_stager): the stager's wait for ce_first
# mended as a metal-only ECO on release 1.6's spare cells (eco/stager.mk)
include = ["signoff/evd.limits.toml", "signoff/evd_common.toml", "signoff/evd_grade_1000.toml"]
design = "build/evd_stager/design.json"

[files]
synth = "build/evd_stager/synth/evd.v"
def = "build/evd_stager/layout/evd_final.def"
gds = "build/evd_stager/layout/evd_final.gds"

# Release 1.6's final DEF is the start: the same cells and fill in the same
# places, and only the wires of the nets that the edit changes are new
[frozen]
start = "build/evd_spare/layout/evd_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
          "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
except = ["_013471_", "_035239_", "_060318_", "spare_058_lo", "stager_wait_set", "stager_wait_set_n"]
reason = "the nets whose pins the edit (eco/stager_wait_edit.txt) changes, routed again on M1 to M5: the two spares' inputs and outputs, the flop's new next state and the tie net of group 058, which lost the two spares"

# Release 1.7's hand-off views and the spares left
[[rebuilt]]
committed = "views/evd.lef"
built = "build/evd_stager/views/work/evd.lef"

[[rebuilt]]
committed = "views/evd_SS.lib"
built = "build/evd_stager/views/work/evd_SS.lib"

[[rebuilt]]
committed = "views/evd_TT.lib"
built = "build/evd_stager/views/work/evd_TT.lib"

[[rebuilt]]
committed = "views/evd_FF.lib"
built = "build/evd_stager/views/work/evd_FF.lib"

[[rebuilt]]
committed = "views/evd.pins"
built = "build/evd_stager/views/work/evd.pins"

[[rebuilt]]
committed = "views/evd_func.sdc"
built = "build/evd_stager/views/work/evd_func.sdc"

[[rebuilt]]
committed = "views/evd_shift.sdc"
built = "build/evd_stager/views/work/evd_shift.sdc"

[[rebuilt]]
committed = "views/evd_spares.txt"
built = "build/evd_stager/views/work/evd_spares.txt"

# The bench's test of the mend, on the RTL without it
[[fault]]
name = "stager_wait_unmended"
build = "patch -R -d build/evd_stager -p1 --no-backup-if-mismatch < eco/stager_wait.patch"
fails = "bench"

# Own checks of release 1.7, each seen to fail on a planted fault at a release
[[fault]]
name = "spare_list_groups_removed"
build = "python3 tests/faults/spare_groups_removed.py views/evd_spares.txt"
command = "make stager-check-list"
says = "VIEWS FAIL: views/evd_spares.txt is not"
needs = ["build/evd_stager/views/work/evd_spares.txt"]
release = true

[[fault]]
name = "spare_groups_unlisted"
build = "python3 tests/faults/spare_groups_removed.py views/evd_spares.txt"
command = "make stager-check-distance"
says = "spare cells of the block are not listed"
needs = ["build/evd_stager/layout/evd_final.def", "build/evd_stager/layout/reports/scan_chains.txt"]
release = true

[[fault]]
name = "views_other_release"
build = "python3 tests/faults/other_grade_inputs.py views views/release-1.3 views"
command = "make stager-do-check-views"
says = "VIEWS FAIL: views/evd_SS.lib is not"
needs = ["build/evd_stager/views/work/evd.lef", "build/evd_stager/views/work/evd_SS.lib",
         "build/evd_stager/views/work/evd_TT.lib", "build/evd_stager/views/work/evd_FF.lib",
         "build/evd_stager/views/work/evd.pins", "build/evd_stager/views/work/evd_func.sdc",
         "build/evd_stager/views/work/evd_shift.sdc"]
release = true

[[fault]]
name = "gated_clock_enable_high"
build = "python3 tests/faults/gate_enable_high.py build/evd_stager/layout/evd_final.v"
command = "make stager-do-check-gated-clocks"
says = "GATED CLOCKS FAIL: u_eigbank1.u_macro/clk toggles with ce_in low"
needs = ["build/evd_stager/layout/evd_final.v"]
release = true
