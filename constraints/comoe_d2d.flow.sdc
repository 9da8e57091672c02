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

# slew and fanout
# Repair on the placement estimate left scan_en trees of 85 and 118 loads per
# buffer, and sign-off found 1,120 pins over 320 ps on the routed wires of
# top-06, 955 of them scan enables (worst 518 ps). The flow aims a quarter
# under the limit and splits wide nets.
set_max_transition 240 [current_design]
set_max_fanout 24 [current_design]
