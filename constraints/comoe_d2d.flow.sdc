# Comoe-D2D top, flow additions to mode func

# mode
# The flow leaves scan_en and test_mode free, so that repair buffers them to
# every slice and flop, and hold repair sees the shift paths. The sign-off
# modes hold them by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]

# test inputs
# scan_en and test_mode change only between test phases, at the 100 MHz shift
# clock or slower, so their paths get the shift mode's 6 ns instead of one
# functional cycle.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports {scan_en test_mode}]
set_max_delay 6000 -from [get_ports {scan_en test_mode}]

# reset in shift
# In mode shift rst_n passes the synchronizer's bypass to u_inner.rst,
# u_phy_end.rst and every slice's rst_n, and it is timed as a tester input
# from the mean clock arrival. The func SDC takes the hold check off rst_n, so
# the flow repaired none of these paths (top_09: -9.1 ps at SS into
# u_inner.rst). Here rst_n gets the shift mode's input delay and its hold
# check back. The release bound of the func SDC is set again from that
# arrival, which moves it by the synchronizer's offset from the mean.
unset_path_exceptions -hold -from [get_ports rst_n]
unset_path_exceptions -setup -from [get_ports rst_n] -to [get_pins {u_inner.u_reset_sync.stage*/RESETN}]
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
set_max_delay 588 -from [get_ports rst_n] -to [get_pins {u_inner.u_reset_sync.stage*/RESETN}]

# Every other path from rst_n runs through the bypass, which only mode shift
# selects, so it gets the shift mode's 6 ns like scan_en and test_mode, while
# the bound above, being narrower, stays on the synchronizer. At the
# functional period the flow read -104.3 ps at global route on rst_n into
# u_slice7/rst_n, a path that no mode times that way, and repaired it.
set_max_delay 6000 -from [get_ports rst_n]

# slew and fanout
# Repair on the placement estimate left scan_en trees of 85 and 118 loads per
# buffer, and sign-off found 1,120 pins over 320 ps on the routed wires of
# top-06, 955 of them scan enables (worst 518 ps). The flow aims a quarter
# under the limit and splits wide nets.
set_max_transition 240 [current_design]
set_max_fanout 24 [current_design]
