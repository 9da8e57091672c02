# Comoe-D2D top settings

set top_module comoe_d2d
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# synthesis
set clock_port clk
set clock_period_ps 1176
set vt_list {LVT RVT SLVT}
set slvt_max_share 0.25
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*}
set async_reset_flop DFFASRHQNx1_ASAP7_75t_L
set kept_modules {comoe_inner comoe_phy_end}
set macro_masters {}

# views
proc lef_size {file macro} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "MACRO $macro" $text]
  if {$start < 0 || ![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [string range $text $start end] -> width height]} {
    error "setup: no SIZE for $macro in $file"
  }
  return [list $width $height]
}
set slice_master comoe_slice
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/comoe_slice/views"}]
set phy_master comoe_phy
set phy_views views/phy
set extra_lefs [list $phy_views/comoe_phy.lef $slice_views/comoe_slice.lef]
foreach corner {SS TT FF} {
  set extra_libs($corner) [list $phy_views/comoe_phy_[string tolower $corner].lib $slice_views/comoe_slice_$corner.lib]
}

# floorplan
set row_height 0.27
set slice_count 8
set inner_end_height [expr {176 * $row_height}]
set channel_height [expr {22 * $row_height}]
set phy_end_height [expr {144 * $row_height}]
set phy_keepout 8.0
lassign [lef_size $slice_views/comoe_slice.lef $slice_master] slice_width slice_height
lassign [lef_size $phy_views/comoe_phy.lef $phy_master] phy_width phy_height
set die_width $slice_width
set core_margin $row_height
set core_top [expr {$inner_end_height + $slice_count * $slice_height + ($slice_count - 1) * $channel_height + $phy_end_height}]
set die_height [expr {$core_top + $phy_keepout + $phy_height}]
set macro_grid 0.432
set slice_row_halo 0.54
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pin_edges {south {*}}
set pin_layer M5
set pin_pitch 0.144
set pin_groups {
  {mesh_out_flit* mesh_out_valid mesh_out_crd_valid mesh_out_crd_chan*}
  {ahb_hrdata* ahb_hresp ahb_hreadyout ahb_hwdata* ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwrite ahb_hsel ahb_hready}
  {clk}
  {rst_n test_mode scan_en scan_in* scan_out*}
  {mesh_ready mesh_in_crd_valid mesh_in_crd_shared mesh_in_crd_chan* mesh_in_valid mesh_in_flit*}
}

# power grid
set channel_strap_width 0.12
set channel_strap_pitch 5.0
set m7_strap_width 0.544
set m7_strap_spacing 0.544
set m7_pair_pitch 10.0
set upper_strap_width 1.6
set m8_pair_gap 1.0
set m8_pair_pitch 9.6
# With pairs 6.0 um apart in the inner end, pdngen left out every VDD strap
# there without a message, so the ends' pairs stand at least 6.4 um apart.
set m8_end_pair_pitch 6.4
set m9_pair_gap 1.1
set m9_pair_pitch 5.4

# routing
set min_routing_layer M2
set max_routing_layer M7
# The tree's branches run on M6 across the strip and M7 along it, as the tree
# stage estimates them. Left to the signal layers, global route put the cross
# branches of the even slices on M4 and M2, and the group means drew from 16.3
# to 55.6 ps apart at SS; on M6 and M7 they stayed within 20.6 ps at SS and
# 15.6 ps at FF (trial on top-09's floorplan).
set clock_routing_layers M6-M7

# placement
# The end regions are about 42% full; at a target density of 0.70 the placer packed
# the mesh ingress so tightly that global route overflowed on M4 there (2, min resource
# -1.4 tracks at x = 64 um, y = 21 um), so the target is the slice's 0.60.
set place_density 0.60
# At 0.60 the next route overflowed 3 times on M4 in the mesh ingress (x 61 um,
# y 15 um), where 4 x 4 um windows hold up to 410 pins and 0.9 of their rows
# after repair. Global placement pads each cell by one site on both sides there.
set place_padding 1
set place_corner SS
set signal_wire_layers {M4 M7}
set place_regions [list \
  inner_end {u_inner.*} $core_margin $inner_end_height \
  phy_end {u_phy_end.*} [expr {$core_top - $phy_end_height}] $core_top]
set repeater_cell BUFx8_ASAP7_75t_L
set repeater_rows {}
for {set index 0} {$index < $slice_count - 1} {incr index} {
  lappend repeater_rows [expr {$inner_end_height + ($index + 1) * ($slice_height + $channel_height) - $channel_height / 2}]
}
set repeater_driver_gap 20.0
# A slice output whose nearest load lies further than this takes a repeater of
# its own beside the slice (flow/comoe_d2d/global_place.tcl); half a slice's height.
set driver_repeater_reach 60.0

