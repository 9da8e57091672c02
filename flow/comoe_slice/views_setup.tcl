# Settings of the slice's abstract views, which only the views stage reads
# (flow/lib/views.tcl), so that a change here writes the views again and
# reroutes nothing.

# The top's clock taps drive each slice's clock pin over the top's wire:
# top-15 delivered 59 to 81 ps of transition there (SS 67.2 to 81.1, TT 61.6 to
# 75.1, FF 59.3 to 72.7 ps over the eight slices). The views take the largest,
# so that their clock latency and check arcs are those of a slice in the strip.
set view_clock_transition {SS 81 TT 75 FF 73}

# setup and hold arcs from the derated margins
set view_derated_checks 1
