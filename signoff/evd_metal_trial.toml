# Metal-only trial ECO on release 1.6 (eco/metal_trial.mk), not a release:
# judged with --only frozen,routing,equiv,lvs,drc,slack,electrical
include = ["signoff/evd.limits.toml", "signoff/evd_common.toml", "signoff/evd_grade_1000.toml"]
design = "build/metal_trial/design.json"

[files]
synth = "build/metal_trial/synth/evd.v"
def = "build/metal_trial/layout/evd_final.def"
gds = "build/metal_trial/layout/evd_final.gds"

# Release 1.6's final DEF is the start: the same cells and fill in the same
# places, and only metal and via shapes change
[frozen]
start = "build/evd_spare/layout/evd_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
