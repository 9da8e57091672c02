# Settings of the top's abstract views for the chip, which only the views
# stage reads (flow/lib/views.tcl).

# setup and hold arcs from the derated margins; the clock pin keeps the ideal
# edge, since the chip's clock driver is not known here
set view_derated_checks 1
