# Settings of the slice's timing ECO on the routed database, which only that
# stage reads (flow/lib/timing_eco.tcl), so that a change here reroutes
# nothing before it.

# Timed flat in the strip, one scan hop inside every slice read 1.2 to 1.4 ps
# less hold at FF than the slice's own sign-off (release-1.1: +0.3 ps alone,
# -0.9 to -1.1 ps flat), since the top's clock reaches the slice's clock pin
# with a slower edge than the slice's own constraints give it. The ECO gives
# each endpoint under 5 ps of hold at either corner a delay cell where its
# setup slack allows (13 endpoints at FF on slice-14 by its sign-off).
set eco_hold_cell_target 5
