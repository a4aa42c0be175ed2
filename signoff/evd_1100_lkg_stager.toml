# Release 1.7 at 1.1 GHz (evd_1100_lkg_stager): the stager's wait for
# ce_first mended as an ECO on release 1.5's final database, with one new
# cell on fill (eco/stager.mk, in the grade's make)
include = ["signoff/evd_1100_lkg.limits.toml", "signoff/evd_common.toml", "signoff/evd_grade_1100.toml"]
design = "build/evd_1100_lkg_stager/design.json"

[files]
synth = "build/evd_1100_lkg_stager/synth/evd.v"
def = "build/evd_1100_lkg_stager/layout/evd_final.def"
gds = "build/evd_1100_lkg_stager/layout/evd_final.gds"

# Release 1.5's final DEF is the start: no cell of it moves, the new cell
# takes the place of fill, and only the wires of the nets that the edit
# changes are new
[frozen]
start = "build/evd_1100_lkg/layout/evd_final.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
          "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
except = ["_013471_", "_040510_", "_074661_", "stager_wait_set"]
reason = "the nets whose pins the edit (eco/stager_wait_edit_1100.txt) changes, routed again on M1 to M5: the new cell's inputs and the flop's new next state"

# Release 1.7's hand-off views of the grade
[[rebuilt]]
committed = "views/evd_1100/evd.lef"
built = "build/evd_1100_lkg_stager/views/work/evd.lef"

[[rebuilt]]
committed = "views/evd_1100/evd_SS.lib"
built = "build/evd_1100_lkg_stager/views/work/evd_SS.lib"

[[rebuilt]]
committed = "views/evd_1100/evd_TT.lib"
built = "build/evd_1100_lkg_stager/views/work/evd_TT.lib"

[[rebuilt]]
committed = "views/evd_1100/evd_FF.lib"
built = "build/evd_1100_lkg_stager/views/work/evd_FF.lib"

[[rebuilt]]
committed = "views/evd_1100/evd.pins"
built = "build/evd_1100_lkg_stager/views/work/evd.pins"

[[rebuilt]]
committed = "views/evd_1100/evd_func.sdc"
built = "build/evd_1100_lkg_stager/views/work/evd_func.sdc"

[[rebuilt]]
committed = "views/evd_1100/evd_shift.sdc"
built = "build/evd_1100_lkg_stager/views/work/evd_shift.sdc"

# The bench's test of the mend, on the RTL without it
[[fault]]
name = "stager_wait_unmended"
build = "patch -R -d build/evd_1100_lkg_stager -p1 --no-backup-if-mismatch < eco/stager_wait.patch"
fails = "bench"

# Own checks of release 1.7 at 1.1 GHz, each seen to fail on a planted fault at a release
[[fault]]
name = "views_other_release"
build = "python3 tests/faults/other_grade_inputs.py views views/release-1.4 views/evd_1100"
command = "make grade-stager-do-check-views"
says = "VIEWS FAIL: views/evd_1100/evd_SS.lib is not"
needs = ["build/evd_1100_lkg_stager/views/work/evd.lef", "build/evd_1100_lkg_stager/views/work/evd_SS.lib",
         "build/evd_1100_lkg_stager/views/work/evd_TT.lib", "build/evd_1100_lkg_stager/views/work/evd_FF.lib",
         "build/evd_1100_lkg_stager/views/work/evd.pins", "build/evd_1100_lkg_stager/views/work/evd_func.sdc",
         "build/evd_1100_lkg_stager/views/work/evd_shift.sdc"]
release = true

[[fault]]
name = "gated_clock_enable_high"
build = "python3 tests/faults/gate_enable_high.py build/evd_1100_lkg_stager/layout/evd_final.v"
command = "make grade-stager-do-check-gated-clocks"
says = "GATED CLOCKS FAIL: u_eigbank1.u_macro/clk toggles with ce_in low"
needs = ["build/evd_1100_lkg_stager/layout/evd_final.v"]
release = true

[[fault]]
name = "array_other_grade_views"
build = "python3 tests/faults/other_grade_inputs.py views views views/evd_1100"
command = "make grade-stager-do-check-array"
says = "the views are of the 1000 ps grade"
release = true

[[fault]]
name = "clocks_other_grade_windows"
build = "python3 tests/faults/other_grade_inputs.py windows scripts/memory_windows_1000.tcl scripts/memory_windows_1100_lkg.tcl"
command = "make grade-stager-do-check-clocks"
says = "the memory windows are of the 1000 ps grade"
needs = ["build/evd_1100_lkg_stager/layout/evd_final.odb", "build/evd_1100_lkg_stager/layout/evd_final.spef"]
release = true
