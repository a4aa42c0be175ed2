# Synthesis of evd: gatesyn tools/synth.tcl, settings from the environment

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries at the slow corner
# make lists LVT first, so that it sets the units (ps, fF), then SLVT for
# the paths that need it, and the macros' typical views last, since they
# are in ns.
read_liberty $::env(SYNTH_LIBS)

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x128.lef \
    $platform/lef/fakeregfile_64x64.lef]
flow_source $platform/setRC.tcl

# Cells kept out
# The platform's smallest cells crowd pin access. Flops without a scan twin
# (DFFHQx4, DFFLQx4) are barred because layout swaps every plain flop for
# its scan flop, and scan flops themselves are placed only by that swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL*}

# SLVT is priced up so that it lands only where LVT misses the clock.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Registers
# Keep every register of the RTL under its name and polarity, constant and
# duplicate ones included, so that the structural checks against the RTL
# and the register-by-register proof find them all.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set parameters {}
foreach assignment $::env(SYNTH_PARAMS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $top -ignore_assertions {*}$parameters $::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates stay, also one that is always enabled.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

synthesize -stages $out/stages

# Results
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
