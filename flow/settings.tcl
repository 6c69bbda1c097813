# Vertexer layout settings

# Design and kit
set design(top) vertexer
set design(site) asap7sc7p5t
set design(vt_suffixes) {R L SL}
set design(rc_file) setRC.tcl

# Floorplan
# The outline is frozen: 3013 sites by 430 rows, sized once from the frozen
# netlist at the target share and aspect (width over height). The share
# that a later netlist takes of it is reported, not used.
set floorplan(utilization) 0.52
set floorplan(aspect) 1.4
set floorplan(core_size) {162.702 116.1}
set floorplan(core_margin) 1.62
set floorplan(tap_master) TAPCELL_ASAP7_75t_R
set floorplan(tap_distance) 25

# Routing tracks: layer, x offset, x pitch, y offset, y pitch
# M2 carries seven tracks in each 0.27 um row, so it is listed by offset.
set floorplan(tracks) {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
  M8 0.116 0.080 0.116 0.080
  M9 0.116 0.080 0.116 0.080
  Pad 0.116 0.080 0.116 0.080
}
set floorplan(m2_x) {0.009 0.036}
set floorplan(m2_y_offsets) {0.045 0.081 0.117 0.153 0.189 0.225 0.270}
set floorplan(m2_y_pitch) 0.270

# Pins
# Each edge lists its port groups in order along the edge, west to east or
# south to north. A group is a name pattern and the share of the edge it
# spans, from a start to an end fraction.
set pins(hor_layer) M4
set pins(ver_layer) M5
set pins(edge_margin) 2.0
set pins(west) {
  {lane1_valid lane1_last lane1_ready lane1_data*}  0.02 0.48
  {lane0_valid lane0_last lane0_ready lane0_data*}  0.52 0.98
}
set pins(east) {
  {rec_valid rec_last rec_ready rec_data*}  0.05 0.95
}
set pins(north) {
  {s_axi_aw* s_axi_w* s_axi_b*}  0.20 0.48
  {clk axi_clk rst_n axi_rst_n}  0.49 0.51
  {s_axi_ar* s_axi_r*}           0.52 0.80
}
set pins(south) {
  {scan_en}                0.49 0.51
}
# Scan pins are spread in pairs (scan_in[i], scan_out[i]) over the south
# edge, in chain order from west to east, half of them on each side of
# scan_en.
set pins(scan_pairs) {scan_in scan_out}
set pins(scan_spans) {0.02 0.48 0.52 0.98}

# Macros
# Columns from west to east: name, orientation, the edge that the pins
# face, whether the macros form a stack, and instance patterns from north
# to south. The macros' pins all lie on one edge, which faces west at R0
# and east at MY. Each column is spread evenly over the core height. The
# four histogram macros take 112 um of a core about 120 um high, so they
# form a stack, whose macros may come closer than their halos, since no
# pins face each other there.
set macros(columns) {
  hist    R0 west stack  {*u_hist_l0_a* *u_hist_l0_b* *u_hist_l1_a* *u_hist_l1_b*}
  track_a MY east spread {*u_trkbuf_a*}
  track_b R0 west spread {*u_trkbuf_b*}
  jet_0   MY east spread {*u_jetmap_l0_a* *u_jetmap_l0_b*}
  jet_1   R0 west spread {*u_jetmap_l1_a* *u_jetmap_l1_b*}
}
set macros(masters) {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128}

# Share of the free core width west of each column and east of the last,
# from the units' cell estimates: lanes, fill and scan (13,000), event
# control and fields (4,000), track store and association front end
# (7,500), sums (8,000), jet fill and search (11,000), record (2,000).
set macros(logic_shares) {0.29 0.09 0.165 0.17 0.24 0.045}

# Keep-out around each macro, x and y, in um
set macros(halo) {1.5 1.08}

# Room in front of the pin edge for hold buffers: buffers per macro input,
# the buffer, and the cell density they may take there.
set macros(hold_buffers_per_input) 5
set macros(hold_buffer) BUFx2_ASAP7_75t_R
set macros(hold_buffer_density) 0.5

# Power grid
set pdn(power_net) VDD
set pdn(ground_net) VSS
set pdn(power_pins) {^VDD$}
set pdn(ground_pins) {^VSS$}
set pdn(rail_width) 0.018
set pdn(pin_layer) M9

# Ring: widths, spacings and core offsets for M8 and M9
set pdn(ring) {{0.48 0.48} {0.24 0.24} {0.12 0.12}}

# Straps: layer, width, and reserved M7 stripe periods from one strap of a
# net to the next. Each strap is centred in the gap between two reserved
# stripes, VSS and VDD in turn, so that the via stacks under it stay out of
# the stripes. Two periods give 3.072 um a net, so any 7.4 um of a bar (the
# narrowest macro's bars, less the stack lost at its pin edge) lies under two
# whole straps of each net, and each strap fits two cuts across at the stack
# pitch.
set pdn(straps) {M9 0.72 2}
# Keep the outermost straps this far from the M9 ring, the spacing of wide
# wires that run side by side over the core height
set pdn(strap_ring_spacing) 0.5

# M8 straps over the macros' supply bars: layer and width. M8 runs along
# the rails, where a strap blocks the stacks to the rails beside it, so it
# is laid only over the bars, 0.23 um clear of the other net's stacks on the
# closest bar pitch (0.384 um).
set pdn(macro_mesh) {M8 0.2}

# Stacks to the rails take one cut a level, to keep M3 to M7 open
set pdn(rail_stack_columns) 1
set pdn(cut_pitch_stack) {0.34 0.08}
set pdn(cut_pitch_top) {0.114 0.114}
# Sheet values for the upper straps, which the kit's layer data leaves at zero
set pdn(layer_rc) {M8 8.4e-3 M9 8.9e-3}

# Scan
set scan(chains) 40
# Only rising-edge flops are swapped, so that every chain shifts on one edge.
set scan(swap) {
  {DFFHQNx(\d)_ASAP7_75t_(\w+)} {SDFHx\1_ASAP7_75t_\2}
}
set scan(flop_masters) {SDFH*}
set scan(clock_gates) {ICG*}
set scan(enable_port) scan_en
set scan(in_port) scan_in
set scan(out_port) scan_out
set scan(lockup_latch) DLLx1_ASAP7_75t_R
set scan(output_buffer) BUFx2_ASAP7_75t_R
set scan(enable_buffer) BUFx4f_ASAP7_75t_R
set scan(enable_fanout) 24
# Clocks in chain order: a chain that holds flops of both takes those of
# the first, a lockup latch, then those of the second.
set scan(clocks) {clk axi_clk}
# A flop whose D comes from one of these ports is a synchronizer's first
# stage and never ends a chain.
set scan(async_inputs) {rst_n axi_rst_n}

# Placement
set place(density) 0.62
set place(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# Routing layers, set from global placement on
set route(signal) M2-M7
set route(clock) M4-M7
# A third of the M7 tracks is left to the top's buses: stripes of this many
# tracks, one in every three such groups.
set route(reserve_layer) M7
set route(reserve_tracks) 8
set route(reserve_period) 3

# Timing report
set report(ocv) 0.05
set report(macro_ocv) 0.10
set report(paths) 20