# scan
set scan_chains 8
# The top's flops all follow the last slice, so that every slice's scan pins
# keep the nets of the RTL and equivalence needs no exception for them. Each
# chain then crosses the strip three times. The tree stage's setup repair
# buffers its hop from the inner end to the PHY end, which the restitch leaves
# bare (9 or 10 buffers a chain in the channels on the top-09 floorplan).
set scan_segments {
  {* u_slice7/scan_out scan_out}
}
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# clock tree
set timing_corners {SS FF}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_trunk_buffer BUFx12_ASAP7_75t_L
set clock_tap_buffer BUFx12_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_estimate 15.0
set clock_wire_layers {M6 M7}
set clock_rule_name clock_trunk
set clock_rule_width {M6 0.032 M7 0.032}
set clock_rule_spacing {M6 0.096 M7 0.096}
set clock_group_tolerance 6.0
set clock_group_limit 30.0
set macro_clock_pin clk
# Global route read 59 ps of setup and 12 ps of hold at FF below the tree stage's
# figures, and the top cannot repair there, so the tree stage repairs with a margin.
# Hold: at 25 ps, 5,122 of the 6,008 scan hops between flops on one leaf clock
# net got a hold cell (top-14); at 10 ps none did, and hold kept +2.0 ps at FF
# once extracted (runs/top-14-trial-hold-margin.rst). 15 ps lies between them.
set setup_margin 60
set hold_margin 15
set hold_buffer_percent 25
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# global route
# The stock router left M7 over the slices unused and overflowed 331,915 times
# on M3 and M5 there; the CUGR router takes the crossings on M7.
# With the slices' edge bands open in their abstracts, trials on the top-04 tree
# database left 5 overflows on M4 in the PHY end at a reduction of 30% there and
# 2 at 20%. The first route of the new abstracts left 2 at 15% on M4 in the
# inner end, and M4 keeps 90% of its tracks; that, a wider spread of the logic
# and 40% in place of 50% on M2 each left 2 or 3 in another gcell (see the
# overflow limit below), so M2 stays at 50%.
# M7 keeps all its tracks: the clean build of 3076015 overflowed 35 units at
# global route, 21 of them one gated clock's leaf net of the mesh ingress that
# CUGR ran along a strap column without M7 capacity, because clock nets may
# only use M6 and M7; with M7 whole the same database overflowed 18 units.
# M6 keeps 80% of its tracks: top-20's tree database overflowed 33 units at 75%
# and 26 at 80%, with the bottleneck unchanged on M5 (M5 at 80%: 31, at 85%: 28).
set layer_adjustments {M2 0.5 M3 0.3 M4 0.1 M5 0.25 M6 0.2 M7 0.0}
# Repair at global-route parasitics reroutes the nets that it changes with the
# stock router, which stops on congestion over the slices (GRT-0232, top-04 and
# again on the new abstracts); with -allow_congestion it left nets half routed
# (RSZ-0074). The top therefore repairs after its tree, with the margins below,
# and goes from global to detailed routing without a repair.
set global_route_options {-use_cugr}
set global_route_repair 0
# CUGR leaves a residual of 2 or 3 units of overflow that moves to another gcell
# with every change (five runs of the new abstracts: M4 near x 64, 61, 54 and
# 56 um in the inner end, and on the centre line at y 424 um without pin
# access), and it has no setting for more rip-up rounds. The detailed router
# takes such a residual: on the slice's tree-stage views, 3 units went on to a
# detailed route that ended with no violation after four iterations. The route
# on the final views left 10 (min resource -1.75 tracks in one gcell at the
# PHY end), so up to 12 units go on to detailed routing, which must then end
# without a violation.
# With the flow's fanout limit of 24 (1,300 more buffers), the residual rose to
# 15 units on M4 in the channel between slices 1 and 2 (top-08).
# On the strip at its outline (top-12) the residual was 24 units, with the
# bottleneck on M5 in a gcell that straddles the edge between slices 4 and 5.
# There each 0.57 um gcell holds five or six slice pins on every other track,
# and CUGR counts a pin's track as blocked and the top's wire that ends on the
# pin as using another, so the capacity it sees is below the wires that
# actually fit (top-09 routed such gcells clean). Up to 30 units go on.
set global_route_overflow_limit 30
# Without repair at global route the worst setup paths there are the control
# nets that run the whole strip on repeater chains (link_active into u_slice0),
# which the threshold-voltage ECO speeds up after routing. CUGR moves that path
# by up to 30 ps between runs of one database (-46.2 ps with pin access and
# -15.5 ps without, on the slice's tree-stage views), so detailed routing starts
# from 5% of the period.
# On the strip at its outline (top-12) the worst path at global route was
# rst_n through the reset synchronizer's bypass to u_slice7/rst_n (-77.1 ps),
# behind the two hold cells that the tree stage put on rst_n for mode shift.
# The flow times that test-mode path at the functional period, while sign-off
# times it in mode shift at the tester's period, so the floor is -90 ps.
set route_setup_floor -90

# fill
set fill_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
