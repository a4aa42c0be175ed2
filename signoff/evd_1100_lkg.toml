# Release 1.5 (evd_1100_lkg): the 1.1 GHz grade with its leakage recovered,
# SLVT cells swapped in place to their LVT twins on release 1.4's final
# database of the grade (grade/evd_1100_lkg.mk)
include = ["signoff/evd_1100_lkg.limits.toml", "signoff/evd_common.toml", "signoff/evd_grade_1100.toml"]
design = "build/evd_1100/eco/design.json"

[files]
synth = "build/evd_1100/eco/synth/evd.v"
def = "build/evd_1100_lkg/layout/evd_final.def"
gds = "build/evd_1100_lkg/layout/evd_final.gds"

# Release 1.4's final DEF of the grade is the start. Only the cells' masters
# change, between twins of one footprint: nothing added, removed or moved,
# and no wire or via.
[frozen]
start = "build/evd_1100/eco/layout/evd_final.def"
keep = ["logic", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
          "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]

# Release 1.5's views of the grade
[[rebuilt]]
committed = "views/release-1.5/evd.lef"
built = "build/evd_1100_lkg/views/work/evd.lef"

[[rebuilt]]
committed = "views/release-1.5/evd_SS.lib"
built = "build/evd_1100_lkg/views/work/evd_SS.lib"

[[rebuilt]]
committed = "views/release-1.5/evd_TT.lib"
built = "build/evd_1100_lkg/views/work/evd_TT.lib"

[[rebuilt]]
committed = "views/release-1.5/evd_FF.lib"
built = "build/evd_1100_lkg/views/work/evd_FF.lib"

[[rebuilt]]
committed = "views/release-1.5/evd.pins"
built = "build/evd_1100_lkg/views/work/evd.pins"

[[rebuilt]]
committed = "views/release-1.5/evd_func.sdc"
built = "build/evd_1100_lkg/views/work/evd_func.sdc"

[[rebuilt]]
committed = "views/release-1.5/evd_shift.sdc"
built = "build/evd_1100_lkg/views/work/evd_shift.sdc"

# Own checks of release 1.5, each seen to fail on a planted fault at a release
[[fault]]
name = "leakage_start_other_def"
build = "cp build/evd_1100/layout/evd_final.def build/evd_1100/eco/layout/evd_final.def"
command = "make grade-lkg-start-check"
says = "LEAKAGE START FAIL"
needs = ["build/evd_1100/layout/evd_final.def", "build/evd_1100/eco/layout/evd_final.def"]
release = true

[[fault]]
name = "leakage_swap_taken_back"
build = "python3 tests/faults/leakage_taken_back.py"
command = "make grade-lkg-check-swaps"
says = "LEAKAGE CHECK FAIL"
needs = ["build/evd_1100_lkg/start/evd_final.odb", "build/evd_1100_lkg/parasitics/SS.spef",
         "build/evd_1100_lkg/parasitics/TT.spef", "build/evd_1100_lkg/parasitics/FF.spef",
         "build/evd_1100_lkg/recovery/swaps.txt", "build/evd_1100_lkg/recovery/taken_back_func.txt"]
release = true

[[fault]]
name = "views_other_release"
build = "python3 tests/faults/other_grade_inputs.py views views/release-1.4 views/release-1.5"
command = "make grade-lkg-do-check-views"
says = "VIEWS FAIL: views/release-1.5/evd_SS.lib is not"
needs = ["build/evd_1100_lkg/views/work/evd.lef", "build/evd_1100_lkg/views/work/evd_SS.lib",
         "build/evd_1100_lkg/views/work/evd_TT.lib", "build/evd_1100_lkg/views/work/evd_FF.lib",
         "build/evd_1100_lkg/views/work/evd.pins", "build/evd_1100_lkg/views/work/evd_func.sdc",
         "build/evd_1100_lkg/views/work/evd_shift.sdc"]
release = true

[[fault]]
name = "gated_clock_enable_high"
build = "python3 tests/faults/gate_enable_high.py build/evd_1100_lkg/layout/evd_final.v"
command = "make grade-lkg-do-check-gated-clocks"
says = "GATED CLOCKS FAIL: u_eigbank1.u_macro/clk toggles with ce_in low"
needs = ["build/evd_1100_lkg/layout/evd_final.v"]
release = true

[[fault]]
name = "array_other_grade_views"
build = "python3 tests/faults/other_grade_inputs.py views views views/release-1.5"
command = "make grade-lkg-do-check-array"
says = "the views are of the 1000 ps grade"
release = true

[[fault]]
name = "clocks_other_grade_windows"
build = "python3 tests/faults/other_grade_inputs.py windows scripts/memory_windows_1000.tcl scripts/memory_windows_1100_lkg.tcl"
command = "make grade-lkg-do-check-clocks"
says = "the memory windows are of the 1000 ps grade"
needs = ["build/evd_1100_lkg/layout/evd_final.odb", "build/evd_1100_lkg/layout/evd_final.spef"]
release = true
