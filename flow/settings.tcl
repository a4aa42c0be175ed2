# Layout settings of evd, by stage

# Design and kit
set design evd
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {L SL}
set vt_names {L LVT SL SLVT}
set lib_releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set macro_masters {fakeram_256x128 fakeregfile_64x64}
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_L

# Corners: slow for setup, fast for hold
set corners {slow SS fast FF}

# Cells that no step may add; hold repair alone may use the kit's hold cells
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set hold_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# Inputs and results, overridden by make
set repo_root [file normalize [file join [file dirname [info script]] ..]]
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set netlist [setting_from_env EVD_NETLIST $repo_root/build/synth/evd.v]
set sdc_file [setting_from_env EVD_SDC $repo_root/build/synth/evd.sdc]
set shift_sdc_file [setting_from_env EVD_SHIFT_SDC $repo_root/constraints/evd_shift.sdc]
set results_dir [setting_from_env EVD_LAYOUT_DIR $repo_root/build/layout]
set hooks_dir [setting_from_env EVD_HOOKS ""]

# Floorplan
# An empty outline is derived from the netlist's cell area, the growth up
# to routing (scan flops, repair, tree and hold buffers; 1.20 on the first
# routed run) and the target; the plan's first estimate was 243 x 162 um.
# Frozen with the RTL at the outline of the first routed run at three lanes
# (release1: 26,790 um2 of cells, taps and macros over 51,760 um2).
set floorplan(outline) {278.64 185.76}
set floorplan(utilization) 0.52
set floorplan(aspect) 1.5
set floorplan(min_width) 241.0
set floorplan(cell_growth) 1.20
set floorplan(hold_buffer_area) 450.0
# Height steps keep rows and the macros' M4 pins on their grids
set floorplan(height_step) 2.16

# North row, west to east in data-flow order; each pair faces a channel
set floorplan(north_row) {
  u_inbuf0 u_inbuf1
  u_covbank0 u_covbank1
  u_covbank2 u_covbank3
  u_covbank4 u_eigbank0
  u_eigbank1
}
set floorplan(macro_pattern) {*u_macro}
set floorplan(pin_channel) 14.0
set floorplan(pair_gap) 2.0
set floorplan(chain_band_min) 12.0

# Scratch on the south edge, centred under the channel between these two
set floorplan(scratch) u_scratch
set floorplan(scratch_under) {u_covbank4 u_eigbank0}
set floorplan(scratch_orient) MY

set floorplan(macro_halo_x) 1.0
set floorplan(macro_halo_y) 2.0
# Row pieces narrower than this get no tap, so they are dropped
set floorplan(row_min_width) 14.0

# Pins
set pins(west_patterns) {core_clk core_rst_n cfg_clk cfg_rst_n ce_* cfg_* scan_*}
set pins(west_layers) {M4 M6}
# West pins keep release 1.0's places
set pins(plan) [file normalize [file join [file dirname [info script]] .. views reference release-1.0.interface]]
set pins(clock) core_clk
set pins(clock_layer) M6
set pins(clock_below_macros) 2.0
set pins(chain_layer) M5
set pins(chain_pitch) 0.096
set pins(chain_depth) 0.24
set pins(chain_order) {data tag last valid ready}

# Routing layers; one M7 track in three stays free for the top. The
# clock's upper nets stay below M7: their double spacing finds no room
# between the reserved tracks.
set routing(signal_layers) M2-M7
set routing(clock_layers) M4-M6
set routing(reserved_layer) M7
set routing(reserved_period) 3
set routing(reserved_index) 2

# Power grid
set pdn(rail_width) 0.018
# The rails reach M5 through stacked vias at each M5 strap, so the M5 and
# M6 pitch sets most of the static drop: 2.7 um halves it against 5.4.
set pdn(m5) {width 0.12 spacing 0.072 pitch 2.7 offset 1.2}
set pdn(m6) {width 0.16 spacing 0.096 pitch 2.7 offset 1.5}
# M7 straps are of least width, midway between two reserved tracks. A
# wider M7 wire needs 0.072 um of space, and a via's enclosure beside a
# reserved track breaks the 0.032 um spacing, so each strap takes the two
# block tracks of its gap. A pair every 10 gaps leaves signals 16 of every
# 20 block tracks.
# M8 and M9 carry no signals, so their straps are dense and the narrow M7
# straps stay short.
set pdn(m7) {width 0.032 gaps 10}
set pdn(m8) {width 1.6 spacing 1.0 pitch 5.4 offset 2.0}
set pdn(m9) {width 1.6 spacing 1.0 pitch 5.4 offset 2.0}
# Memory straps, by master; the register file's supply pins are half as dense
set pdn(macro_m5) {
  fakeram_256x128 {width 0.12 spacing 0.24 pitch 2.16 offset 0.6}
  fakeregfile_64x64 {width 0.12 spacing 0.24 pitch 1.08 offset 0.3}
}
# Straps stay clear of the east and west edges, which carry no pins: one
# M5 and M6 pitch up to M8, and one M9 pitch for the M9 straps, which are
# the supply pins
set pdn(edge_margin) {M5 2.7 M6 2.7 M7 2.7 M8 2.7 M9 5.4}
set pdn(cut_pitch_m6_m7) 0.078
set pdn(cut_pitch_m7_m8) 0.078
set pdn(cut_pitch_m8_m9) 0.114

# Placement
set place(tap_distance) 25
set place(density) 0.60
set place(scan_chains) 7
set place(scan_swap) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set place(scan_enable) scan_en
set place(scan_in) scan_in
set place(scan_out) scan_out
set place(core_clock) core_clk
set place(cfg_clock) cfg_clk
set place(setup_margin) 0.0

# Clock tree
set cts(wire_layers) {M5 M6}
set cts(buffers) {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set cts(root_buffer) BUFx16f_ASAP7_75t_L
set cts(memory_buffer) BUFx12f_ASAP7_75t_L
set cts(memory_root) BUFx16f_ASAP7_75t_L
# Stages ahead of the register tree's root, which the memory root skips
set cts(register_delay) {BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts(cluster_diameter) 60
# Memory clock pins aim this far before the flip-flop mean at the fast
# corner. A branch takes at least the given delay, so only tree nets that
# arrive that much before the aim are tried as its tap, and each branch
# chooses again once the others are built.
set cts(memory_offset) 60
set cts(memory_branch_delay) 25
set cts(memory_passes) 2
# Times in ps, the libraries' unit
set cts(max_skew) 80
set cts(max_insertion) 350
set cts(port_window) 20
set cts(port_patterns) {ce_* north_* south_*}
set cts(hold_margin) 10
# Hold on the extracted routes below this starts a repair round at the
# margin above; the block keeps 6 ps at the fast corner for a flat top
set cts(routed_hold) 8

# Routing
# Setup repair after the tree keeps this much in hand
set route(setup_margin) 15
set route(adjustment) {M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.2 M7 0.2}
set fill_cells {}
foreach tag $vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
