# Ordering slice settings

set top_module comoe_slice
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# synthesis
set clock_port clk
set clock_period_ps 1176
set vt_list {LVT RVT SLVT}
set slvt_max_share 0.25
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*}
set macro_masters {fakeram7_64x256 fakeram_256x64}

# floorplan
set die_width 142.02
set die_height 125.28
set core_margin 0.27
set logic_utilization 0.52
set utilization_tolerance 0.05
set macro_halo 2.0
set edge_strip 4.0
set rx_ram_master fakeram7_64x256
set rx_ram_pattern *rx_buffer*
set scoreboard_ram_master fakeram_256x64
set scoreboard_ram_pattern *scoreboard*
set tx_ram_master fakeram7_64x256
set tx_ram_pattern *tx_buffer*
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pin_layers {M5 M3}
set pin_edges {
  north {rxb_in_* egb_in_* igb_out_* txb_out_* gnt_* link_active ntc_* scan_out*}
  south {rxb_out_* egb_out_* igb_in_* txb_in_* txc_ret_* err_* clk rst_n slice_index* scan_en test_mode scan_in*}
}
set pin_halves {
  west {rxb egb}
  east {igb txb}
}
set control_band_width 8.0
set m3_pin_clearance 10.0
# The pins run 0.6 um into the slice, and within 0.8 um of the north and south
# edges the abstract shows the top the slice's own M3 and M5 shapes in place of
# one obstruction; no cells stand in that band.
set edge_pin_length 0.6
set edge_band_depth 0.8

# power grid
set supply_pin_layer M6
set rail_layers {M1 M2}
set strap_layers {M5 M6}
set strap_pitch 5.4

# routing
set min_routing_layer M2
set max_routing_layer M6

# placement
set place_density 0.60
set place_corner SS

# scan
set scan_chains 8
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
set setup_margin 10
set hold_margin 10
set hold_buffer_percent 25
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Sign-off on slice-08 found 19 clock pins over 60 ps at TT (65.2 ps, flops of
# the hazard-queue entries behind their clock gates). The flow read the worst
# of them at 69.3 ps at SS on the extracted wires and at 37.2 ps on the tree
# stage's placement estimate, so tree buffers whose sinks exceed 32 ps there
# (about 63 ps extracted at SS, 59 ps at TT) take the next size.
# Sign-off on slice-09, built with that target, still found 8 such pins at
# 64.6 ps, all hazard-queue entry flops, whose nets a clock gate (ICGx1) drives
# and which the upsizing did not reach; the clock gates now take the next size
# too, and the target is 30 ps.
set clock_slew_target 30
set clock_upsizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}

# global route
set layer_adjustments {M2 0.4 M3 0.2 M4 0.25 M5 0.25 M6 0.25}
# On slice-10 the second repair at global route left one endpoint at -25.1 ps
# (TNS -25.1 ps). The threshold-voltage ECO after routing moves the cells of
# such a path to SLVT, which gains more than that on a path of this length
# (slice-11: -21.1 to +42.3 ps). The repair rounds end within a few picoseconds
# of -30 ps from run to run (slice-12: -26.9 and -30.5 ps), so detailed routing
# starts from -35 ps.
set route_setup_floor -35
# Extraction took 89 ps off the worst setup slack that global route showed (slice-07: +8.0 to -81.2 ps),
# so repair at global route aims that much above zero.
set global_route_setup_margin 80
# The timing ECO on the routed slice aims above zero by the gap between the
# flow's figures and sign-off's on slice-08: +10.6 ps against -4.1 ps on an
# output, and +0.7 ps against -6.6 ps of hold on a bus input.
set eco_setup_target 20
# Sign-off on slice-08 found 12 pins over the slew limit, the worst at 0.484 ns
# at the end of a 117 um wire from the north edge's logic to a south-edge
# output buffer, which repair at global route had passed; wires longer than
# 60 um are buffered. Sign-off on slice-09 still found 16 pins over the limit,
# the worst at 0.414 ns on a 20-load net that a wire buffer drives across the
# slice, so the cap is now 50 um and the flow's SDC tightens the slew limit.
set max_wire_length 50
set eco_hold_target 12

# fill
set fill_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
