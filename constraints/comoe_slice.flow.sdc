# Ordering slice, flow additions to mode func

# mode
# The flow leaves scan_en and test_mode free, so that repair buffers them to
# every flop and clock gate, and hold repair sees the shift paths. The sign-off
# modes hold them by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]

# test inputs
# scan_en and test_mode change only between test phases, at the 100 MHz shift
# clock or slower, so their paths get the shift mode's 6 ns instead of one
# functional cycle.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports {scan_en test_mode}]
set_max_delay 6000 -from [get_ports {scan_en test_mode}]

# design rules
# The TX SRAM's read data reaches all 256 partial-tag flops across the slice.
# The placement wire estimate showed no slew problem on those 262-pin nets, but
# sign-off measured 0.737 ns on the routed slice of slice-07, so a fanout limit
# makes repair split them (and every other net of that size) into local groups.
set_max_fanout 24 [current_design]

# Sign-off on slice-09 measured 0.414 ns on a 20-load net across the slice
# that the flow's repair had passed under the 0.32 ns limit on its wire
# estimate, so the flow repairs to 0.26 ns; sign-off keeps the limit of the
# specification.
set_max_transition 260 [current_design]

# The top wires some outputs over the next slice to a channel repeater, up to
# 43 fF on top-12, where a BUFx2 port buffer gave 0.3395 ns at sign-off. The
# flow sizes the output buffers for that load; the timing views stay tables of load.
set_load 45 [all_outputs]
