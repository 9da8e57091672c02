# Settings of the slice's timing ECO on the routed database, which only that
# stage reads (flow/lib/timing_eco.tcl), so that a change here reroutes
# nothing before it.

# Timed flat in the strip, one scan hop inside every slice read 1.2 to 1.4 ps
# less hold at FF than the slice's own sign-off (release-1.1: +0.3 ps alone,
# -0.9 to -1.1 ps flat), since the top's clock reaches the slice's clock pin
# with a slower edge than the slice's own constraints give it. The ECO gives
# each endpoint under the target at either corner a delay cell where its
# setup slack allows (13 endpoints at FF on slice-14 by its sign-off).
# The target keeps 2 ps of hold at FF in the strip. It adds the 1.4 ps lost
# in the strip, the 1.0 ps that the ECO's own rerouting took (slice-16: +5.1 ps
# after the ECO, +4.1 ps at sign-off) and 1 ps for the spread between builds
# of the same inputs (slice-13 and slice-14: 0.9 ps).
set eco_hold_cell_target 6

# Sign-off limits clock slew to 60 ps at TT, which read 0.95 times the SS
# figure on slice-18's worst clock net (66.2 ps at TT, 69.7 ps at SS). The ECO
# aims at 56 ps at SS on the extracted wires, to leave room for its own rerouting.
set eco_clock_slew_limit 56
